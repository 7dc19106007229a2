Timing exceptions and their reach
=================================

The constraints of the second whole sign-off run hold 22 exceptions: bounds, false paths and
multicycle paths in the port constraints, and case analysis and one disabled arc in the common
constraints. Each was measured on that run's final layout (8980f41, whose constraints are those
of 9914772) with a one-off OpenSTA script, which is not kept. The script read the layout's database
and its slow-corner parasitics, the kit's slow Liberty of the cells, the IO pads and both SRAMs,
and the bond pad view, and each mode's constraints in a session of its own, with propagated
clocks. Counts are at the slow corner only.

* A path exception covers the endpoints of the constrained paths that its own ``-from``,
  ``-through`` and ``-to`` pick. The false paths were held back until their paths had been found.
* A case analysis or a disabled arc was lifted, and covers the endpoints of the paths through the
  arcs that it had cut, together with the checks that it had turned off. A strap with no input
  delay (``test_mode``, ``scan_en``, ``slot_id``) was given one of 0 on ``clk`` while lifted.
* A path end that carries no check, such as a multiplexer input behind a constant, an antenna
  diode or a bond pad, is a dead end and is not counted.

An endpoint is counted once in each mode, however many exceptions reach it.

Totals
------

============ ================ ======================= ============================
Mode         Timed endpoints  Under path exceptions   Under case analysis or a
                                                      disabled arc
============ ================ ======================= ============================
func         21,047           118                     13,091
shift        21,040 / 15,126  5,967 / 58              13,083 / 13,093
mbist        21,045           118                     13,093
bscan        21,034           195                     13,009
============ ================ ======================= ============================

Where two figures are given, the first is before the change below and the second after it. The
case analysis figures are almost all the mode straps themselves: with ``test_mode`` free, every
reset pin reaches the RESET_B pins of 5,915 flops through the test-mode bypass, and with
``scan_en`` free the timer checks 7,026 SCE pins.

The sign-off command's early run (``signoff run --early``, the CI step) on the placed design of
this branch, before and after the change::

   before  PASS exceptions 3 of 3, constrained 20 of 20, sdc 44 of 44
           figures: exceptions=22 excepted_endpoints=13074 max_delays_ns=8 multicycles=3
   after   PASS exceptions 3 of 3, constrained 20 of 20, sdc 44 of 44
           figures: exceptions=24 excepted_endpoints=1110 max_delays_ns=8 multicycles=3

After the change no exception has no reason, none matches no path in any mode, and no endpoint is
unconstrained in any mode.

Path exceptions
---------------

