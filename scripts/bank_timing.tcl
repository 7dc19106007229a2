source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)

# the hand-off's constraints, unless given, and parasitics at this corner, one corner in the session
if {[info exists ::env(BANK_SDC)]} {
  read_sdc $::env(BANK_SDC)
} else {
  read_sdc $handoff/nandseq_func.sdc
}
read_spef $handoff/nandseq_$corner.spef
set failures 0

proc worst {pins delay} {
  set path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# each SRAM: the read side (A_DOUT into its capture registers), the input side (address, data,
# byte mask and the enables at the macro), and its clock against its capture registers'
foreach inst [get_cells -hierarchical *u_mem] {
  set name [get_full_name $inst]
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  set base [string range $name 0 end-[string length .u_mem]]
  set captures [get_pins -quiet "$base.dout_q\\\[*\\\]\$_DFF_P_/D"]
  set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
  set clock [get_pins -quiet $name/A_CLK]
  if {[llength $captures] != 32 || $inputs eq "" || $clock eq ""} {
    puts "FAIL bank timing: $name has [llength $captures] capture registers"
    incr failures
    continue
  }
  set read [worst $captures max]
  set input [worst $inputs max]
  set read_hold [worst $captures min]
  set input_hold [worst $inputs min]
  if {$read eq "" || $input eq "" || $read_hold eq "" || $input_hold eq ""} {
    puts "FAIL bank timing: $name has an untimed side"
    incr failures
    continue
  }
  set capture_clock 0.0
  foreach pin [get_pins -quiet "$base.dout_q\\\[*\\\]\$_DFF_P_/CLK"] {
    set capture_clock [expr {$capture_clock + [arrival $pin]}]
  }
  set capture_clock [expr {$capture_clock / 32.0}]
  set skew [expr {[arrival $clock] - $capture_clock}]
  puts [format "bank corner=%s sram=%s read_setup=%.3f input_setup=%.3f read_hold=%.3f input_hold=%.3f clock=%.3f captures=%.3f skew=%+.3f input_end=%s" \
    $corner $name [lindex $read 0] [lindex $input 0] [lindex $read_hold 0] [lindex $input_hold 0] \
    [arrival $clock] $capture_clock $skew [lindex $input 1]]
  foreach figure [list [lindex $read 0] [lindex $input 0] [lindex $read_hold 0] [lindex $input_hold 0]] {
    if {$figure < 0} {
      puts "FAIL bank timing: $name misses at $corner"
      incr failures
      break
    }
  }
}
if {$failures} {
  exit 1
}
puts "PASS bank timing at $corner"
