Release 1.8 sign-off run
========================

Every layout of release 1.8 changed, since the core ring's lines stand 5 um apart now
(runs/corrections_release18.rst), so release 1.0, revision 2, the 125 MHz grade and the 16 KB
derivative were laid out anew from synthesis and signed off. The run took place in three clean
checkouts (``git clone`` of the working repository, build/ a link to an empty folder of the
build cache), with 8 threads for every layout, because two faults of release 1.0's clock tree
came to light during it:

* Commit 1a3fd0b (the ring and its check). On CPUs 0 to 7 ``make signoff-releases
  SIGNOFF_ARGS=--record``: release 1.0 and revision 2 from empty, the sign-off command on both,
  and every own check of both. On CPUs 8 to 14 ``make signoff-d16k SIGNOFF_ARGS=--record``, from
  the derivative's sources to its sealed, filled GDS, the sign-off command with the kit's extra
  DRC rules, power and IR at the workload, and its own checks. Release 1.0 failed the clock
  check there (171.37 ps of slew at u_bsr.chain[46] at the typical corner, 12 pins over 150 ps),
  so its results from this checkout are not release 1.8's.
* Commit aad8d3d (release 1.0 and the grade take revision 2's leaf buffer sizing).
  ``make g125-gds``, then ``make signoff-g125 SIGNOFF_ARGS=--record`` on CPUs 8 to 14: the
  grade's sign-off command, power and IR at the workload, and its own checks. Release 1.0 was
  laid out there too and failed the clock check again (179.31 ps, 12 pins): its failing pins hang
  on leaf inverters, which the buffer sizing does not touch. Its sign-off was stopped.
* Commit b5c3b56 (release 1.0's leaf inverters at inv_4). ``make gds`` and ``signoff run
  signoff/nandseq.toml --record`` on CPUs 0 to 7, then release 1.0's own checks as
  ``signoff-releases`` runs them: ``checks check`` on its final database, the spare hole case,
  ``check-bsdl``, ``tm2-space`` with its case, ``handoff`` with its check and ``dq-capture`` on
  its views.

Revision 2's frozen check read release 1.0's final DEF of the first checkout. Its PINS section,
DIEAREA, rows and pad cells are the same in every line as those of release 1.0's final DEF of
b5c3b56, so the check reads the same ports, pad pins, pin order and outline.

What the later commits change for the configurations signed off before them: aad8d3d and
b5c3b56 set release 1.0's post-tree step in flow/config.mk, add its scripts to release 1.0's and
the grade's stage inputs in the Makefile, and name revision 2's step in the grade's
configuration, which it had taken from flow/config.mk at aad8d3d. Revision 2 and the derivative
set their own post-tree steps, so that the variables their flows read are those of 1a3fd0b, and
the grade's those of aad8d3d. Their stages run again from a clean checkout of b5c3b56, since the
stamps read the text of flow/config.mk. In a fourth clean checkout of b5c3b56, ``make rev2-eco``,
``d16k-eco`` and ``g125-eco`` rebuilt the three final databases from empty, and each final DEF
equals the run's in every line.

Verdicts
--------

::

   SIGNOFF OPEN nandseq (not signed off): 27 passed; open: slack, electrical; not applicable:
     frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_rev2 (not signed off): 28 passed; open: slack, electrical; not
     applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_125 (not signed off): 27 passed; open: slack, electrical; not
     applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_16k (not signed off): 27 passed; open: slack, electrical; not
     applicable: frozen, rebuilt, levels, faults, record

Release 1.0 at 1a3fd0b, superseded:

::

   SIGNOFF FAIL nandseq (not signed off): 26 passed; failed: clocks; open: slack, electrical
   FAIL  clocks       34 of 38 items passed
           fail slew/func/typ_1p20V_25C: 171.37 ps (at most 150), u_bsr.chain[46]$_DFFE_PN0P_/CLK;
             12 of 7189 pins over

The open items are the rows of ``signoff/pending``: ``tdo`` at a 20 MHz TCK, and the inout
ports' electrical ``tool:`` row, which reads the same as in earlier runs (33 pins, worst
ch0_dq[0] 10.42 pF). The ``tdo`` figures of the rows were brought to this run's after it.

Figures
-------

================= ============ ============ ============ ============ ============ ============ ============ ============
Figure            release 1.0  release 1.6  revision 2   release 1.7  grade        release 1.7  derivative   release 1.7
================= ============ ============ ============ ============ ============ ============ ============ ============
Period            8.695 ns                  8.695 ns                  8.0 ns                    8.695 ns
Setup, registers  +0.505 ns    +0.382 ns    +0.798 ns    +0.827 ns    +0.496 ns    +0.508 ns    +0.488 ns    +0.462 ns
Setup, ``tdo``    -2.513 ns    -2.515 ns    -2.499 ns    -2.493 ns    -2.504 ns    -2.527 ns    -2.520 ns    -2.537 ns
Hold (fast)       +0.041 ns    +0.046 ns    +0.033 ns    +0.044 ns    +0.038 ns    +0.045 ns    +0.026 ns    +0.035 ns
Clock slew (typ)  104.4 ps     -            113.4 ps     -            79.9 ps      -            79.8 ps      -
Cells             33,925       33,925       34,793       34,793       34,739       34,739       38,296       38,296
Power, MBIST      77.75 mW     77.44 mW     77.87 mW     78.40 mW     83.28 mW     83.05 mW     90.87 mW     91.00 mW
Power, workload   -            -            -            -            90.23 mW     89.98 mW     88.10 mW     88.26 mW
IR drop, MBIST    0.43%        0.40%        0.44%        0.41%        0.45%        0.45%        0.51%        0.53%
Page data         57.38 MB/s   57.38 MB/s   57.38 MB/s   57.38 MB/s   62.34 MB/s   62.34 MB/s   57.38 MB/s   57.38 MB/s
Mutants           26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20 27/30, 20/20 27/30, 20/20
================= ============ ============ ============ ============ ============ ============ ============ ============

The worst register path of release 1.0 is still the scheduler's ``switch_addr`` from the queue's
``lun_head``; on revision 2 and the derivative it is a bank read into its capture register, and
on the grade the scheduler's ``data_wait`` from the sequencer's ``cur_lun``. No input of
synthesis changed, and the cell counts are release 1.7's. The surviving mutants are 4, 19, 21, 30
and 110 on release 1.0, and those of release 1.7 on the others: 4, 19, 21, 28 and 110 on revision
2 and the grade, 4, 19 and 28 on the derivative. ``--record`` wrote the four
configurations' rows of runs/signoff.csv again.

The kit's extra DRC rules passed on revision 2's and the grade's GDS of the run, each with
``signoff run signoff/NAME_extra.toml --only drc --out build/so/NAME_extra -j 4`` in the checkout
that built it, beside the rest of the run: 863 rules with density, 0 markers, in 3,904 s and
3,907 s. The 1,212 markers inside the kit's I/O cells, where a bond pad meets its cell, are not
counted, as in every earlier run. The derivative's ran inside its sign-off. They were not run on
release 1.0's GDS.

Own checks
----------

Every own check and case passed but ``make check-electrical`` on the four databases, where the
16 DQ pad pins drive 11.62 pF, as listed (``dq_pad_load``). ``make tm2-space`` passed on the four
sealed GDS and its case on the drawing of release 1.7's ring (runs/corrections_release18.rst).
The DQ capture figures of the run, with the flash driving DQ as a 16 mA pad (setup at slow, hold
at fast, ns):

=================== ============ ================== ==================== ====================
Views               T            mode 3             mode 0, TIMING0      verdict
=================== ============ ================== ==================== ====================
release 1.0         8.695 ns     +2.696, +0.223     +0.086 (0x00066666)  passes
revision 2          8.695 ns     +3.103, +0.180     +0.493 (0x00066666)  passes
125 MHz grade       8.0 ns       +0.523, +1.485     +4.523 (0x00076767)  passes
125 MHz grade       8.695 ns     +3.303, +0.095     +9.388 (0x00076767)  passes
16 KB derivative    8.695 ns     +2.849, +0.169     +0.239 (0x00066666)  passes
=================== ============ ================== ==================== ====================

Run afterwards on the same views (``make dq-capture`` and ``make d16k-dq-capture`` with
``DQ_PERIOD=8.0``, ``DQ_TIMING0=0x00076766`` or ``DQ_DRIVER=constraints``): release 1.0 misses
8.0 ns in mode 3 by 0.084 ns, as before. The host's word keeps +8.781 ns (release 1.0), +9.188 ns
(revision 2) and +8.934 ns (the derivative). With the constraints' board driver mode 3 misses by
0.175 ns on release 1.0, keeps +0.233 ns on revision 2, misses by 0.021 ns on the derivative
(release 1.7: +0.020 ns) and misses 8.0 ns on the grade by 2.347 ns; the reset word misses by
2.785, 2.377 and 2.631 ns on release 1.0, revision 2 and the derivative, the host's word keeps
+5.910, +6.318 and +6.064 ns, and the grade's reset word keeps +1.653 ns at 8.0 ns. The
specification's DQ capture tables carry these figures now.

``make dq-capture-case`` passed both its cases on the grade's views. The four-state runs of the
grade (12 of 12) and of the derivative (16 of 16, the buffer runs among them), none with an
assertion failure, the MBIST defect runs on both netlists of revision 2 and the grade (24 of 24
each) and of the derivative (36 of 36) with its failing case, the race runs of all three, the
status-poll loop monitor on the grade (eleven runs, at most 6 cycles) with its failing cases and
on the derivative (at most 6 cycles in every run), the R/B# step cases, the timing rule's words
and the testbench at 8.0 ns with its cases, the spare hole case, the BSDL checks, the hand-off
views of the four with their checks (26 each), the SRAM timing of revision 2, the grade and the
derivative with its failing case, and the floorplan checks (55, 55, 63 and 72 items) with their
failing cases passed.

Clock tree, spares and decap from the own checks:

================= ================ ================ ================ ================
Figure            release 1.0      revision 2       grade            derivative
================= ================ ================ ================ ================
Insertion, skew   1.979, 0.133 ns  2.052, 0.213 ns  2.039, 0.235 ns  1.961, 0.257 ns
Spare cells       2.11%, 166.1 um  2.09%, 166.4 um  2.07%, 166.6 um  2.25%, 166.3 um
Decap             60.0%            60.0%            60.0%            60.0%
Scan flops        6,980            7,038            7,038            7,627
================= ================ ================ ================ ================

Continuous integration, ``.ci/run`` with ``env -i PATH=$PATH CPUS=12-14`` on a clean clone of
b5c3b56, passed 23 of 23 steps in 2,052 s on three CPUs of the loaded machine, the TopMetal2 case
among them, and again on a clean clone of fbee3d0 with ``CPUS=0-11``, 23 of 23 in 1,621 s. The
commits after b5c3b56 change documents, run records and the comment of release
1.0's post-tree step (949911e); release 1.0's final DEF, rebuilt with ``make eco`` from a clean
checkout of 949911e, equals the run's in every line.

Not run
-------

* The run was not one ``make signoff``: the targets ran as listed above, in three checkouts.
* Release 1.0's own checks ran as listed above; ``signoff-releases`` was not run again at
  b5c3b56, so revision 2's steps in it are those of the first checkout.
* The DQ capture figures with the host's word and the constraints' board driver come from
  ``make dq-capture`` runs on the run's views after the run.
* d16k-bench-cases (the ``mark_5bit`` case) was not run; the derivative's RTL and testbench are
  those of release 1.7.
