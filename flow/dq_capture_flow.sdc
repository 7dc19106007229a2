# The DQ capture round trip (RE# register, RE# pad, flash, DQ pad, capture register) is no timing
# path, so the flow gets the two inner parts as path delays: the RE# register to its pad, and
# each DQ pad to its capture register. At the slow corner the pads, tREA and the check take all
# but 2.3 ns of the round trip at 8.0 ns in mode 3 and 2.46 ns at 8.695 ns in mode 0 at the reset
# word, so the two parts get 1.45 and 0.53 ns (0.85 with the setup time) and leave room for
# skew. At the fast corner mode 3 at 8.695 ns needs about 0.6 ns of both parts together for
# hold, with the capture registers' clock up to 0.08 ns late, so the parts get at least 0.55 ns
# and 0.18 ns (0.28 with the hold time). The 125 MHz grade sets lower floors, since its setup
# side has 0.17 ns less.
# These paths are timed only here; sign-off's constraints keep the ports' budgets.
if {![info exists dq_capture_re_min]} {
  set dq_capture_re_min 0.55
}
if {![info exists dq_capture_dq_min]} {
  set dq_capture_dq_min 0.28
}
set re_registers [get_cells {u_core.u_ch*.u_io.re_n*}]
set re_pad_inputs [get_pins {u_pad_ch0_re_n/c2p u_pad_ch1_re_n/c2p}]
set_max_delay -ignore_clock_latency 1.45 -from $re_registers -to $re_pad_inputs
set_min_delay -ignore_clock_latency $dq_capture_re_min -from $re_registers -to $re_pad_inputs

set dq_pad_outputs [get_pins {u_pad_ch0_dq_*/p2c u_pad_ch1_dq_*/p2c}]
set dq_registers [get_cells {u_core.u_ch*.u_io.dq_in_q*}]
set_max_delay -ignore_clock_latency 0.85 -from $dq_pad_outputs -to $dq_registers
set_min_delay -ignore_clock_latency $dq_capture_dq_min -from $dq_pad_outputs -to $dq_registers
