125 MHz speed grade: synthesis, placement and closure
=====================================================

The grade is revision 2's function with ``clk`` at 8.0 ns, laid out anew from synthesis in
build/nandseq_125 (``make g125-gds``). Its sources are release 1.0's RTL with eco/rev2_rtl.patch
and grade125/g125_rtl.patch, and its flow is release 1.0's with the constraints at 8.0 ns and the
capture strips of flow/regions_125.tcl. Every run below used 8 threads on CPUs 0 to 7. Slack is
setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.24 ns uncertainty) unless a line says
otherwise.

Synthesis
---------

Synthesis at 8.0 ns (``make g125-synth``, 10 s) gave 33,972 cells with 7,189 registers, against
33,959 for release 1.0 at 8.695 ns and 34,001 for revision 2. Its estimate of the layout, with
ideal clocks and fan-out wires before any repair, missed the clock by 2.37 ns on
``u_ch1.u_queue.lun_head[0][0]`` to ``u_ch1.u_sched.switch_addr[6]``, where release 1.0's
synthesis estimated 2.64 ns at 8.695 ns and closed with +0.38 ns after routing. The sign-off
counts 33,938 cells (``synth_cells``) and 32,073 without buffers and ties.

Placement and the capture strips
--------------------------------

The first placement kept release 1.0's floorplan unchanged. Its report before timing repair read
-2.67 ns, on ``u_ch0.u_timing.cs_left[0]`` to ``u_ch0.u_queue.job[6]``. That path runs 700 um
across the die through cells of drive 1 with 1 to 1.6 ns slews, which the repair after the clock
tree buffers, so the figure says little about closure. After the tree and its repair, with the
placement's parasitic estimate and propagated clocks, every clk path but the host transmit ports
had at least +0.33 ns, and the worst were the reads of the 512x32 banks::

   0.331 u_core.u_ch0.u_buf.u_bank0.u_mem/A_DOUT[13] -> u_core.u_ch0.u_buf.u_bank0.dout_q[13]
   0.357 u_core.u_ch1.u_buf.u_bank0.u_mem/A_DOUT[0]  -> u_core.u_ch1.u_buf.u_bank0.dout_q[0]

The cause was the capture registers' place. Each bank block's channel carries a soft blockage,
so the placer put the 32 ``dout_q`` of the outer banks beyond the inner row: channel 0's bank 0
captured at y = 1,667 to 1,701 um with its pins at 2,003 um, 300 um of wire across bank 2, and
channel 1's bank 0 at x = 1,600 um with its pins at 2,003 um. The microcode SRAMs' registers lay
280 to 370 um from their pins. The 512x32 read leaves 0.66 ns for wire and skew at 8.0 ns, so
flow/regions_125.tcl now holds each SRAM's 32 capture registers in a strip 30 um deep, one halo
from its pin edge, and removes the soft blockage of the two channels that hold such a strip.

=================================== ===================== =====================
Figure (after the tree, est.)       release floorplan     with capture strips
=================================== ===================== =====================
worst 512x32 read                   +0.331 ns             +0.558 ns
channel 0 bank 0 capture registers  300 um from the pins  in the strip
worst clk path off the SRAM reads   +0.933 ns             +0.877 ns
global route overflow, final        0                     0
=================================== ===================== =====================

