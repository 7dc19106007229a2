Revision 2: metal-only functional ECO
=====================================

Revision 2 adds STATUS[18] and [19] (channel 0's and channel 1's R/B# after its two-flop
synchronizer), reads ID as 0x4E530002 and IDCODE as 0x24E53001. Release 1.0's masks are taken
as taped out, so the change is made on release 1.0's final routed database with spare cells,
and only metal and via layers change. Release 1.0's RTL, testbench and flow stay as they are:
``make gds`` still builds release 1.0, and the revision lives in the patches eco/rev2_rtl.patch
and eco/rev2_tb.patch, which ``make rev2-src`` applies to a copy under build/rev2/src.

Every figure below comes from the release 1.2 run (runs/signoff_release12.rst) unless it names
another run.

The change in the netlist
-------------------------

The register read path loads ``u_core.u_encoder.reply_data`` from the read mux while
``reg_read`` is high. In release 1.0's netlist the decode of address 0x01 (STATUS) is net
``_05460_``, that of 0x00 (ID) is ``_19089_`` and its complement ``_19088_``; the read mux
outputs of bits 18, 19 and 1 are ``_19215_``, ``_19221_`` and ``_19101_``, each 0 whenever its
STATUS or ID term is selected in release 1.0. These nets were found by tracing each bit's fan-in
and evaluating the decode nets over all 256 addresses.

============================  ===================================================================
Bit                           Edit (flow/eco_rev2.tcl)
============================  ===================================================================
STATUS[18]                    group A's mux2: A0 the old bit 18, A1 channel 0's
                              ``u_rb_sync.q``, S the STATUS decode; its output drives
                              reply_data[18]/D
STATUS[19]                    group B's mux2, the same with channel 1's ``u_rb_sync.q``
ID bit 1 (0 to 1)             group B's inv inverts the old bit 1, its nand2 takes it and the
                              complement of the ID decode: old bit 1 OR ID selected
ID bit 0 (1 to 0)             input B1 of ``_45660_`` (sg13g2_a21oi_1), which carried the ID
                              decode into bit 0, moves to group B's tie-low net ``low0``
IDCODE bits 28 and 29         the capture term moves from bit 28 to bit 29 by rewiring four
                              existing pins: dr_shift[28]/D and dr_shift[29]/D swap their nets,
                              the inverter ``_51213_`` takes bit 28's hold and shift terms and the
                              NAND ``_51211_`` bit 29's, so bit 28 keeps hold and shift and bit 29
                              gains the capture of the IDCODE instruction
============================  ===================================================================

The script checks every old connection before it changes anything, so a database with other
names stops the stage.

Choice of spare groups
~~~~~~~~~~~~~~~~~~~~~~

The ECO takes two spare groups: group A gives the mux2 of STATUS[18], and group B the mux2 of
STATUS[19], the inv and nand2 of ID bit 1 and the tie-low of ID bit 0. The stage chooses them
on the start database (flow/eco_spare_choice.tcl), counting groups, used cells and distance as
the spare check does: spares within 25 um of each other form a group, only complete groups count,
a candidate must hold the cells tied as the flow ties them, and the cells taken count as cells
of the design. For every ordered pair of candidates it finds the largest distance from a
standard cell to the nearest complete unused group. Among the pairs within 250 um it takes the
one whose groups lie nearest the edited registers (reply_data[18] for A, reply_data[19], [1] and
``_45660_`` for B). With no pair within 250 um it takes the pair with the smallest largest
distance, prints that distance and goes on, so that revision 2 is still built, signed off and
handed off with a pending miss. ``REV2_SPARE_CANDIDATES`` limits the candidates::

   [INFO FLW-0977] rev2: 112 candidate groups, 12432 pairs; spare_18 (bit 18) and spare_27
     (bits 19, 1, 0) leave a largest distance of 234.8 um (limit 250) and lie 669.5 um from
     the edited cells

Release 1.1's ECO had taken spare_27 and spare_28 by name. They lie one above the other on the
250 um grid at x = 1,202 um, so a cell between them was left 265.8 um from the nearest unused
group. ``make case-rev2-spares`` runs the stage with the candidates limited to those two
groups. The stage must go on, print the miss, and leave a database that the spare check fails
by the same figure::

   [WARNING FLW-0978] rev2: no pair of spare groups keeps every cell within 250 um; the best
     leaves 265.8 um, and the spare check will fail
   FAIL spare cells: largest distance 265.8 um (limit 250), unused spare area 2.11% (at least
     2.0%), 5 used spares in 2 groups, 0 incomplete groups, .../rev2_spare_case/6_1_fill.odb
   PASS case rev2 spares: the stage printed the miss and the spare check failed at 265.8 um

