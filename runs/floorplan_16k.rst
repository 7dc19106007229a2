16 KB derivative: floorplan and placement
=========================================

The derivative's layout keeps release 1.0's die, pad ring and flow and places each channel's four
RM_IHPSG13_1P_1024x32_c2_bm_bist banks (416.64 x 336.46 um) in a 2 x 2 block. Channel 0's block
is R0 at the north-west, 30 um below the north pad edge and 80 um from the west edge; channel 1's
is R270 at the south-east, 30 um inside the east pad edge and 80 um above the south edge. The
rows of each block are 80 um apart and its columns 40 um. Its files are flow/config_16k.mk,
flow/macro_place_16k.tcl, flow/regions_16k.tcl, flow/spare_cells_16k.tcl and
flow/cts_post_16k.tcl, and ``make d16k-STAGE`` runs each stage in build/nandseq_16k. Every run
below used 4 threads on CPUs 4 to 7. Slack is setup at the slow corner (5% OCV, 0.261 ns
uncertainty, 8.695 ns) with the functional constraints unless a line says otherwise, from
``make d16k-estimate ESTIMATE_STAGE=...`` (scripts/bank_estimate.tcl). Ideal clocks are used
before the tree and propagated ones after it, with the placement's wire estimate, the global
route's (est.), or extraction with the platform's nominal rules on the routed database.

Floorplan
---------

============================== ==============================================================
Item                           Placement
============================== ==============================================================
channel 0 block                x 425.7 to 1299.3, y 1511.5 to 2264.5 um (873.6 x 752.9 um)
channel 1 block                x 1511.5 to 2264.4, y 427.8 to 1301.0 um (752.9 x 873.3 um)
corridor between near corners  212.2 x 210.5 um
bank channels                  80.0 um between the rows of channel 0 and the columns of
                               channel 1, 40 um across the other direction of each block
microcode SRAMs                channel 1's R270 at x 2055.6, y 1757.8 um along the east band,
                               channel 0's R0 at x 1569.1, y 2055.7 um along the north band,
                               west of channel 1's capture strip
pad bands, 100 um deep         west and south as release 1.0's; north east of channel 0's
                               block and east north of channel 1's, each holding its
                               boundary cells and its channel's flash I/O registers
kept clear of cells            the 10 um between each block's halo and its pad edge, and the
                               mouth of each block's 40 um gap between the lower (channel 0)
                               or western (channel 1) banks' capture strips
capture strips                 30 um deep, one 20 um halo from every SRAM's pin edge
============================== ==============================================================

The flash I/O registers joined their bands because the bands now lie beside the blocks, next to
the sequencers, instead of between block and pads. Release 1.0 had taken them out of its bands,
where they cost the clk paths about 0.7 ns. Here the channel 1 DQ input registers sit north of
the block, up to about 1 mm of wire from their pads. On the scratch netlist below, the DQ input
paths kept +3.04 ns of their two-cycle budget after the tree (est.), but the mode 3 capture
check was not run on this layout.

Release 1.0's spare script moves a point that falls on a macro across its nearest edge, and it
stopped on the blocks' pad-side points, which lie outside the core. The derivative's copy drops
such points and keeps its groups off the hard blockages above. It places 89 groups (12,773 um2),
and one group, between the two microcode SRAMs, finds no row wide enough. The spare check was
not run.

The PDN is release 1.0's flow/pdn.tcl unchanged: Metal5 straps over the R0 SRAMs and TopMetal1
straps over the R270 ones.

Netlists
--------

The floorplan was first built on a scratch netlist: revision 2's synthesized netlist with the
512x32 macro renamed to the 1024x32 and address bit 9 tied low, not committed. Once the
derivative's RTL patch was merged (4c391cc), ``make d16k-synth`` gave 37,548 cells and 7,762
registers (revision 2: 34,001 and 7,189). Its utilization in the floorplan check is 0.543,
against the check's ceiling of 0.55.

The mouth of the gap
--------------------

On the scratch netlist at bc1e805, the flow's global route after the tree ended one track over::

   violation type: Vertical congestion
   comment: capacity:24 usage:25 congestion:1
   bbox = (856.8000, 1512.0000) - (864.0000, 1519.2000) on Layer -

