16 KB derivative: closure and sign-off
======================================

The derivative was built from its sources to GDS with ``make d16k-gds CPUS=0-7 THREADS=8`` in the
working tree and signed off there by parts, each with ``signoff run signoff/nandseq_16k.toml
--only ...`` and a folder of its own: the layout checks in ``build/so/d16k_layout``, the
function checks, power and IR at the MBIST load in ``build/so/d16k_function``, power and IR at
the workload in ``build/so/d16k_workload``, and DRC with the kit's extra rules and LVS on the
final GDS in ``build/so/d16k_drc``. The layout is that of commit 154627a, and the GDS that of
commit 1645ddd, which changed the fill alone. No clean-checkout ``make signoff`` has run on the
derivative. The floorplan and placement are in the derivative's floorplan record, the testbench
in its testbench record.

Closure
-------

The first layout of the real netlist met every register path at the sign-off (+0.099 ns at the
slow corner, tdo aside), but the own spare check failed. Four causes were found and fixed in
turn, each in the derivative's own files, so release 1.0's, revision 2's and the grade's builds
read none of them.

Spares. Release 1.0's groups (one scan flop, five gates, two ties) came to 1.53% of the cell
area, against 2%. The blocks and their halos leave the 250 um grid fewer points: 89 groups where
release 1.0 has 112. A 210 um grid gave fewer groups still (81, 1.39%), because points that fall
on a block move to the same block edge and merge. Each group now carries a second scan flop
with its own tie cell, in the row above or below the group, since in the 40 um gaps between
banks a single row of both flops did not fit (8 groups found no row). The spare area is 2.28%
and the largest distance 163.8 um.

ECO legalization. With the new spares the ECO stage read -0.006 ns and resized two cells, and
detailed placement then stopped with DPL-0038, 16,431 sites short. Decap cells that lie in the
pad bands and capture strips are no members of those regions, so the legalizer counted them
against the rows outside the regions. The derivative's ECO (flow/eco_16k.tcl) fixes every decap
cell once the database is read, and then runs release 1.0's ECO. Two cells were resized, 8 nets
routed again, and the ECO's timer read +0.06 ns after the repair.

Routed timer. The ECO stage reads the router's extraction with the rules' capacitance scaled by
1.10 (the flow timer record). On the grade the ECO read +0.344 ns where the sign-off read
+0.078 ns. On the derivative it read +0.060 ns after the repair where the sign-off reads +0.079
ns at the same endpoints' class (lun_head to switch_addr), 19 ps apart.

Fill. The first DRC run with the extra rules failed two density rules on the derivative's GDS:
GatPoly at 13.66% of the chip (GFil.g, at least 15%) and Metal5 at 23.6% in the 800 um window at
(1600, 400) um (M5Fil.h, at least 25%), both of them over channel 1's bank block. A 1024x32 bank
holds GatPoly on 20% of its area and no Metal5, and the blocks cover 1.12 mm2 where the 512x32
banks covered 0.64 mm2. The derivative's fill (``--poly-rows --metal5-over-macros`` of
scripts/fill_chip.py) sets a row of GatPoly bars between rows of Activ pieces of 4.5 x 3.4 um,
and fills Metal5 over the SRAMs. Measured on the GDS before the sign-off's run, with the deck's
layers and chip area: GatPoly 15.33%, Activ 35.71% (at least 35%), Metal5 55.3% globally and
34.4% in the emptiest window. An attempt with Activ squares of 3.4 um left Activ at 34.79%.

Sign-off
--------

============================== =============================================================
Check                          Result on the derivative
============================== =============================================================
size                           37,514 cells, 35,335 without buffers and ties (limit 93,000)
structure, placement, macros   pass
crossings, equivalence, rtl    13 of 13, 6 of 6, 6 of 6
grid, routing, antenna         pass; 0 router violations, 3,282,827 um of wire
corners, parasitics, clocks    pass; clock slew 64.9 ps, port skew 0.083 ns at clk
sdc, constrained, exceptions   pass
slack                          70 of 78: tdo alone misses, -2.487 ns slow, -0.244 ns typical
electrical                     25 of 37: the 33 inout ports at 10.42 pF, the listed tool: row
lock, design, bench            pass; bench 17 of 17
coverage, mutants              98.41% lines, 96.91% branches; 27 of 30 and 20 of 20
gatesim                        24 of 24 on the synthesized and final netlists
power, ir (MBIST)              90.87 mW; VDD 0.535%, VSS 0.417% (limit 1.6%)
power, ir (workload)           88.07 mW; VDD 0.274%, VSS 0.237%
drc, lvs                       see the DRC section
============================== =============================================================

Timing at every mode and corner, register paths and ports (slack in ns, from
``build/so/d16k_layout/timing``):