Spare cells and places (um, lower left)

===================  ==================  ====================================================
Cell                 Place               Use
===================  ==================  ====================================================
spare_18_mux2        (967.7, 971.5)      STATUS[18]
spare_27_tie0        (1,201.0, 1,220.9)  its net spare_27_low0 also ties ``_45660_``/B1
spare_27_nand2       (1,204.8, 1,220.9)  ID bit 1
spare_27_inv         (1,210.6, 1,220.9)  ID bit 1
spare_27_mux2        (1,217.3, 1,220.9)  STATUS[19]
===================  ==================  ====================================================

Rewired existing cells: ``_45660_`` at (1,368.0, 1,338.1); ``_51211_`` at (1,403.0, 457.4);
``_51213_`` at (1,414.1, 449.8); dr_shift[28] at (1,391.5, 430.9) and dr_shift[29] at
(1,407.4, 434.7); reply_data[1], [18] and [19] at (1,091.5, 1,179.4), (1,080.5, 1,175.6) and
(1,054.6, 1,171.8). The two R/B# synchronizers sit at (1,418.4, 1,633.0) (channel 0) and
(1,617.6, 1,349.5) (channel 1).

Routing
-------

The script disconnects and connects the pins and then routes the 20 nets whose pins changed
(``_05460_``, ``_19088_``, ``_19089_``, ``_19101_``, ``_19215_``, ``_19221_``, ``_24502_``,
``_24641_``, ``_24642_``, ``_24643_``, the four new nets ``rev2_reply_data_*``, the tie nets of
spare_18 and spare_27 and both ``u_rb_sync.q``) again on Metal2 to Metal5, by an incremental
global route and a detailed route in the ECO session. Filler and decap cells stay where they
were, and no cell is added, removed, moved or resized. The final stages, the sealed GDS, the
top-metal fill by the kit's script and the project's own fill of Metal1 to Metal5, Activ and
GatPoly then run as for release 1.0. Metal1 to Metal5 and Via1 to Via4 change.

Holding Metal5 and Via4
-----------------------

Each changed mask adds to the cost of a metal revision, so three attempts were made to keep
Metal5 and Via4 as well:

=======  =================================================  ==========================================
Attempt  Method                                             Result
=======  =================================================  ==========================================
1        detailed route with top layer Metal4 on the        18,972 violations in the first iteration,
         routed database                                    11,933 after the fourth, on the existing
                                                            Metal5 wiring; stopped
2        only the global route limited to Metal4            10 of the nets still on Metal5
3        scratch session from DEF, other nets special,      Via4 and Metal5 unchanged, routing, DRC
         old Metal5 wire kept as stubs                      and LVS clean, but two weak drivers over
                                                            the slow corner's slew limit
=======  =================================================  ==========================================

The first two ran in the ECO session on the routed database. The first failed because the
router routes every net with wire above its top layer anew, and the second because the detailed
router does not keep to the guides of the global route.

The third (``REV2_HELD_MASKS=1``, flow/eco_route_held.tcl) routes the touched nets in a second,
scratch session of the router, read from a DEF of the patched database. There every other net is
special and its wires are special wires, which the router treats as fixed metal, and the touched
nets get a global and a detailed route on Metal2 to Metal4. Their new wires are written back into
the patched database. Three of the touched nets had Metal5 in release 1.0: ``_19101_``,
``_19215_`` and ``_19221_``, the read mux outputs that fed reply_data[1], [18] and [19]. Each
keeps the part of its old wire from its driver to its Metal5 wire, with the Metal4 segment on
which the far Via4 lands. These stubs end open next to the flip-flops. Routing on from the open
ends of the stubs was tried as well, and broke the antenna rule on each of the three nets, since
the new sinks then reach their driver's diffusion only through Metal5.

The stubs stay on weak drivers. In the first release 1.2 run, on commit 21fb59b with the third
method as the default, the sign-off's electrical check failed at the slow corner in every mode::

   spare_18_mux2/A0    2.507400    2.701034   -0.193634 (VIOLATED)
   _45785_/Y           2.507400    2.700386   -0.192986 (VIOLATED)
   spare_27_inv/A      2.507400    2.694631   -0.187230 (VIOLATED)
   _45671_/Y           2.507400    2.694577   -0.187177 (VIOLATED)
   SIGNOFF FAIL nandseq_rev2 (not signed off): 28 passed; failed: electrical; open: slack

