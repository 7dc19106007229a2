Release 1.2 sign-off run
========================

One ``make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8`` ran on a clean checkout of commit
76b989e with build/ empty, and took 76 minutes. It built release 1.0's sealed, filled GDS, the
revision 2 sources (eco/ patches on a copy), their synthesis, the ECO on release 1.0's final
database and revision 2's GDS. It then ran the sign-off command on ``signoff/nandseq.toml`` (26
minutes) and on ``signoff/nandseq_rev2.toml`` (35 minutes), and the project's own checks on both
final databases. After those came revision 2's MBIST defect runs, the R/B# step cases, the spare
hole case, revision 2's spare case, the BSDL check of both revisions, revision 2's hand-off views
with their check, and the timing of the rewired registers at each corner. ``runs/signoff.csv``
holds the figures that this run's ``--record`` wrote. The make target exits non-zero, since the
own electrical check fails on both databases as listed below. The commits after 76b989e change
only documents, run records and the picture.

An earlier run of the same target on commit 21fb59b, whose ECO held Metal5 and Via4, ended
SIGNOFF FAIL for revision 2 on the electrical check. Its cause and the return to routing on
every layer are in the ECO record.

Verdicts::

   SIGNOFF OPEN nandseq (not signed off): 27 passed; open: slack, electrical; not applicable:
     frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_rev2 (not signed off): 28 passed; open: slack, electrical; not
     applicable: rebuilt, levels, faults, record

Lines from revision 2's report::

   PASS  equiv        6 of 6 items passed, 184 s
   OPEN  electrical   25 of 37 items passed, 261 s
   OPEN  slack        70 of 78 items passed, 267 s
   PASS  bench        17 of 17 items passed, 295 s
   PASS  frozen       11 of 11 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  rtl          6 of 6 items passed, 704 s
   PASS  routing      5 of 5 items passed, 992 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1527 s
   PASS  lvs          24 of 24 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2078 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 20, with no bound

The open items of both configurations are the rows of ``signoff/pending``: ``tdo`` misses by
2.515 ns at slow and 0.264 ns at typical in every mode, and the inout ports' electrical row
(``tool:``, 10.42 pF, 33 pins). The ``tool:`` row was tried again in this run with signoff 1.6d
and read the same. Release 1.0's figures equal those of its own release run and of the release
1.1 run.

Own checks
----------

::

   release 1.0 (eco/6_final.odb)
   PASS scan shift: 8 chains, 6980 flops, each output after exactly its length (longest 970)
   PASS reset outputs: 12705 control output samples known
   PASS clock tree: insertion 1.904 ns (limit 3.50), skew 0.138 ns (limit 0.60)
   PASS spare cells: largest distance 166.3 um (limit 250), unused spare area 2.12% (at least 2.0%)
   PASS decap: decap 60.0% of the free row space (at least 50%)
   FAIL electrical: 0 slew, capacitance and fanout violations (fanout limit 8), 16 inout pad
        pins outside their tables, tightest u_pad_ch0_dq_0/pad (sg13g2_IOPadInOut16mA) 11.620 pF of 10
   revision 2 (rev2/6_final.odb)
   PASS scan shift: 8 chains, 6980 flops, each output after exactly its length (longest 970)
   PASS reset outputs: 12705 control output samples known
   PASS clock tree: insertion 1.904 ns (limit 3.50), skew 0.138 ns (limit 0.60)
   PASS spare cells: largest distance 234.8 um (limit 250), unused spare area 2.11% (at least
        2.0%), 5 used spares in 2 groups, 0 incomplete groups
   PASS decap: decap 60.0% of the free row space (at least 50%)
   FAIL electrical: ... 16 inout pad pins outside their tables, tightest
        u_pad_ch0_dq_0/pad (sg13g2_IOPadInOut16mA) 11.620 pF of 10
   PASS case one_late: passes
   PASS case two_late: seen to fail
   PASS case spare_hole: seen to fail
   PASS case rev2 spares: the stage printed the miss and the spare check failed at 265.8 um
   PASS bsdl: revision 1, IDCODE 0x14E53001, 85 cells agree with doc/interface.rst, doc/spec.rst
        and the RTL top in rtl
   PASS bsdl: doc/nandseq.bsd read by the BSDL parser
   PASS bsdl: revision 2, IDCODE 0x24E53001, 85 cells agree with doc/interface.rst, doc/spec.rst
        and the RTL top in build/rev2/src/rtl
   PASS bsdl: doc/nandseq_rev2.bsd read by the BSDL parser
   PASS hand-off: 26 checks
   PASS case pad_swap: seen to fail
   PASS case pin_moved: seen to fail

The two electrical misses are the row ``dq_pad_load`` of ``signoff/pending``. The spare check
passes on revision 2, and the row ``spare_cells_rev2`` of release 1.1 is gone.

MBIST defect runs
-----------------

All 24 defect runs passed, each with BENCH PASS and the simulator's exit status 0: four runs
(mbist_ucode_stuck, mbist_ucode_alias, mbist_bank_stuck, mbist_bank_alias) on revision 2's
synthesized and final netlists, each from X, a random start and all ones. The runs from X took
0.6 to 2.6 s, and those from a random start or all ones 13.5 to 38.8 s, four at a time on the
eight CPUs. The MBIST record has the expected status words.

Timing at the rewired registers
-------------------------------

``make rev2-endpoints`` on the hand-off's constraints and parasitics, one corner a session
(slack in ns, setup and hold):

================================  ===============  ===============  ===============
Endpoint                          slow             typical          fast
================================  ===============  ===============  ===============
reply_data[18]/D (STATUS[18])     +3.349, +1.569   +5.513, +0.909   +6.653, +0.540
reply_data[19]/D (STATUS[19])     +4.139, +1.184   +5.932, +0.688   +6.896, +0.413
reply_data[1]/D (ID bit 1)        +3.710, +1.231   +5.714, +0.720   +6.760, +0.439
reply_data[0]/D (ID bit 0)        +3.698, +1.445   +5.686, +0.825   +6.768, +0.490
dr_shift[28]/D (IDCODE)           +21.091, +0.444  +22.036, +0.247  +22.564, +0.133
dr_shift[29]/D (IDCODE)           +20.900, +0.585  +21.919, +0.332  +22.489, +0.198
================================  ===============  ===============  ===============

Timing of revision 2 against release 1.0, same run
--------------------------------------------------

=================================  ===================  ===================
Figure                             release 1.0          revision 2
=================================  ===================  ===================
worst setup, slow (tdo)            -2.515479 ns         -2.515479 ns
registers, setup, slow             +0.3815 ns           +0.3815 ns
worst hold, fast                   +0.045817 ns         +0.045813 ns
IR drop at MBIST, VDD              0.403%               0.403%
power at typical                   77.435 mW            77.438 mW
DRC, main rules with density       0 markers            0 markers
LVS                                24 of 24 items       24 of 24 items
wire length                        2,827,894 um         2,831,257 um
=================================  ===================  ===================

Not run or not passed
---------------------

- ``tdo``, the electrical ``tool:`` row and ``dq_pad_load`` stay open, as listed.
- The kit's extra DRC rules are not part of this target. They ran on a working tree's GDS of the
  same commit, which equals this run's apart from dates (ECO record).
- The four-state bench (``bench4``) is not part of this target. It fails on six runs on the
  assertion ``data_ready_registered`` (testbench record of revision 2).
