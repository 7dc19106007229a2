Revision 2: metal-only functional ECO
=====================================

Revision 2 adds STATUS[18] and [19] (channel 0's and channel 1's R/B# after its two-flop
synchronizer), reads ID as 0x4E530002 and IDCODE as 0x24E53001. Release 1.0's masks are taken
as taped out, so the change is made on release 1.0's final routed database with spare cells,
and only metal and via layers change. Release 1.0's RTL, testbench and flow stay as they are:
``make gds`` still builds release 1.0, and the revision lives in the patches eco/rev2_rtl.patch
and eco/rev2_tb.patch, which ``make rev2-src`` applies to a copy under build/rev2/src.

Every figure below comes from the release 1.1 run (runs/signoff_release11.rst) unless it names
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
STATUS[18]                    spare_28_mux2: A0 the old bit 18, A1 channel 0's
                              ``u_rb_sync.q``, S the STATUS decode; its output drives
                              reply_data[18]/D
STATUS[19]                    spare_27_mux2, the same with channel 1's ``u_rb_sync.q``
ID bit 1 (0 to 1)             spare_27_inv inverts the old bit 1, spare_27_nand2 takes it and the
                              complement of the ID decode: old bit 1 OR ID selected
ID bit 0 (1 to 0)             input B1 of ``_45660_`` (sg13g2_a21oi_1), which carried the ID
                              decode into bit 0, moves to the tie-low net spare_27_low0
IDCODE bits 28 and 29         the capture term moves from bit 28 to bit 29 by rewiring four
                              existing pins: dr_shift[28]/D and dr_shift[29]/D swap their nets,
                              the inverter ``_51213_`` takes bit 28's hold and shift terms and the
                              NAND ``_51211_`` bit 29's, so bit 28 keeps hold and shift and bit 29
                              gains the capture of the IDCODE instruction
============================  ===================================================================

The script checks every old connection before it changes anything, so a database with other
names stops the stage.

Spare cells and places (um, lower left)

===================  ==================  ====================================================
Cell                 Place               Use
===================  ==================  ====================================================
spare_27_tie0        (1,201.0, 1,220.9)  its net spare_27_low0 also ties ``_45660_``/B1
spare_27_nand2       (1,204.8, 1,220.9)  ID bit 1
spare_27_inv         (1,210.6, 1,220.9)  ID bit 1
spare_27_mux2        (1,217.3, 1,220.9)  STATUS[19]
spare_28_mux2        (1,217.3, 1,474.2)  STATUS[18]
===================  ==================  ====================================================

Rewired existing cells: ``_45660_`` at (1,368.0, 1,338.1); ``_51211_`` at (1,403.0, 457.4);
``_51213_`` at (1,414.1, 449.8); dr_shift[28] at (1,391.5, 430.9) and dr_shift[29] at
(1,407.4, 434.7); reply_data[1], [18] and [19] at (1,091.5, 1,179.4), (1,080.5, 1,175.6) and
(1,054.6, 1,171.8). The two R/B# synchronizers sit at (1,418.4, 1,633.0) (channel 0) and
(1,617.6, 1,349.5) (channel 1).

Routing
-------

The script disconnects and connects the pins, destroys the wires of the 20 nets whose pins
changed (``_05460_``, ``_19088_``, ``_19089_``, ``_19101_``, ``_19215_``, ``_19221_``,
``_24502_``, ``_24641_``, ``_24642_``, ``_24643_``, the four new nets ``rev2_reply_data_*``, the
tie nets of both groups and both ``u_rb_sync.q``), and routes them again by incremental global
route and detailed route. The router ended with 0 violations, and the script's own count found
no other net whose wires changed. Filler and decap cells stay where they were; no cell is added,
removed, moved or resized. The final stages, the sealed GDS, the top-metal fill by the kit's
script and the project's own fill of Metal1 to Metal5, Activ and GatPoly then run as for
release 1.0.

An attempt to keep Via4 and Metal5 unchanged as well failed: with the detailed router's top
layer at Metal4 it reported 18,972 violations in its first iteration and 11,933 after the
fourth, on the existing Metal5 wiring, and it was stopped; with only the global route limited to
Metal4 the detailed router still put 10 of the nets on Metal5. The revision therefore changes
Metal1 to Metal5 and Via1 to Via4; Metal1 changes only by the Via1 landings on the pins of the
rewired and spare cells.

Frozen check
------------