That gcell is the south end of the 40 um gap between channel 0's columns, which carries the
upper banks' data, address and read nets down to the buffer logic below the block. The picture
of the routed database showed 116 cells (A_DIN drivers, buffers and tie cells) packed in the
40 um between the lower banks' capture strips, right where those nets leave the gap. A hard
placement blockage now covers that spot in both blocks (8c5d590), and the global route closed.

=================================== ===================== =====================
Scratch netlist, after the tree     bc1e805               8c5d590
=================================== ===================== =====================
global route overflow, final        1 (Metal4)            0
tightest area                       109% at (1425.6,      109% at (1425.6,
                                    820.8) um             835.2) um
global route wire length            3,815,524 um          3,855,398 um
worst bank read after the tree      +0.253 ns             +0.288 ns
=================================== ===================== =====================

The tightest area in both runs lies at the mouth of channel 1's row gap, west of its lower
banks' strips.

Measurements on the derivative's netlist
----------------------------------------

At global placement (3_3_place_gp, ideal clocks, before any repair) every bank read had +0.43
to +0.46 ns, but the inputs and register paths were unbuffered (worst -10.2 ns on unbuffered
reset and fan-out nets), so only the reads say anything there. The same stays true after the
placement's repair (3_place): reads +0.433 to +0.454 ns, the worst clk path -1.73 ns on
channel 0's microcode ``dout_q[30]`` to ``u_ch0.u_timing.block``, a path of drive-1 cells that
the repair after the tree buffers.

The flow's global route, run on the placed database in a session of its own, ended with one
track over on Metal2 at (878.4, 1504.8) um, beside the kept-clear mouth of channel 0's gap (first
routes 8,410 tracks over, 4.45 m of wire, tightest area 108%). The route after the tree and its
repair had none.
The open router's congestion map of the placed design (``ESTIMATE_MAP=1``, its value for each
7.2 um gcell, fully covered gcells only):

================================ ============== ====== ===== ===== ==========
Region                           size (um)      mean   p90   max   at 100%
================================ ============== ====== ===== ===== ==========
corridor                         212.2 x 210.5  76.9%  86.7% 100%  1 gcell
channel 0, between the rows      873.6 x 80.0   37.3%  67.6% 90.0% 0
channel 0, between the columns   40.3 x 752.9   56.2%  93.3% 93.3% 0
channel 1, between the columns   80.0 x 873.3   48.3%  76.7% 96.7% 0
channel 1, between the rows      752.9 x 40.0   56.6%  97.1% 97.1% 0
================================ ============== ====== ===== ===== ==========

On the scratch netlist the corridor read 67.3% mean and 97.1% at most. Every path between the
south-west and the north-east passes through the corridor, and it fills as the design grows.

After the tree the reads were the worst clk paths. At the global route (5_1_grt, est.) they had
+0.176 to +0.444 ns, and the tree clocked channel 0's banks 0 and 2 up to 0.12 ns after their
capture registers::

   bank stage=5_1_grt corner=slow sram=u_core.u_ch0.u_buf.u_bank0.u_mem captures=32
     read_setup=0.176477 ... clock=2.408 capture_clock=2.323 skew=+0.085
   bank stage=5_1_grt corner=slow sram=u_core.u_ch0.u_buf.u_bank2.u_mem captures=32
     read_setup=0.222623 ... skew=+0.119

Early bank clocks
-----------------

The design plan foresees clocking a bank early from the inputs' margin, which was over 3 ns.
Every bank had a buffer of its own at the end of the tree, beside its pins, so
flow/cts_post_16k.tcl hangs each bank's A_CLK and A_BIST_CLK on the net that fed that buffer and
removes it before release 1.0's steps after the tree (3245888). The microcode SRAMs keep their
clocks, since their inputs carry the poll loop's fetch. The SRAM clock pins load 3.8 fF each.

