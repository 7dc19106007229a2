# The derivative's ECO is release 1.0's with the decap cells fixed once the database is read.
# Decap cells inside the placement regions are no members of them, so the legalizer counts them
# against the rows outside the regions and finds the core 16,431 sites over full.
proc fix_decap {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
trace add execution read_db leave fix_decap
source [file join [file dirname [info script]] eco.tcl]
