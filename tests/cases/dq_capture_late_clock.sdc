
# bad input: each DQ capture register's clock pin 2.5 ns late, more than the hold side keeps at 8.0 ns
foreach pin [get_pins {u_core.u_ch*.u_io.dq_in_q*/CLK}] {
  set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] \
    -to $pin 2.5
}