Lines are those of ``nandseq_ports.sdc`` after the change, with the line before it in
parentheses. Slacks are those of the typical path in the mode named, at the slow corner. For a
false path the slack is the one that the check would have.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 6 9 6 6 25

   * - Line
     - Exception and objects
     - Reason
     - func
     - shift
     - mbist
     - bscan
     - Typical path
   * - 31 (30)
     - ``set_max_delay 8`` from ``host_tx_ready``, both ``chN_rb_n``, ``rst_n``,
       ``host_rst_n``, ``trst_n``
     - two-flop and reset synchronizers; in bscan boundary captures
     - 13
     - 3 (5,912)
     - 13
     - 18
     - ``rst_n`` to ``u_core.u_reset_core_at_host.meta`` RESET_B, recovery, +6.33 ns (func)
   * - 32 (31)
     - ``set_false_path -hold``, the same pins
     - as above
     - 13
     - 3 (5,912)
     - 13
     - 18
     - ``ch1_rb_n`` to ``u_core.u_ch1.u_io.u_rb_sync.meta`` D, hold -1.72 ns (func)
   * - 33 (32)
     - ``set_max_delay 8`` to ``irq_n``, ``host_rx_ready``
     - a level and flow control, sampled by the host
     - 2
     - 2
     - 2
     - 2
     - ``u_core.u_config.irq_n`` to ``irq_n``, +2.26 ns (func)
   * - 34 (33)
     - ``set_false_path -hold``, the same pins
     - as above
     - 0
     - 0
     - 0
     - 0
     - none: neither pin has an output delay, so there is no hold check to cut
   * - 59, 60 (58, 59)
     - multicycle setup 2, hold 1, from ``clk`` to the 18 flash outputs and 16 DQ pins
     - assertion ``outputs_hold_two_cycles`` in ``nsq_flash_io``
     - 34
     - -
     - 34
     - -
     - ``u_core.u_ch1.u_io.dq_out[4]`` to ``ch1_dq[4]``, +3.65 ns (func)
   * - 61, 62 (60, 61)
     - multicycle setup 2, hold 1, through the 16 DQ p2c pins to ``clk``
     - assertion ``capture_every_other_cycle`` in ``nsq_flash_io``
     - 16
     - -
     - 16
     - -
     - ``ch1_dq[3]`` to ``u_core.u_ch1.u_io.dq_in_q[3]`` D, +3.20 ns (func)
   * - 93, 94 (92, 93)
     - multicycle setup 2, hold 1, from ``tck`` to the 44 pads under EXTEST
     - IEEE 1149.1 state order, written argument only
     - -
     - -
     - -
     - 44
     - ``u_bsr.g_cell[12].g_drive.latched`` to ``host_tx_data[1]``, +42.36 ns
   * - 102, 103 (101, 102)
     - multicycle setup 2, hold 1, from the 28 pad inputs under EXTEST to ``tck``
     - IEEE 1149.1 state order, written argument only
     - -
     - -
     - -
     - 28
     - ``ch0_dq[7]`` to ``u_bsr.chain[47]`` D, +42.17 ns
   * - 115, 116 (112, 113)
     - ``set_max_delay 8`` and ``set_false_path -hold``, ``clk`` to ``host_rx_clk``
     - synchronizers, Gray pointers, data held under a synchronized request
     - 23
     - 19 (87)
     - 23
     - 23
     - ``u_core.u_tx_fifo.mem[14][4]`` to ``u_core.u_host_tx.pad_data[4]`` D, +5.48 ns (func)
   * - 
     - the same, ``clk`` to ``tck``
     - as above; in bscan boundary captures
     - 13
     - 13
     - 13
     - 55
     - ``u_core.u_mbist.active`` to ``u_tap.u_sync_status.meta[1]`` D, +6.13 ns (func)
   * - 
     - the same, ``host_rx_clk`` to ``clk``
     - as above
     - 19
     - 19
     - 19
     - 19
     - ``u_core.u_rx_fifo.mem[10][6]`` to ``u_core.u_decoder.in_byte[6]`` D, +5.67 ns (func)
   * - 
     - the same, ``host_rx_clk`` to ``tck``
     - boundary captures only
     - 0
     - 0
     - 0
     - 13
     - the ``host_rx_clk`` pin to ``u_bsr.chain[15]`` D, +5.94 ns (bscan)
   * - 
     - the same, ``tck`` to ``clk``
     - as above
     - 2
     - 2
     - 2
     - 2
     - ``u_tap.tap_reset`` to ``u_core.u_mbist.u_sync_abort.meta`` D, +6.36 ns (func)
   * - 
     - the same, ``tck`` to ``host_rx_clk``
     - as above
     - 0
     - 0
     - 0
     - 0
     - none in any mode

The bound from the asynchronous inputs also ends at dead ends: 19 in func and mbist, 14 in bscan
and 9 in shift. They are the test-mode inputs of the five reset bypass multiplexers, three
antenna diodes, the bond pads of the pins, and boundary capture gates that the held capture
enable closes. The loop over the three clocks gives the pair from ``tck`` to ``host_rx_clk``,
which matches no path in any mode. Neither was changed.

Case analysis and disabled arcs
-------------------------------