=================================== ===================== =====================
Derivative netlist, 5_1_grt (est.)  4c391cc               3245888
=================================== ===================== =====================
bank reads                          +0.176 to +0.444 ns   +0.338 to +0.613 ns
bank clock against captures         -0.068 to +0.119 ns   -0.249 to -0.042 ns
bank inputs, setup                  +3.185 ns or more     +3.585 ns or more
bank inputs, hold at fast           +0.105 ns or more     +0.100 ns or more
scheduler's ``switch_addr`` paths   +0.732 ns             +1.000 ns
global route overflow, final        0                     0
tightest area, (1425.6, 878.4) um   109%                  110%
global route wire length            4,238,863 um          4,225,507 um
=================================== ===================== =====================

Clock tree at 3245888: clk has 7,379 sinks, 2.21 to 2.30 ns of latency and 93 ps of skew by the
tree builder's report, over 184,786 um of wire (release 1.0: 2.09 to 2.19 ns, 177,808 um).

Routed database
---------------

With no overflow and every clk path but tdo met by the global route's estimate, the database went
through decap, detailed routing and fill (``make d16k-route``): 0 router violations and
3,273,198 um of wire (release 1.0 2,827,890 um, the grade 2,866,078 um). It is
build/nandseq_16k/flow/results/ihp-sg13g2/nandseq/base/5_route.odb. The ECO stage, the final
stages and the GDS were not run.

On that database with nominal extraction (scripts/bank_estimate.tcl reads back the extracted
SPEF) the same measure was taken on release 1.0's and the grade's routed databases. For the
grade it gave +0.344 ns on ``switch_addr``, the figure that the grade's ECO session read, where
the sign-off gave +0.078 ns, so the sign-off can be expected about 0.27 ns below these register
figures. The reads agreed with the grade's sign-off views within 0.02 ns.

=============================== ================ ================ ================
Routed, nominal extraction      derivative       release 1.0      grade (8.0 ns)
=============================== ================ ================ ================
bank reads                      +0.525 to +0.583 +1.053 to +1.273 +0.560 to +0.650
bank inputs, setup              +3.338 or more   +3.344 or more   +2.945 or more
worst clk path off the reads    +0.336           +0.653           +0.344
hold at fast, clk               +0.052           +0.076           -
SRAM clock arrival at slow      2.84 to 2.97 ns  2.87 to 2.92 ns  2.90 to 2.96 ns
tdo                             -4.07            -4.08            -4.08
=============================== ================ ================ ================

By that offset the scheduler's ``switch_addr`` paths would sign off with about +0.07 ns, as thin
as the grade's. On all three layouts the global route's estimate put the SRAM clocks 0.8 to
0.9 ns earlier than extraction did.

Placement
---------

.. image:: images/placed_16k.png

The picture (scripts/layout_image.tcl on build/nandseq_16k/3_place.def at 3245888, 800 pixels)
shows the two blocks, the microcode SRAMs in the north-east, and the logic running through the
corridor from the host side in the south-west to the sequencers in the north-east.

Checks
------

``make d16k-check`` passes 72 of 72 on the placement at 3245888, with the derivative's inset
range (20 to 45 um from the pad edges, 70 to 100 um from the side edges, both as set), the
corridor of at least 200 um, no cells between a block and its pads, no bank in the north-east
500 um square and both microcode SRAMs reaching into it. Release 1.0's settings fail on the same
placement, and tests/cases/floorplan_bad_16k.mk, the derivative's settings with the blocks 30 um
from the side edges as well, fails on three lines::

   FAIL  settings: banks 30 um from the side edges, within (70.0, 100.0)
   FAIL  channel 0: block 80.1 um in from the west edge, within (70.0, 100.0) and as set
   FAIL  channel 1: block 80.0 um in from the south edge, within (70.0, 100.0) and as set

The check gives the same output as before on the grade's placement with release 1.0's, the
grade's and both failing settings.

Not run or not passed
---------------------

* The ECO stage, final stages, GDS, sign-off and the project's own checks (clock tree, spares,
  decap, electrical, scan shift, reset outputs) were not run on the derivative.
* The mode 3 DQ capture was not measured. Channel 1's DQ input registers are far from their
  pads, which lengthens the data side of that capture.
* The register figures above come from nominal extraction, not from the sign-off's corner
  extraction. The scheduler's paths are the ones to watch at sign-off.
* One spare group finds no row, and utilization stands at 0.543 against the check's 0.55.