=========== ================ ============ ============ ============ ============
Corner      Check            clk          host_rx_clk  host_tx_clk  tck
=========== ================ ============ ============ ============ ============
slow        setup            +0.079       +3.619       +0.354       -2.487 (tdo)
typical     setup            +3.434       +4.223       +2.178       -0.244 (tdo)
fast        setup            +5.282       +4.577       +3.151       +0.888
slow        hold             +0.196       +0.300       +1.538       +0.321
typical     hold             +0.108       +0.157       +0.760       +0.174
fast        hold             +0.046       +0.084       +0.397       +0.101
=========== ================ ============ ============ ============ ============

The figures are those of the functional mode; mbist equals it, and shift and bscan differ only on
their own clocks, with more slack. The worst register path is channel 0's
``u_queue.lun_head[1][0]`` to ``u_sched.switch_addr[2]`` at the slow corner, the path family
that binds release 1.0 and the grade too. The worst hold is the microcode SRAM's address from
``u_decoder.word_addr[4]`` at the fast corner.

Own checks
----------

=================================== =================================================== ==========
Check                               Result                                              Limit
=================================== =================================================== ==========
clock tree (make d16k-checks)       insertion 2.194 ns, skew 0.341 ns                   3.5, 0.6
spares                              2.28%, 163.8 um                                     2%, 250 um
decap                               60.0% of the free rows                              50%
scan shift                          8 chains, 7,553 flops, longest 1,051                every chain
reset outputs                       12,705 control samples known                        all known
electrical, DQ pad load             16 DQ pad pins at 11.62 pF, as the other databases  10 pF
floorplan (make d16k-check)         72 of 72, the failing case fails                    -
hand-off (make d16k-check-handoff)  26 checks, pad order equal to release 1.0's         -
bank timing, slow (make d16k-banks) reads +0.454 to +0.601 ns on the 1024x32 banks,     0
                                    +2.58 ns on the microcode SRAMs; inputs +1.750 ns
                                    or more
bank timing, fast                   input hold +0.047 ns or more on the banks,          0
                                    +0.046 ns on the microcode SRAMs
DQ capture, mode 3                  hold +0.153 ns, setup +2.709 ns; setup -0.162 ns    0
                                    with the constraints' driver
DQ capture, mode 0, reset value     hold +2.543 ns, setup +0.099 ns; setup -2.772 ns    0
                                    with the constraints' driver
DQ capture, mode 0, 0x00076766      hold +2.543 ns, setup +8.794 ns                     0
status-poll loop (make d16k-poll)   every loop at most 6 cycles                         6
=================================== =================================================== ==========

The bank reads keep +0.454 ns at the slow corner, above the 0.41 ns that the specification's
budget gives for wire and skew, since the banks take their clock one tree stage early. The
fast-corner input hold is the smallest margin: +0.046 ns at channel 1's microcode SRAM and
+0.047 ns at bank 2 of channel 1. (This record gave +0.059 ns, bank 0 of channel 0, until
release 1.4; that was the first line of the report, not its least, and the database is the
same.) The MBIST load
stays the heavier one for IR, as planned (0.535% against 0.274%). The DQ capture of the
derivative equals revision 2's within 0.06 ns in every term, so the host's mode 0 word of the
interface specification applies to it too.

DRC
---

The first run (``build/so/d16k_layout``, on the GDS with release 1.0's fill) failed two density
rules, GFil.g and M5Fil.h, as the Closure section gives. The run on the GDS of commit 1645ddd,
``taskset -c 0-7 signoff run signoff/nandseq_16k.toml --only drc,lvs --out build/so/d16k_drc``,
passed with the kit's extra rules, in 2,425 s::

   PASS  lvs          24 of 24 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 2425 s
        note: not counted: 1212 markers inside black boxes, where a bond pad meets its I/O cell
   density.log: Activ 35.71%, GatPoly 15.33%, Metal5 55.32% (Min 35.00%, 15.00%, 35.00%)
   extra1.log ... extra5.log: Number of DRC errors for maximum rule set: 0

========================= ========================= =========================
Density (kit deck)        release 1.0's fill        derivative's fill
========================= ========================= =========================
GatPoly, global           13.66% (fails, 15%)       15.33%
Activ, global             36.15%                    35.71%
Metal5, global            48.53%                    55.32%
Metal5, emptiest window   23.6% (fails, 25%)        34.4% (own measure)
========================= ========================= =========================

Clean-checkout run
------------------

``make signoff-d16k SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8`` ran on a clean checkout of commit
9968413 with build/ empty. It built the derivative from its sources to the sealed, filled GDS
and ran the whole sign-off in one run::

   PASS  drc          3 of 3 items passed, 2942 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  slack        70 of 78 items passed, 199 s
   OPEN  electrical   25 of 37 items passed, 192 s
   SIGNOFF OPEN nandseq_16k (not signed off): 27 passed; open: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

The open items are the listed tdo and electrical ``tool:`` rows. The 24 figures it wrote to
runs/signoff.csv equal those of the runs by parts (setup -2.48723 ns at tdo, hold +0.045735 ns,
853,864 um2 of cells, 90.87 mW), and ``scripts/gds_compare.py`` read its GDS as equal to the
working tree's apart from the dates of 346 records. ``goals`` passed here with the bench's
57.38 MB/s.

The same target then ran power and IR at the workload (88.07 mW, VDD 0.274%) and every own check
of the derivative, in 4,564 s in all. Each gave the working tree's figures. Two failed, both
listed: ``check-electrical`` on the DQ pad load (``dq_pad_load``) and ``make d16k-bsdl-netlist``
(``d16k_bsdl_netlist``, since mended in the testbench, see below). The rest passed: clock tree, spares, decap, scan shift and reset
outputs, the floorplan check and its case, sixteen four-state runs, the MBIST defect runs on
both netlists and the 9-bit counter case, the BSDL against the RTL with its cases, the poll loop
bound in eleven runs, the hand-off views and their check, each SRAM's timing with its case, and
the DQ capture in both modes.

TDO edge check on the final netlist
-----------------------------------

In the clean run on 9968413, the bscan run on the final netlist in the four-state simulator
failed once, with ``ERROR 422725.5 ns jtag: tdo changed at the rising edge of TCK``. A monitor on
the boundary register and the DQ pads (the same run with a second top) found the cause:

* At 419,025 ns, in the step whose walking one sits on the test_mode cell, boundary cell 74
  (ch1_dq[7], input) captured an unknown level. With test_mode high, the final netlist's
  test-mode multiplexer puts a scan chain's output on ch1_dq[7] (the flop
  ``u_core.u_ch1.u_buf.read_length[9][7]``, which has no reset and is unknown from the
  four-state start) and holds the pad's enable on. The testbench leaves DQ[7:4] unjudged in that
  step, as the boundary-scan record says.