Lines are those of ``nandseq_common.sdc`` after the change, with the line before it in
parentheses.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 6 9 6 6 25

   * - Line
     - Constraint and objects
     - Reason
     - func
     - shift
     - mbist
     - bscan
     - Typical path
   * - 52, 54
     - ``test_mode`` and ``scan_en`` at 1 in shift, 0 otherwise
     - tester straps, held for the whole of each mode
     - 12,942
     - 12,941
     - 12,942
     - 12,943
     - ``scan_en`` to ``u_core.u_rx_fifo.mem[3][0]`` SCE
   * - 63 (64)
     - ``u_scan_in0`` to ``u_scan_in7`` X at 0, outside shift (before: also ``u_scan_out0``
       to ``u_scan_out7``)
     - with ``scan_en`` at 0 the flops ignore SCD
     - 8
     - -
     - 8
     - 8
     - ``ch0_dq[0]`` to ``u_core.u_rx_fifo.mem[4][6]`` SCD, -8.57 ns against the crossing bound
       (func)
   * - 70, 71 (new)
     - ``rst_n`` and ``host_rst_n`` at 1, ``trst_n`` at 0, in shift
     - the tester holds the resets through shift, as the scan shift check drives them
     - -
     - 5,909
     - -
     - -
     - ``rst_n`` to ``u_core.u_decoder.open_tag[1][0][6]`` RESET_B through the bypass
   * - 78 (71)
     - CLK to D disabled at ``u_core.u_ch0.u_io.dq_in_q[0]`` and ``[4]``, in shift
     - every flop takes SCD in shift
     - -
     - 2
     - -
     - -
     - ``ch0_dq[0]`` to ``u_core.u_ch0.u_io.dq_in_q[0]`` D, -23.46 ns against the crossing
       bound
   * - 83 (76)
     - ``slot_id[2:0]`` at 0, outside bscan
     - board straps, read through the STATUS register
     - 6
     - 6
     - 6
     - -
     - ``slot_id[0]`` to ``u_core.u_config.u_sync_slot.meta[0]`` D (func)
   * - 89 (82)
     - EXTEST decode at 0, at 1 in bscan
     - the instruction held in each mode
     - 70
     - 52
     - 70
     - 74
     - ``u_tap.ir[3]`` through the pad selection to ``host_tx_data[1]`` (func)
   * - 94 (87)
     - boundary capture enable at 0, outside bscan
     - SAMPLE snapshots, untimed by IEEE 1149.1
     - 85
     - 85
     - 85
     - -
     - ``ch0_dq[7]`` to ``u_bsr.chain[47]`` D (func)
   * - 99 (92)
     - both MBIST collar enable registers at 1, in mbist
     - the SRAMs stay on their BIST ports for a whole run
     - -
     - -
     - 2
     - -
     - ``u_core.u_mbist.g_collar[0].enable`` to ``u_core.u_mbist.state[0]`` SCD

``slot_id`` also reaches three boundary cells, where the held pin closes the capture term that the
instruction decode selects. The MBIST enables reach only the SCD pins of the next flops in their
scan chains, which no mbist path uses.

Scan inputs and outputs outside shift
-------------------------------------

Each ``u_scan_in*`` buffer drives one SCD pin, that of the first flop of its chain, and chain 0's
through one buffer. With the case lifted in func the timer finds exactly these eight endpoints,
and no other pin changes. Seven are ``clk`` paths with 3.27 to 3.73 ns of slack. The eighth is
chain 0's, from a DQ pad timed on ``clk`` into a ``host_rx_clk`` flop::

   4.30    4.30 v input external delay
   5.04    9.34 v ch0_dq[0] (inout)
   5.57   14.92 v u_pad_ch0_dq_0/p2c (sg13g2_IOPadInOut16mA)
   0.52   15.43 v u_scan_in0/X (sg13g2_buf_1)
   0.59   16.02 v load_slew3874/X (sg13g2_buf_2)
   0.07   16.08 v u_core.u_rx_fifo.mem[4][6]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
  -8.57   slack (VIOLATED) against the 8 ns crossing bound

Each ``u_scan_out*`` buffer drives only the A1 input of its ``u_test_select_chN_dq_K``
multiplexer. The timer already disables A1 to X there with S = 0 (``test_mode``), since the
selection is a kit multiplexer from 879307e on. Lifting the case on the scan outputs cuts 16 arcs
and adds no endpoint in func, mbist or bscan. The case and the comment that explained it (a
selection whose terms synthesis shared) described an older netlist, so the scan outputs were
taken out of it.

Hold false paths from the asynchronous inputs
---------------------------------------------