The revision 2 configuration's frozen table starts from release 1.0's final layout as make
rebuilds it and keeps base_layers, placement, ports, pins, pin_order, outline and clock_tree,
with TopVia1, TopMetal1, TopVia2 and TopMetal2 as unchanged layers. A run of that check alone
with every metal and via layer listed (``--only frozen``, output not kept) gave the changes by
layer: Metal1 13, Via1 13, Metal2 20, Via2 19, Metal3 19, Via3 12, Metal4 12, Via4 10,
Metal5 10, and 0 on the four top layers.

In the release 1.1 run the frozen check passed 11 of 11 items (the seven kept items and the
four top layers), and the goals read cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 20.

Before and after
----------------

Both from the release 1.1 run, which timed release 1.0 and revision 2 on the same machine
(runs/signoff_release11.rst has the full table).

===============================  ====================  ====================
Figure                           release 1.0           revision 2
===============================  ====================  ====================
worst setup, slow                -2.5155 ns (tdo)      -2.5155 ns (tdo)
registers, setup, slow           +0.3815 ns            +0.3815 ns
worst hold, fast                 +0.045817 ns          +0.045814 ns
IR drop at MBIST, VDD            0.403%                0.403%
DRC, main rules with density     0 markers             0 markers
LVS                              24 of 24 items        24 of 24 items
wire length                      2,827,894 um          2,829,858 um
===============================  ====================  ====================

The changed paths have margin: at the slow corner on the router's own extraction in the ECO
stage, setup slack at reply_data[18], [19], [1] and [0] is +4.18, +4.41, +4.03 and +3.99 ns
and hold +1.16, +1.11, +1.18 and +1.36 ns; at IDCODE bits 28 and 29 setup is +20.56 and
+20.37 ns on the 50 ns TCK and hold +0.44 ns at bit 28.

Function: sign-off's equiv proves the ECO's netlist equal to the patched RTL's synthesized
netlist register by register, and rtl proves it equal to the patched RTL, both with scan_en
and test_mode at 0. The patched testbench passes its twelve runs on the patched RTL (bench,
17 of 17 items, 57.38 MB/s) and on the synthesized and ECO netlists (gatesim, 24 of 24).
Mutants on the patched copy: 26 of 30 and 19 of 20; coverage 98.4% of lines and 96.9% of
branches.

Extra DRC rules
---------------

The kit's extra rules ran once on revision 2's GDS, with the main rules and density, from
``signoff/nandseq_rev2_extra.toml`` (the revision 2 configuration with ``extra_rules = true``)
and its own folder: ``signoff run signoff/nandseq_rev2_extra.toml --only drc --out
build/so/rev2_extra -j 2`` on the GDS that a working tree built with the ECO script and patches
of commit 356caae. Its final DEF equals the release run's byte for byte; the two GDS files have
the same size and differ in 2,800 bytes from byte 16 on, where the library header's date
stands; whether every differing byte is a date was not checked. The maximal rule set took 6,307 s on one core::

   PASS  drc          3 of 3 items passed, 6633 s
        note: not counted: 1212 markers inside black boxes, where a bond pad meets its I/O cell
        (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   extra.log: Number of DRC errors for maximum rule set: 0 (292 rules)

No marker lies on the layers the ECO may change, and none on a base layer, so nothing is left
for the next all-layer revision from these rules. The kit's I/O cells, bond pads and SRAMs are
black boxes to the check, as in every other DRC run.

Failed or not checked
---------------------

- The spare-cell check fails on revision 2: 265.8 um from clkbuf_leaf_6__00487_ at (1,217,
  1,348) um to the nearest complete unused group, against 250 um, since the two groups taken
  are neighbours on the 250 um grid; unused spares are 2.11% of cell area. Listed as
  ``spare_cells_rev2``; a metal-only revision cannot add groups.
- The carried-over misses: ``tdo`` (-2.516 ns at slow), the inout ports' electrical row
  (``tool:``), and ``dq_pad_load`` on revision 2's database (11.62 pF against the tables'
  10 pF). The ECO touches none of these paths or nets.
- A synchronizer slower than the stated 3-cycle bound by up to about 8 cycles would pass the
  patched testbench: it sees the REG_READ only at the pins, and the receive path adds several
  cycles before the sampling edge (runs/rev2_bench.rst).
- The four-state simulator's make target (``bench4``) does not run the patched copy, whose
  include path it does not take; the patched bench ran there by a direct command during its
  writing (runs/rev2_bench.rst), and sign-off runs it in Verilator.
- The MBIST defect runs and the queue-depth runs were not repeated on revision 2; neither
  logic changed.
- No spare flop was taken, and the scan chains of revision 2 pass the own scan-shift check.
- The project's own equivalence flow (``make equiv``) was not run on revision 2; sign-off's
  equiv and rtl checks stand for it.
