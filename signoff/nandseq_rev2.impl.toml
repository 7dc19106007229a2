# the implementation's part of revision 2's sign-off configuration (nandseq_rev2.toml): release
# 1.0's (nandseq.impl.toml) with the MBIST status crossing as revision 2's TAP captures it

# over 200,000 instances with decap and fill: every tool gets six times its time-out
patience = 6

# the power run is MBIST on all ten SRAMs over its own window, the heavier of the two loads, with
# the bus checker's probe pulses off so that the DQ pads see what a board gives them
# the sustained workload instead: -D load="test=workload +pad_power" -D power_mode=func -D power_from=window_start_ns -D power_to=window_end_ns
[vars]
load = "test=mbist +pad_power"
power_mode = "mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# pad ring cells without logic, which the layout holds and the RTL does not
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
# the bond pad is metal only: a pin with no arcs, and a model that does nothing
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nandseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nandseq_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nandseq_mbist.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/nandseq_bscan.sdc"]

# every input pad is driven from the board as a strong buffer would
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

# the board's 10 pF lies beyond the pads' own capacitance limits, within or at the end of their tables
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board load of 10 pF exceeds the pad cells' max_capacitance, which is set below any board trace; the delay tables reach 15 pF on sg13g2_IOPadOut16mA and end at 10 pF on sg13g2_IOPadInOut16mA and sg13g2_IOPadTriOut30mA, so the board load sits at the end of those tables"

[power]
workload = "$load"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; in the functional modes scan_en and test_mode are 0"

# boundary scan: captures of live pins and the loop through the DQ pads under EXTEST
[[crossing]]
scheme = "other"
modes = ["bscan"]
from = ["host_tx_ready", "host_rx_valid", "host_rx_data", "slot_id", "ch0_rb_n", "ch1_rb_n", "ch0_dq", "ch1_dq"]
reason = "under EXTEST and SAMPLE a capture cell takes its pad at Capture-DR, which the driving chip has held since its Update-DR at least one and a half TCK periods before; under SAMPLE core registers take the same pins as in function"

[[crossing]]
scheme = "other"
modes = ["bscan"]
from = ["clk", "host_rx_clk", "rst_n", "host_rst_n", "u_core.u_ch0.u_io.*", "u_core.u_ch1.u_io.*", "u_core.u_config.irq_n", "u_core.u_host_rx.pad_ready", "u_core.u_host_tx.pad_data", "u_core.u_host_tx.pad_valid"]
to = ["u_bsr.chain"]
reason = "SAMPLE takes a snapshot of the core's pad drivers and of the clock and reset pins, which IEEE 1149.1 leaves untimed"

[[crossing]]
scheme = "other"
modes = ["mbist", "bscan"]
from = ["rst_n", "host_rst_n", "trst_n", "u_core.core_released", "u_core.host_released"]
reason = "the reset structure is the one that function proves; in mbist the BIST enable registers are held at 1 by case analysis and so read as feeding nothing, and in boundary scan SAMPLE reads the flash output registers that rst_n clears at once"

# asynchronous pins, each into its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["host_tx_ready", "ch0_rb_n", "ch1_rb_n"]
reason = "outside pins that the interface calls asynchronous"

# clock-domain crossings inside the chip
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.active", "u_core.u_mbist.done", "u_core.u_mbist.fail", "u_core.u_mbist.tap_ack", "u_core.u_rx_fifo.rd_gray", "u_core.u_rx_fifo.wr_gray", "u_core.u_tx_fifo.rd_gray", "u_core.u_tx_fifo.wr_gray", "u_tap.mbist_request", "u_tap.tap_reset"]
reason = "Gray pointers of the two link FIFOs, and the MBIST request, abort and result flags, each bit into a two-flop synchronizer. From the Update-DR of a request until its acknowledge is seen, Capture-DR reads running 1, done 0 and no fail bit in place of the synchronized flags. The acknowledge is a register that rises a cycle after a taken request has changed the flags, so they change together only when a request is taken, before its acknowledge is seen, and at the end of a run, where the fail bits are final three cycles before done rises and running falls a cycle after done. So no capture after a request reads the previous run's verdict, a capture reads done 1 only with the final fail bits, and one at the end of a run may read running and done both 1"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.mem", "u_core.u_tx_fifo.mem"]
reason = "FIFO words are read only below the synchronized Gray write pointer, so each word is stable for two cycles before it is read"

# resets: asserted at once, released through nsq_reset_sync
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "host_rst_n", "trst_n", "u_core.core_released", "u_core.host_released"]
reason = "each reset pin and each link side's released flag reaches its registers through a reset synchronizer"