In func and mbist the hold false path covers 13 endpoints: the RESET_B pins of both stages of
the five reset synchronizers (``u_reset_core``, ``u_reset_core_at_host``,
``u_reset_host_at_core``, ``u_reset_host_at_host``, ``u_reset_tap``) and the D pins of the first
stages of the three two-flop synchronizers (``u_core.u_ch0.u_io.u_rb_sync``,
``u_core.u_ch1.u_io.u_rb_sync``, ``u_core.u_host_tx.u_sync_ready``). That is the reason as
written. Without it the worst hold check would be ``ch1_rb_n`` into its synchronizer at -1.72 ns
at the slow corner. In bscan five boundary cells (``u_bsr.chain``) add to these, those that
capture ``host_tx_ready``, both ``chN_rb_n``, ``rst_n`` and ``host_rst_n``. These are snapshots
of live pins, as the crossing list of the sign-off configuration already states, and the reason in
the constraints and the specification now says so.

In shift it covered 5,912 endpoints, more than its reason. With ``test_mode`` at 1 the reset
synchronizers pass each reset pin straight to its flops, so ``rst_n``, ``host_rst_n`` and
``trst_n`` reached the RESET_B pins of almost every flop (2,453 in each channel, 244 in the
decoder, 202 in the configuration registers, 85 boundary cells and so on), bounded at 8 ns with
no removal check. The reason names reset synchronizers, which the bypass skips, and the 8 ns bound
from an input delay of 0 does not model the tester. The scan shift check drives ``rst_n`` and
``host_rst_n`` high and ``trst_n`` low for the whole shift, so the constraints now hold them there
in shift. The hold false path and the bound then cover the three synchronizer first stages only,
and the pair from ``clk`` to ``host_rx_clk`` falls from 87 endpoints to 19, since the bypassed
resets had also reached ``host_rx_clk`` flops as crossings. Shift then times 15,126 endpoints
instead of 21,040. The 5,914 that go had paths from the held reset pins alone.

Disabled D arcs of the two DQ input registers in shift
------------------------------------------------------

The pattern matches exactly ``u_core.u_ch0.u_io.dq_in_q[0]$_DFFE_PN0P_`` and
``u_core.u_ch0.u_io.dq_in_q[4]$_DFFE_PN0P_``. The four arcs it disables are the setup and hold
checks from CLK to D, so the two D pins are the only endpoints it covers. Their SCD, SCE and
RESET_B checks stay. With the arcs lifted in shift, these paths reach the two D pins:

========================================== ============== ============ ======================
Startpoint                                 Clocks         Check        Slack
========================================== ============== ============ ======================
``ch0_dq[0]`` and ``ch0_dq[4]`` through    host_rx_clk to setup        -23.46, -23.42 ns
the pad and the capture multiplexer        clk                         against 8 ns
``u_core.u_ch0.u_timing.capture_mark[0]``  clk            setup, hold  +46.66 to +46.71,
(capture enable)                                                       +1.21 to +1.33 ns
their own Q (capture multiplexer)          clk            setup, hold  +47.35 and +47.37,
                                                                       +0.90 and +0.92 ns
========================================== ============== ============ ======================

The first row is the crossing that the reason names. The ``clk`` rows would pass, but D holds
nothing that shift uses, because every flop takes SCD, and the reason covers them too.

Multicycle paths and their assertions
-------------------------------------

========================= ======================================================================
Multicycle                Proof or assertion
========================= ======================================================================
``clk`` to flash outputs  ``outputs_hold_two_cycles`` in ``nsq_flash_io``, over CE#, CLE, ALE,
and DQ                    WE#, RE#, DQ and the DQ enable. WP# is not in it: the two ``chN_wp_n``
                          endpoints have no assertion
DQ p2c pins to ``clk``    ``capture_every_other_cycle`` in ``nsq_flash_io``
``tck`` to the pads under the IEEE 1149.1 state order, written in the constraints and the
EXTEST                    specification. No assertion in the testbench or the RTL, and no proof
pad inputs under EXTEST   as above
to ``tck``
========================= ======================================================================

Unchecked
---------

- The counts come from one corner. The typical and fast corners were not run.
- The script is not kept, so the figures here are this run's alone, and the method was not seen
  to fail on a bad input.
- A case analysis on a strap with no input delay was measured with a temporary one of 0 on
  ``clk``. Its figure counts endpoints that the pin would reach, not paths that a tester times.
- The early run times the placed design with ideal clocks. The release run on d1550cb (release
  record) later timed the routed layout with the changed constraints: 24 exceptions and 1,126
  excepted endpoints.
