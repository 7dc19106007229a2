if {![info exists nsq_test_controls]} {
  set nsq_test_controls fixed
}

# the core clock of the speed grade: 115 MHz unless the grade's constraints set another, with
# 3% of the period as setup uncertainty
if {![info exists nsq_core_period]} {
  set nsq_core_period 8.695
}
if {![info exists nsq_core_uncertainty]} {
  set nsq_core_uncertainty 0.261
}

# clocks
if {$nsq_mode eq "shift"} {
  set core_period 50.0
  set host_period 50.0
} else {
  set core_period $nsq_core_period
  set host_period 10.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name host_rx_clk -period $host_period [get_ports host_rx_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# the forwarded clock passes the boundary cell of its pad, which EXTEST takes from the clock
if {$nsq_mode ne "bscan"} {
  create_generated_clock -name host_tx_clk -source [get_ports host_rx_clk] -divide_by 1 [get_ports host_tx_clk]
}

if {$nsq_mode eq "shift"} {
  set_clock_uncertainty -setup 1.5 [get_clocks {clk host_rx_clk host_tx_clk}]
} else {
  set_clock_uncertainty -setup $nsq_core_uncertainty [get_clocks clk]
  set_clock_uncertainty -setup 0.3 [get_clocks host_rx_clk]
  if {$nsq_mode ne "bscan"} {
    set_clock_uncertainty -setup 0.3 [get_clocks host_tx_clk]
  }
}
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
foreach kind {-cell_delay -net_delay} {
  foreach path {-clock -data} {
    set_timing_derate -early $kind $path 0.95
    set_timing_derate -late $kind $path 1.05
  }
}

# mode pins
# test_mode and scan_en are tester straps, held for the whole of each mode
if {$nsq_test_controls eq "fixed"} {
  if {$nsq_mode eq "shift"} {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  } else {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
}

# Outside shift the scan enable is 0, so the scan inputs reach only SCD pins that their flops
# ignore. Chain 0 runs on host_rx_clk from a DQ pad timed on clk, where its input would be timed
# as a crossing. The scan outputs need no case: the kit multiplexer at each DQ pad turns them away
# with test_mode at 0.
if {$nsq_test_controls eq "fixed" && $nsq_mode ne "shift"} {
  set_case_analysis 0 [get_pins {u_scan_in*/X}]
}

# In test mode each reset pin reaches its flops directly, past its reset synchronizer. The tester
# holds rst_n and host_rst_n high and trst_n low for the whole of shift, as the scan shift check
# drives them.
if {$nsq_test_controls eq "fixed" && $nsq_mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n host_rst_n}]
  set_case_analysis 0 [get_ports trst_n]
}

# In shift every flop takes SCD, so the DQ input registers of ch0_dq[0] and ch0_dq[4] capture
# nothing on D; these pads are chain 0's scan input and output on host_rx_clk, and their paths
# into these clk registers would be timed as crossings.
if {$nsq_mode eq "shift"} {
  set_disable_timing -from CLK -to D [get_cells {u_core.u_ch0.u_io.dq_in_q[0]* u_core.u_ch0.u_io.dq_in_q[4]*}]
}

# slot_id are board straps, read only through the STATUS register; in bscan they are pads under test
if {$nsq_mode ne "bscan"} {
  set_case_analysis 0 [get_ports {slot_id[*]}]
}

# extest, decoded from the instruction register, puts the boundary register between core and
# pads; bscan holds EXTEST, the other modes any other instruction
set extest_driver [get_pins -of_objects [get_nets extest] -filter "direction == output"]
set_case_analysis [expr {$nsq_mode eq "bscan" ? 1 : 0}] $extest_driver

# Boundary captures under SAMPLE/PRELOAD are snapshots of live pins, which IEEE 1149.1 leaves
# untimed; outside bscan the capture enable is held at 0, and bscan times every capture path.
if {$nsq_mode ne "bscan"} {
  set_case_analysis 0 [get_pins -of_objects [get_nets bsr_capture] -filter "direction == output"]
}

# the MBIST enable register of each collar holds the SRAMs on their BIST ports for a whole run
if {$nsq_mode eq "mbist"} {
  set_case_analysis 1 [get_pins -of_objects [get_nets {u_core.u_mbist.g_collar[*].enable}] -filter "direction == output"]
}

source [file join [file dirname [file normalize [info script]]] nandseq_ports.sdc]