* The unknown bit then went round the register and left through TDO at 422,700 ns. The edge
  check kept the level before the rising edge in a two-state variable, so the unknown level read
  as 0 before the edge and as unknown after it, and counted as a change.
* The synthesized netlist has no scan multiplexers yet, so DQ[7:4] carry the core's DQ outputs
  there, which are known, and the same run passes.

The design is not at fault: TDO did not change at the edge. The derivative's testbench patch now
keeps the level before the edge in four states. An unknown level on both sides is no change, and
a change from a known to an unknown level, or back, counts. That is stricter than before, when a
change from unknown to 0 passed. The locked testbench of the other configurations is unchanged,
and no other configuration runs bscan on a final netlist in four states. The sign-off's gate
simulation, which starts from 0, 1 or random states, passed bscan before and after.

After the change (working tree, CPU 14)::

   reset_tap            11.0 s  BENCH PASS, exit 0
   bscan                 3.0 s  BENCH PASS, exit 0

``make d16k-tdo-case`` builds a copy of the derivative whose TAP launches TDO on the rising edge
(``tests/cases/d16k_tdo_rise.patch``) and runs bscan on its RTL in four states, which must fail
on this check::

     ERROR 1675.5 ns jtag: tdo changed at the rising edge of TCK
   PASS case d16k_tdo_rise: seen to fail

``make d16k-bsdl-netlist`` runs the case first. After the change, ``make d16k-bench4`` passed
all sixteen runs in four states with no assertion failure, and ``make ci-d16k`` passed lock,
design and bench (17 of 17, 57.38 MB/s).

Released layouts
----------------

The derivative's changes to shared files leave the other builds alone: the Makefile takes the ECO
script and the fill's options from variables whose defaults are release 1.0's, and
scripts/fill_chip.py fills as before without its new options. After those changes, ``make gds
rev2-gds g125-gds`` in the working tree (commit 9968413) ran the fill again on the three released
layouts, and ``scripts/gds_compare.py`` read each GDS as equal to the one built before, record by
record apart from the dates of 350 records.

Not run or not passed
---------------------

* tdo and the electrical ``tool:`` item stay open as listed (``signoff/pending``), and
  ``dq_pad_load`` with them.
* The clean run above covers the derivative alone. Release 1.4's ``make signoff`` on a clean
  checkout of 00ebca1 then signed off all four configurations in one run, with the derivative's
  figures equal to those above (runs/signoff_release14.rst).
* In the runs by parts ``goals`` ran with the layout checks, where no bench ran, and ended in an
  error for want of ``bench_flash_mbps``; the clean run judged it and passed.
* ``make d16k-bsdl-netlist`` failed in the clean run above on commit 9968413 and passes since
  the testbench's TDO edge check was mended; the section below gives the cause.
* Own checks that passed on the derivative besides the table: ``make d16k-bsdl`` (BSDL against
  its RTL and the parser, two failing cases), ``make d16k-defects`` (MBIST defect runs with the
  alias across address bit 9 and the stuck cell above row 511, synthesized and final netlists,
  322 s), ``make d16k-defect-case`` (the 9-bit counter fails them), ``make d16k-bench-cases``
  (five-bit mark, three open requests and row bit 9 low fail; the boundary copy passes),
  ``make d16k-bench4`` (sixteen runs in four states, no assertion failure).