The microcode SRAMs stay beside their sequencers, as in release 1.0, and the status-poll loop's
fetch path (cycle 1 to the SRAM's A_MEN and A_ADDR) had 0.91 ns or more at sign-off, so no macro
moved. The floorplan check holds the strips (``make g125-check``, 63 of 63, and a copy of the
settings with 10 um strips must fail it).

Clock tree, routing and ECO
---------------------------

The tree, global and detailed routing, decap, fill and the setup ECO are release 1.0's stages.
The global route ended without overflow. The ECO stage found no need to repair::

   [INFO FLW-0972] eco: worst setup slack 0.344 ns, tdo aside

Its session estimates the slack with the router's extraction and reads 0.27 ns more than the
sign-off, which gave +0.078 ns on the scheduler's ``switch_addr`` paths. Those paths read
+0.877 ns after the tree by the placement's estimate, so the estimates of both stages were
optimistic for them, and the sign-off's figure is the one to go by. The routed database had no router violation
and 2,866,078 um of wire (release 1.0: 2,827,890 um).

A rebuild from the floorplan at the same thread count gave a GDS equal to the first apart from
its dates (``scripts/gds_compare.py``), so the figures below belong to the database that make
rebuilds.

Sign-off of the grade
---------------------

``signoff run signoff/nandseq_125.toml`` (signoff 1.6d, 8 CPUs, 34.5 minutes) on commit b5cb41e's
build ended SIGNOFF FAIL with 27 checks passed. Slack fails only on tdo and electrical only on the
inout ports' board driver, the items that release 1.0 lists too, and record failed because
runs/signoff.csv had no row for the grade yet.

========================== ===================================================================
Check                      Result on the grade
========================== ===================================================================
setup, clk paths           +0.078 ns at slow (``u_ch0.u_queue.lun_head[7][0]`` to
                           ``u_ch0.u_sched.switch_addr[5]``), +3.11 ns typical, +3.29 ns fast
hold                       +0.032 ns at fast (``u_ch1.u_buf.fw_data[19]`` to bank 3's A_DIN[19]),
                           +0.113 ns typical, +0.264 ns slow
tdo                        -2.518 ns slow, -0.265 ns typical, +0.872 ns fast, as release 1.0
flash ports (16 ns)        setup +1.761 ns (ch1_dq[7]), hold +2.277 ns (func)
host link                  receive setup +2.359 ns, hold +0.116 ns; transmit setup +1.581 ns
clock                      slew 108.8 ps, port skew of clk 0.058 ns
IR drop, MBIST load        VDD 0.423% (5.08 mV), VSS 0.352% (limit 1.6%)
power, MBIST load          82.44 mW at typical: 68.92 mW core, 13.52 mW pads
DRC, LVS                   591 rules with density, 0 markers; 24 of 24 items
bench at 8.0 ns            17 of 17, ``bench_flash_mbps`` 62.34 (goal at least 56.25)
gate simulation            24 of 24 from three random starts and all ones
mutants, coverage          26 of 30 and 19 of 20; 98.41% lines, 96.92% branches
equivalence, rtl           6 of 6 each, with scan_en and test_mode at 0
========================== ===================================================================

The power and IR checks ran again at the workload's load (``signoff run --only power,ir`` with
``-D load="test=workload +pad_power" -D power_mode=func`` and the workload's window, 9.5
minutes). MBIST on all ten SRAMs stays the heavier load on the core rails:

======================= ============== ==============
Figure (typical)        workload       MBIST
======================= ============== ==============
total                   89.39 mW       82.44 mW
pads                    54.23 mW       13.52 mW
core (total less pads)  35.16 mW       68.92 mW
clock network           10.32 mW       10.32 mW
SRAMs                   0.11 mW        33.45 mW
IR drop VDD / VSS       0.264 / 0.219% 0.423 / 0.352%
======================= ============== ==============

Against release 1.0's MBIST load (63.9 mW core, runs/power.rst) the grade's core power rose by
7.9%, a little under the clock's 8.7%.

The port slack by group (``scripts/port_slack.py``) matches release 1.0's pattern. The flash
ports' setup margin fell from +3.0 to +1.8 ns, since their two-cycle windows are 1.39 ns shorter.

Own checks on the grade's database
----------------------------------

``make g125-checks`` (clock tree, spares, decap, electrical limits, scan shift, reset outputs):

========================== ===================================== ==========================
Check                      Result                                Limit
========================== ===================================== ==========================
clock insertion, skew      1.963 ns, 0.152 ns                    3.5 ns, 0.6 ns
spare cells                2.12%, 166.1 um                       2%, 250 um
decap                      60.0% of the free row space           at least 50%
scan shift                 8 chains, 6,980 flops, longest 970    every chain
reset outputs              12,705 samples known                  none unknown
electrical                 0 violations off the board nets; the  the pad's tables (10 pF)
                           DQ pads at 11.62 pF, as release 1.0
========================== ===================================== ==========================

The electrical check fails on the DQ pad load alone, the listed ``dq_pad_load``.

``make g125-banks`` reads each SRAM on the hand-off's views (slow corner, setup):

=========================== ============ ============ ================
SRAM                        read         inputs       A_CLK - captures
=========================== ============ ============ ================
channel 0 banks 0 to 3      +0.545 to    +2.826 to    -0.014 to
                            +0.572 ns    +3.388 ns    +0.002 ns
channel 1 banks 0 to 3      +0.604 to    +2.658 to    -0.060 to
                            +0.652 ns    +3.613 ns    -0.015 ns
channel 0 microcode         +1.938 ns    +2.076 ns    -0.026 ns
channel 1 microcode         +1.960 ns    +0.907 ns    -0.029 ns
=========================== ============ ============ ================

The tree clocks each SRAM up to 60 ps before its capture registers, which helps the reads and
costs the inputs as much. The inputs keep 0.9 ns or more, the least on channel 1's microcode
A_MEN, the fetch decision of the poll loop. At the fast corner every read and input holds, the
least being +0.028 ns (channel 1 bank 3, A_ADDR[8]). A copy of the constraints at 7.3 ns makes
the reads miss and the check fail.

The other runs on the grade, each at 8.0 ns:

* The four-state runs (``make g125-bench4``): all twelve end with BENCH PASS and exit 0, with no
  assertion failure. Release 1.0 and revision 2 fail six of them on ``data_ready_registered``,
  which the program length reset of the grade's patch removes.
* The MBIST defect runs on the synthesized and final netlists (``make g125-defects``): 24 of 24
  from X, a random start and all ones.
* The status-poll loop monitor (``poll-bound`` of tools/sim.mk): eleven runs, every ready first
  poll of an unknown LUN in 5 cycles, busy first polls in 3, other polls in at most 6. The 6-cycle
  loops are switches to another target in mode 0, where the command waits for the end of the RE#
  high phase. A copy whose fetch takes one cycle more fails on the first polls at 7 cycles.
* The BSDL check of revision 2's description against the grade's RTL passes (``make g125-bsdl``).
* The hand-off views and their check (``make g125-handoff g125-check-handoff``): 26 checks pass,
  the pad order equals the specification's table, which is release 1.0's, and both failing cases
  fail.

Extra DRC rules
---------------

The kit's extra rules ran once on the GDS that ``make g125-gds`` builds, the one that release
1.3's run signed off (its GDS equals the working build's), as revision 2's did: the grade's
configuration with ``extra_rules = true`` (``signoff/nandseq_125_extra.toml``), ``--only drc``
and a folder of its own, ``taskset -c 11-14 signoff run signoff/nandseq_125_extra.toml --only drc
--out build/so/g125_extra``, with the main rules and density beside them. It took 3,354 s, two
of the four CPUs shared with a testbench build for part of the time::

   PASS  drc          3 of 3 items passed, 3354 s
        note: not counted: 1212 markers inside black boxes, where a bond pad meets its I/O cell
        (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   extra0.log ... extra5.log: Number of DRC errors for maximum rule set: 0

Every part of the maximal rule set gave 0 markers, so no rule needed a fix and the grade's flow
and GDS are unchanged. The six parts took 539 to 3,041 s each. As in every other DRC run, the
kit's I/O cells, bond pads and SRAMs are black boxes. ``make signoff`` does not run the extra
rules on the grade: they add about an hour on four CPUs, and the grade's GDS from a clean checkout
has equalled the GDS checked here (``scripts/gds_compare.py`` in release 1.3's run).

Not run or not passed
---------------------

* tdo and the electrical ``tool:`` item stay open as listed, and ``dq_pad_load`` with them.
* The DQ capture figures of the grade are in the DQ capture record.
* The bench's time figure (``rtl_simulation_s``) was 39.3 s in this run, against the 40 s that
  the bench's guide allows, with another build running on the other CPUs.