``_45785_`` (sg13g2_nand3_1) drives ``_19215_`` and ``_45671_`` (sg13g2_nand4_1) drives
``_19101_``. Each now carries its Metal5 stub and a new route to a spare cell, and a metal-only
change can neither size up these drivers nor take the stub off the net without changing Metal5.
The rest of that run passed as the second run below, with frozen at 13 of 13 items (Via4 and
Metal5 held), DRC 0 markers and LVS 24 of 24. The own electrical check read no slew violation
on that database, since it times the router's extraction without the sign-off's factor of 1.12
on capacitance at the slow corner. The default therefore stays the route on every layer, and the
nine masks change.

Third attempt in a working tree
-------------------------------

The figures of this section come from the third attempt in a working tree, before the spare
groups were chosen by rule (spare_27 and spare_28 taken).

The held-mask layout was built in one working tree at commit ad28ece with ``make rev2-eco`` and
``make rev2-gds`` (4 threads on 4 cores), and judged by ``signoff run signoff/nandseq_rev2.toml
--only frozen,lvs --out build/so/masks_frozen -j 4`` and ``--only routing,antenna,drc --out
build/so/masks_layout -j 4``. Make rebuilt release 1.0 from synthesis on in that tree, and
its final DEF, the frozen check's start, equals that of an earlier build byte for byte. The ECO
stage took 22 s with its final
report, the scratch session 7.6 s of it (detailed route 5.7 s), the GDS with fill 12 minutes,
frozen 170 s and LVS 1,961 s.

The scratch session held 41,744 nets with 729,171 shapes and routed 20. The detailed router
reported 1 violation (a Metal2 short) in iterations 0 to 2 and 0 in iteration 3; its antenna
step found 1 violation and cured it with one jumper, and the route ended with 0 violations and
an empty report. The new wire is 3,820 um: 43 um on Metal2, 2,158 on Metal3, 1,618 on Metal4,
none above. The ECO session's antenna check found 0 net and 0 pin violations, and its count of
other nets with changed wires (FLW-0987) read 0::

   [INFO FLW-0994] rev2: _19101_ keeps 12 of 17 wire pieces, 3 above Metal4
   [INFO FLW-0994] rev2: _19215_ keeps 16 of 21 wire pieces, 9 above Metal4
   [INFO FLW-0994] rev2: _19221_ keeps 12 of 17 wire pieces, 5 above Metal4
   held routing: 41744 nets held, 20 routed, pieces by layer and via: Metal2 88 Metal3 130
   Metal4 66 Via1_XY 40 Via1_YY 37 Via2_YX 76 Via3_XX 2 Via3_XY 62
   [INFO FLW-0987] rev2: 0 other nets with changed wires

The frozen check passed 13 of 13 items, with 0 changes on Via4 and Metal5, and the goals read
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 20. LVS passed
24 of 24 items (210,891 instances, 42,508 nets, 76 ports, 0 opens, 0 shorts). A run of the frozen
check alone with every metal and via layer listed, from a configuration copy that was not kept,
gave the changes by layer:

==========  ============================  ==========================
Layer       release 1.1 run (up to        held masks run
            Metal5)
==========  ============================  ==========================
Metal1      13                            18
Via1        13                            18
Metal2      20                            20
Via2        19                            19
Metal3      19                            19
Via3        12                            15
Metal4      12                            15
Via4        10                            0
Metal5      10                            0
top four    0                             0
==========  ============================  ==========================

The stubs and the longer routes below Metal5 cost wire and some of the changed paths' margin, at
the slow corner on the router's own extraction in the ECO stage:

===================================  ====================  ====================
Figure                               release 1.1 run       held masks run
===================================  ====================  ====================
setup, reply_data[18], [19]          +4.18, +4.41 ns       +3.20, +3.35 ns
setup, reply_data[1], [0]            +4.03, +3.99 ns       +2.76, +3.98 ns
hold, reply_data[18], [19]           +1.16, +1.11 ns       +1.22, +1.22 ns
hold, reply_data[1], [0]             +1.18, +1.36 ns       +1.38, +1.37 ns
setup, IDCODE bits 28 and 29         +20.56, +20.37 ns     +20.55, +20.38 ns
hold, IDCODE bits 28 and 29          +0.44, +0.58 ns       +0.43, +0.57 ns
wire of the 20 nets                  3,895 um              5,053 um
wire length, all signal nets         2,829,858 um          2,831,016 um
===================================  ====================  ====================

The wire lengths are the sums of the segments in each final DEF. ``_19101_``, ``_19215_`` and
``_19221_`` are 747, 653 and 626 um long, against 447, 378 and 411 um in release 1.0.

