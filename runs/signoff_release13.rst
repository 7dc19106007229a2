Release 1.3 sign-off run
========================

One ``make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8 G125_CPUS=8-14`` ran on a clean
checkout of commit 66fd8c6 with build/ empty, and took 91 minutes. ``signoff-releases`` ran on
CPUs 0 to 7: release 1.0's GDS, revision 2's sources, synthesis, ECO and GDS, the sign-off
command on ``nandseq`` and ``nandseq_rev2``, and the own checks of release 1.2's target, with the
DQ capture on both databases' views. Beside it, ``signoff-g125`` ran on CPUs 8 to 14: the 125 MHz
grade's sources, synthesis and layout to its sealed, filled GDS, the sign-off command on
``nandseq_125`` and again for power and IR at the workload, and the grade's own checks. Both
layouts ran with 8 threads. ``runs/signoff.csv`` holds the figures that this run's ``--record``
wrote. The rows of release 1.0 and revision 2 are unchanged, and the grade's rows are new. The
target exits non-zero, since the own electrical check fails on all three databases, as listed.
The commits after 66fd8c6 change only documents, run records and the figures file.

The GDS of release 1.0 and revision 2 equal those built before this release's changes to the
shared constraints and make file, and the grade's GDS equals that of the working build whose
sign-off the grade's record gives, each apart from its dates (``scripts/gds_compare.py``).

Verdicts::

   SIGNOFF OPEN nandseq (not signed off): 26 passed; open: slack, electrical; not applicable:
     lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_rev2 (not signed off): 27 passed; open: slack, electrical; not
     applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_125 (not signed off): 26 passed; open: slack, electrical; not
     applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no locked files beside it. It passed on
all three configurations in the working tree, and CI runs it. Every other check of release 1.0
and revision 2 passed as in release 1.2's run, with the same figures.

Lines from the grade's report::

   OPEN  electrical   25 of 37 items passed, 378 s
   OPEN  slack        70 of 78 items passed, 389 s
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_flash_mbps=62.34 synth_cells=33938 power_mw=82.444 setup_slack_ns=-2.5177
     hold_slack_ns=0.032103

The open items of every configuration are the rows of ``signoff/pending``: ``tdo`` misses by
2.515 ns (release 1.0, revision 2) and 2.518 ns (grade) at the slow corner and 0.26 ns at typical
in every mode, and the inout ports' electrical ``tool:`` row, which read the same in this run with
signoff 1.6d (33 pins, worst ch0_dq[0] 10.42 pF). The grade's register paths keep +0.078 ns at
the slow corner. The grade's bench took 30.3 s (``rtl_simulation_s``), against 23.5 s and 29.4 s
for release 1.0 and revision 2.

Own checks
----------

::

   release 1.0
   PASS scan shift: 8 chains, 6980 flops; PASS reset outputs: 12705 samples known
   PASS clock tree: insertion 1.904 ns, skew 0.138 ns; PASS spare cells: 166.3 um, 2.12%
   PASS decap: 60.0%; FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   floorplan check 55 passed, 0 failed
   PASS dq_capture name=rel10 period=8.695 hold=0.327 setup=2.651
   revision 2
   PASS scan shift, reset outputs, clock tree (1.904 ns, 0.138 ns), decap (60.0%)
   PASS spare cells: largest distance 234.8 um, 2.11%, 5 used spares in 2 groups
   FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   24 of 24 MBIST defect runs; R/B# cases one_late passes, two_late fails as it must
   PASS dq_capture name=rev2 period=8.695 hold=0.327 setup=2.651
   125 MHz grade
   PASS scan shift: 8 chains, 6980 flops; PASS reset outputs
   PASS clock tree: insertion 1.963 ns, skew 0.152 ns; PASS spare cells: 166.1 um, 2.12%
   PASS decap: 60.0%; FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   floorplan check 63 passed, 0 failed; PASS case floorplan_bad_125
   12 four-state runs BENCH PASS, exit 0; 24 of 24 MBIST defect runs
   poll-bound: 11 runs POLL LOOP PASS, at most 6 cycles; PASS case fetch_late, no_first_poll
   PASS bank timing at slow and fast; PASS case bank_short
   PASS hand-off: 26 checks; PASS case pad_swap, pin_moved
   PASS dq_capture name=g125 period=8.000 hold=1.584 setup=0.067
   PASS dq_capture name=g125 period=8.695 hold=0.194 setup=2.847
   PASS case late_clock

The timing rule's words and the testbench at 8.0 ns (``make check-timing-rule check-period``),
the spare hole case, revision 2's spare case (265.8 um, as it must), the BSDL check of both
revisions and of revision 2's description against the grade's RTL, revision 2's hand-off with its
26 checks and the rewired registers' timing at each corner all passed as in release 1.2's run.

Not run or not passed
---------------------

* The own electrical check fails on all three databases on the DQ pad load, the listed
  ``dq_pad_load``.
* The kit's extra DRC rules did not run on the grade; the release configurations leave them out
  over 10,000 cells, and revision 2's run of them is in the ECO record.
* The grade's setup margin of the DQ capture at 8.0 ns rests on the flash's driver being at least
  a 16 mA pad's (DQ capture record).

Continuous integration
----------------------

``.ci/run`` on a clean clone of f6688b8, with an empty environment but the paths of the tools and
the kit, passed all 14 steps in 849 s, the grade's four steps (lock, design and bench at 8.0 ns,
placement, floorplan check, early check) taking 173 s of it.
