Release 1.7 sign-off run
========================

The run took place in one clean checkout of commit d156ff5 (``git clone`` of the working
repository, build/ a link to an empty folder of the build cache), with 8 threads for every layout.
Only revision 2, the 125 MHz grade and the 16 KB derivative were laid out and signed off again,
since the correction of release 1.7 lies in the sources that the three share and in their flow.
No input of release 1.0 changed after release 1.6's run, whose verdict for it stands
(runs/signoff_release16.rst).

* On CPUs 0 to 7: ``make eco`` for release 1.0's final database, which revision 2's frozen check
  reads, ``make rev2-gds`` and ``make g125-gds``, then ``signoff run signoff/nandseq_rev2.toml
  --record`` from 10:24 to 10:58. Then ``make signoff-g125 SIGNOFF_ARGS=--record`` (the grade's
  sign-off command, power and IR at the workload and its own checks, to 11:56), and beside it the
  steps of ``signoff-releases`` that concern revision 2: ``rev2-checks``, ``rev2-check``,
  ``rev2-defects``, ``rev2-race``, ``check-rb-steps``, ``check-timing-rule``, ``check-period``,
  the spare hole case, ``check-bsdl``, ``rev2-handoff`` with its check, ``rev2-banks`` and
  ``dq-capture``.
* On CPUs 8 to 14: ``make signoff-d16k SIGNOFF_ARGS=--record``, from the derivative's sources to
  its sealed, filled GDS, the sign-off command with the kit's extra DRC rules, power and IR at the
  workload, and its own checks, from 10:14 to 11:39.

Verdicts
--------

::

   SIGNOFF OPEN nandseq_rev2 (not signed off): 28 passed; open: slack, electrical; not
     applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_125 (not signed off): 27 passed; open: slack, electrical; not
     applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_16k (not signed off): 27 passed; open: slack, electrical; not
     applicable: frozen, rebuilt, levels, faults, record

The open items are the rows of ``signoff/pending``: ``tdo`` at a 20 MHz TCK, and the inout
ports' electrical ``tool:`` row, which reads the same with signoff 1.6d (33 pins, worst ch0_dq[0]
10.42 pF). The ``tdo`` figures of the three rows were brought to this run's after it.

::

   OPEN  slack        70 of 78 items passed
           fail output_setup/func/slow_1p08V_125C: -2.4932 ns (at least 0),
             u_tap.tdo_data$_DFF_NN0_/Q to tdo; 1 of 46 endpoints miss
           pass setup/func/slow_1p08V_125C: 0.82712 ns (at least 0),
             u_core.u_ch0.u_queue.lun_head[5][1]$_DFFE_PN0P_/Q to
             u_core.u_ch0.u_sched.switch_addr[5]$_DFFE_PN0P_/D

Figures
-------

================= ============ ============ ============ ============ ============ ============
Figure            revision 2   release 1.6  grade        release 1.6  derivative   release 1.6
================= ============ ============ ============ ============ ============ ============
Period            8.695 ns                  8.0 ns                    8.695 ns
Setup, registers  +0.827 ns    +0.036 ns    +0.508 ns    +0.113 ns    +0.462 ns    +0.058 ns
Setup, ``tdo``    -2.493 ns    -2.508 ns    -2.527 ns    -2.501 ns    -2.537 ns    -2.504 ns
Hold (fast)       +0.044 ns    +0.027 ns    +0.045 ns    +0.046 ns    +0.035 ns    +0.032 ns
Cells             34,793       34,372       34,739       34,411       38,296       37,913
Power, MBIST      78.40 mW     78.23 mW     83.05 mW     83.08 mW     91.00 mW     91.87 mW
Power, workload   -            -            89.98 mW     90.03 mW     88.26 mW     89.11 mW
IR drop, MBIST    0.41%        0.45%        0.45%        0.44%        0.53%        0.51%
Page data         57.38 MB/s   57.38 MB/s   62.34 MB/s   62.34 MB/s   57.38 MB/s   57.38 MB/s
Mutants           26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20 27/30, 20/20 27/30, 20/20
================= ============ ============ ============ ============ ============ ============