The second run passed all three checks. Routing passed 5 of 5 items in 1,475 s: 0 of 41,836
signal nets open, 0 shorts, 0 rule violations. Antenna found 0 nets over a rule (59 s). DRC
with the main rules and density passed 3 of 3 items in 2,082 s, with 0 markers of 591 rules
outside the kit's black boxes, where the 1,212 markers at the bond pads are not counted, as in
every run::

   PASS  routing      5 of 5 items passed, 1475 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  drc          3 of 3 items passed, 2082 s
   figures: ... router_violations=0 drc_violations=0

Frozen check and timing
-----------------------

The revision 2 configuration's frozen table starts from release 1.0's final layout as make
rebuilds it and keeps base_layers, placement, ports, pins, pin_order, outline and clock_tree,
with TopVia1, TopMetal1, TopVia2 and TopMetal2 as unchanged layers. In the release 1.2 run it
passed 11 of 11 items, and the goals read cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 20. The ECO stage's own count of other nets with changed wires
(FLW-0987) read 0, and the router ended with 0 violations.

Setup and hold at the rewired registers at every corner are in the release 1.2 record. The
worst are +3.349 ns of setup at reply_data[18] (slow), whose spare mux now lies about 300 um
from it, and +0.133 ns of hold at dr_shift[28] (fast), an IDCODE bit that shifts from its
neighbour as in release 1.0.

Before and after
----------------

Both from the release 1.2 run, which timed release 1.0 and revision 2 on the same machine
(runs/signoff_release12.rst).

===============================  ====================  ====================
Figure                           release 1.0           revision 2
===============================  ====================  ====================
worst setup, slow                -2.5155 ns (tdo)      -2.5155 ns (tdo)
registers, setup, slow           +0.3815 ns            +0.3815 ns
worst hold, fast                 +0.045817 ns          +0.045813 ns
IR drop at MBIST, VDD            0.403%                0.403%
DRC, main rules with density     0 markers             0 markers
LVS                              24 of 24 items        24 of 24 items
wire length                      2,827,894 um          2,831,257 um
===============================  ====================  ====================

Function: sign-off's equiv proves the ECO's netlist equal to the patched RTL's synthesized
netlist register by register, and rtl proves it equal to the patched RTL, both with scan_en
and test_mode at 0. The patched testbench passes its twelve runs on the patched RTL (bench,
17 of 17 items, 57.38 MB/s) and on the synthesized and ECO netlists (gatesim, 24 of 24). The
mutants and coverage steps passed on the patched copy. The MBIST defect runs pass on revision
2's synthesized and final netlists (release 1.2 record, MBIST record).

Extra DRC rules
---------------

The kit's extra rules ran once on revision 2's GDS of commit 76b989e, with the main rules and
density, from ``signoff/nandseq_rev2_extra.toml`` (the revision 2 configuration with
``extra_rules = true``) and its own folder: ``taskset -c 8-11 signoff run
signoff/nandseq_rev2_extra.toml --only drc --out build/so/rel12_extra2``, on the GDS that a
working tree built at that commit while the release 1.2 run went on. That tree's final DEF
equals the release run's byte for byte, and ``scripts/gds_compare.py`` read the two GDS files as
equal record by record apart from the dates of 350 library and structure records. The maximal
rule set, in six parts, took 2,551 s::

   PASS  drc          3 of 3 items passed, 2551 s
        note: not counted: 1212 markers inside black boxes, where a bond pad meets its I/O cell
        (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   extra0.log ... extra5.log: Number of DRC errors for maximum rule set: 0 (292 rules, 0 errors)

The third attempt's GDS (Via4 and Metal5 held) also passed the extra rules with 0 errors of 292
in a run of its own (``build/so/rel12_extra``), which is no longer the design. The kit's I/O
cells, bond pads and SRAMs are black boxes to the check, as in every other DRC run.

Failed or not checked
---------------------

- Nine masks change (Metal1 to Metal5, Via1 to Via4). The third attempt kept Via4 and Metal5
  but failed the slew limit at two weak drivers, as described above.
- The carried-over misses: ``tdo`` (-2.515 ns at slow), the inout ports' electrical row
  (``tool:``), and ``dq_pad_load`` on revision 2's database (11.62 pF against the tables'
  10 pF). The ECO touches none of these paths or nets.
- The R/B# check of the patched bench still cannot see a synchronizer one cycle over the bound
  in reads that sample at the ninth edge after the last header byte (runs/rev2_bench.rst).
- The queue-depth runs were not repeated on revision 2. The project's own equivalence flow
  (``make equiv``) was not run on revision 2; sign-off's equiv and rtl checks stand for it.
- No spare flop was taken, and the scan chains of revision 2 pass the own scan-shift check.
- The own electrical check read no slew violation on the third attempt's database, where the
  sign-off found four pins over, since it does not scale capacitance at the slow corner.
