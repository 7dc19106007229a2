# revision 2: release 1.0's pad bands, and the RE# and DQ capture registers at their pads
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] io_registers.tcl]