The worst register path of revision 2 is still the scheduler's ``switch_addr`` from the queue's
``lun_head``, now with 0.827 ns to spare. On the grade and the derivative the worst setup is a
bank read into its capture register. The surviving mutants are those of release 1.6 (numbers 4,
19, 21, 28 and 110 on revision 2 and the grade, 4, 19 and 28 on the derivative); the draw took no
line of the new logic. The sign-off bench ran the twelve runs with ``refused_behind_erase`` on
all three configurations, in 29.3 s (revision 2), 29.8 s (grade) and 30.9 s (derivative).
``--record`` wrote the three configurations' rows of runs/signoff.csv again.

Own checks
----------

Every own check and case passed but ``make check-electrical`` on the three databases, where the
16 DQ pad pins drive 11.62 pF, as listed (``dq_pad_load``). The DQ capture figures of the run,
with the flash driving DQ as a 16 mA pad (slow setup, fast hold, ns):

=================== ============ ================== ==================== ====================
Views               T            mode 3             mode 0, TIMING0      verdict
=================== ============ ================== ==================== ====================
revision 2          8.695 ns     +3.148, +0.151     +0.538 (0x00066666)  passes
125 MHz grade       8.0 ns       +0.373, +1.498     +4.373 (0x00076767)  passes
125 MHz grade       8.695 ns     +3.153, +0.108     +9.238 (0x00076767)  passes
16 KB derivative    8.695 ns     +2.890, +0.189     +0.280 (0x00066666)  passes
=================== ============ ================== ==================== ====================

Run afterwards on the same views (``make dq-capture`` and ``make d16k-dq-capture`` with
``DQ_TIMING0=0x00076766`` or ``DQ_DRIVER=constraints``), the host's word keeps +9.233 ns
(revision 2) and +8.975 ns (the derivative). With the constraints' board driver mode 3 keeps
+0.278 and +0.020 ns on those two and misses 8.0 ns on the grade by 2.497 ns, the reset word
misses by 2.332 and 2.590 ns, and the host's word keeps +6.363 and +6.105 ns. The specification's
DQ capture tables carry these figures now.

``make dq-capture-case`` passed both its cases on the grade's views. The four-state runs of the
grade (12 of 12) and of the derivative (16 of 16, the buffer runs among them), none with an
assertion failure, the MBIST defect runs on both netlists of revision 2 and the grade (24 of 24
each) and of the derivative (36 of 36), the race runs of all three, the status-poll loop monitor
on the grade (eleven runs, at most 6 cycles) and on the derivative (at most 6 cycles in every
run) with their failing cases, the R/B# step cases, the timing rule's words and the testbench at
8.0 ns with its cases, the spare hole case, the BSDL checks, the hand-off views of the three with
their checks (26 each), the SRAM timing of the three with its failing case, and the floorplan
checks (55, 63 and 72 items) with their failing cases passed.

Clock tree, spares and decap from the own checks:

================= ================ ================ ================
Figure            revision 2       grade            derivative
================= ================ ================ ================
Insertion, skew   2.032, 0.223 ns  1.945, 0.162 ns  1.975, 0.293 ns
Spare cells       2.06%, 166.4 um  2.08%, 166.6 um  2.25%, 163.8 um
Decap             60.0%            60.0%            60.0%
Scan flops        7,038            7,038            7,627
================= ================ ================ ================

The derivative's ``mark_5bit`` case, which ``make d16k-bench-cases`` runs outside the sign-off,
passed (seen to fail) in the working tree on the sources of d156ff5 before the run, with the
other three cases of that target.

The kit's extra DRC rules passed on revision 2's and the grade's GDS of the run, each with
``signoff run signoff/NAME_extra.toml --only drc --out build/so/NAME_extra -j 6`` in the same
checkout after their sign-off command, beside the rest of the run: 863 rules with density, 0
markers, in 3,030 s and 2,830 s. The 1,212 markers inside the kit's I/O cells, where a bond pad
meets its cell, are not counted, as in every earlier run. The derivative's ran inside its
sign-off.

Continuous integration, ``.ci/run`` with ``env -i PATH=$PATH CPUS=12-14`` on a clean clone of
d156ff5, passed 22 of 22 steps in 1,367 s on three CPUs. The commits after d156ff5 change
documents and run records only.

Not run
-------

* Release 1.0 was not signed off again, and its own checks, hand-off views and DQ capture were
  not run again. ``make eco`` rebuilt its final database only for revision 2's frozen check, and
  its final DEF equals the one of release 1.6's run in every line but the date.
