Release 1.4 sign-off run
========================

One ``make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8 D16K_CPUS=8-14`` ran on a clean
checkout of commit 00ebca1 with build/ empty, and took 6,977 s (116 minutes). It signed off all
four configurations:

* ``signoff-releases`` on CPUs 0 to 7: release 1.0's GDS, revision 2's sources, synthesis, ECO
  and GDS, the sign-off command on ``nandseq`` and ``nandseq_rev2``, and the own checks of both.
* ``signoff-g125`` on CPUs 0 to 7 after the releases: the 125 MHz grade's sources, synthesis and
  layout to its sealed, filled GDS, the sign-off command at the MBIST load and again for power
  and IR at the workload, and the grade's own checks.
* ``signoff-d16k`` beside them on CPUs 8 to 14: the 16 KB derivative's sources, synthesis and
  layout to its sealed, filled GDS, the sign-off command with the kit's extra DRC rules at the
  MBIST load and again for power and IR at the workload, and the derivative's own checks.

Every layout ran with 8 threads. The target exits non-zero, because the own electrical check
fails on all four databases on the DQ pad load, as listed (``dq_pad_load``). The commits after
00ebca1 change only documents and run records.

``--record`` wrote runs/signoff.csv again, and the file came out unchanged: the figures of all
four configurations equal those recorded before, from release 1.3's run and from the
derivative's clean run on 9968413. ``scripts/gds_compare.py`` read each of the four GDS as equal
to the working tree's apart from dates (350 records for release 1.0, revision 2 and the grade,
346 for the derivative).

Two attempts came first. One on commit 96bcc92 was stopped after a few minutes to take the
testbench's TDO edge check fix (the derivative's record, section TDO edge check on the final
netlist). One on 00ebca1 ran the derivative and the grade both beside the releases, on CPUs 10 to
14 and 5 to 9. Three sign-off runs at once took all 47 GB of memory: about 30 minutes in, the
kernel ended the derivative's sign-off command for want of memory, and the run was stopped. The
run above keeps two configurations at a time.

Verdicts
--------

::

   SIGNOFF OPEN nandseq (not signed off): 27 passed; open: slack, electrical; not applicable:
     frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_rev2 (not signed off): 28 passed; open: slack, electrical; not
     applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_125 (not signed off): 27 passed; open: slack, electrical; not applicable:
     frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_16k (not signed off): 27 passed; open: slack, electrical; not
     applicable: frozen, rebuilt, levels, faults, record

The lock check ran and passed on all four configurations in this checkout. The open items of
every configuration are the rows of ``signoff/pending``: ``tdo`` at a 20 MHz TCK, and the inout
ports' electrical ``tool:`` row, which read the same with signoff 1.6d in this run on all four
(33 pins, worst ch0_dq[0] 10.42 pF).

Lines from the reports::

   nandseq       OPEN electrical 25 of 37, 380 s; OPEN slack 70 of 78, 426 s;
                 PASS gatesim 24 of 24; PASS lvs 24 of 24, 1,630 s; PASS drc 3 of 3, 1,732 s
   nandseq_rev2  PASS frozen 11 of 11; PASS lvs 24 of 24, 1,287 s; PASS drc 3 of 3, 1,335 s;
                 PASS goals 6 of 6
   nandseq_125   PASS gatesim 24 of 24; PASS lvs 24 of 24, 1,162 s; PASS drc 3 of 3, 1,579 s
   nandseq_16k   PASS lvs 24 of 24, 1,590 s; PASS gatesim 24 of 24; PASS mutants 2 of 2;
                 PASS drc 3 of 3 (extra rules), 2,615 s; PASS goals 2 of 2

Figures
-------

================= ============ ============ ============ ============
Figure            nandseq      nandseq_rev2 nandseq_125  nandseq_16k
================= ============ ============ ============ ============
Period            8.695 ns     8.695 ns     8.0 ns       8.695 ns
Setup, registers  +0.382 ns    +0.382 ns    +0.078 ns    +0.079 ns
Setup, ``tdo``    -2.515 ns    -2.515 ns    -2.518 ns    -2.487 ns
Hold (fast)       +0.046 ns    +0.046 ns    +0.032 ns    +0.046 ns
Cells             33,925       33,967       33,938       37,514
Cell area         782,988 um2  782,988 um2  781,986 um2  853,864 um2
Power, MBIST      77.44 mW     77.44 mW     82.44 mW     90.87 mW
Power, workload   -            -            89.39 mW     88.07 mW
IR drop, MBIST    0.403%       0.403%       0.423%       0.535%
IR, workload      -            -            0.264%       0.274%
Page data         57.38 MB/s   57.38 MB/s   62.34 MB/s   57.38 MB/s
Coverage          98.41/96.91% 98.41/96.91% 98.41/96.92% 98.41/96.91%
Mutants           86.7/95.0%   86.7/95.0%   86.7/95.0%   90.0/100%
================= ============ ============ ============ ============

The register setup figure is the worst ``setup`` item at the slow corner in the function mode;
``tdo`` is the listed output item. The derivative's worst register path in this run is
``u_core.u_ch1.u_queue.lun_head[2][1]`` to ``u_core.u_ch1.u_sched.switch_addr[1]`` (+0.0790 ns),
and its late-host figures are 28.75 MB/s with no pause at 60 us and 19.82 MB/s with 135.5 us
paused at 100 us.

Own checks
----------

::

   release 1.0
   PASS scan shift: 8 chains, 6980 flops; PASS reset outputs: 12705 samples known
   PASS clock tree: insertion 1.904 ns, skew 0.138 ns; PASS spare cells: 166.3 um, 2.12%
   PASS decap: 60.0%; FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   floorplan check 55 passed, 0 failed
   PASS dq_capture mode=3 name=rel10 hold=0.327 setup=2.651
   PASS dq_capture mode=0 name=rel10 hold=2.717 setup=0.041
   revision 2
   PASS scan shift, reset outputs, clock tree (1.904 ns, 0.138 ns), decap (60.0%)
   PASS spare cells: largest distance 234.8 um, 2.11%, 5 used spares in 2 groups
   FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   24 of 24 MBIST defect runs; R/B# cases one_late passes, two_late fails as it must
   PASS hand-off: 26 checks; PASS case pad_swap, pin_moved
   PASS dq_capture mode=3 name=rev2 hold=0.327 setup=2.651
   PASS dq_capture mode=0 name=rev2 hold=2.717 setup=0.041
   125 MHz grade
   PASS scan shift: 8 chains, 6980 flops; PASS reset outputs
   PASS clock tree: insertion 1.963 ns, skew 0.152 ns; PASS spare cells: 166.1 um, 2.12%
   PASS decap: 60.0%; FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   floorplan check 63 passed, 0 failed; PASS case floorplan_bad_125
   12 four-state runs BENCH PASS, exit 0; 24 of 24 MBIST defect runs
   poll-bound: 11 runs POLL LOOP PASS, at most 6 cycles; PASS case fetch_late, no_first_poll
   PASS bank timing at slow and fast; PASS case bank_short
   PASS hand-off: 26 checks; PASS case pad_swap, pin_moved
   PASS dq_capture mode=3 name=g125 period=8.000 hold=1.584 setup=0.067
   PASS dq_capture mode=0 name=g125 period=8.000 hold=2.584 setup=4.067
   PASS dq_capture mode=3 name=g125 period=8.695 hold=0.194 setup=2.847
   PASS dq_capture mode=0 name=g125 period=8.695 hold=2.584 setup=8.932
   PASS case late_clock, early_capture
   16 KB derivative
   PASS scan shift: 8 chains, 7553 flops (longest 1051); PASS reset outputs
   PASS clock tree: insertion 2.194 ns, skew 0.341 ns; PASS spare cells: 163.8 um, 2.28%
   PASS decap: 60.0%; FAIL electrical: 16 inout pad pins outside their tables (11.62 pF)
   floorplan check 72 passed, 0 failed; PASS case floorplan_bad_16k
   16 four-state runs BENCH PASS, exit 0, 0 assertion failures
   36 of 36 MBIST defect runs; PASS case mbist_9bit
   PASS bsdl: revision 1, IDCODE 0x14E54001, 85 cells; read by the BSDL parser;
     PASS case d16k_bsdl_rel10_rtl, d16k_bsdl_rev2_file, d16k_tdo_rise
   final netlist: reset_tap BENCH PASS, bscan BENCH PASS (EXTEST walk of 170 patterns,
     10524 pad checks, 6282 capture checks, jtag errors 0)
   poll-bound: 11 runs POLL LOOP PASS, at most 6 cycles
   PASS hand-off: 26 checks; PASS case pad_swap, pin_moved
   PASS bank timing at slow and fast; PASS case bank_short
   PASS dq_capture mode=3 name=d16k hold=0.153 setup=2.709
   PASS dq_capture mode=0 name=d16k hold=2.543 setup=0.099

The timing rule's words and the testbench at 8.0 ns (``make check-timing-rule check-period``
with their cases), the spare hole case, revision 2's spare case (265.8 um, as it must), the BSDL
check of both revisions and of revision 2's description against the grade's RTL, and the
rewired registers' timing at each corner all passed as in release 1.3's run.

Not run or not passed
---------------------

* The own electrical check fails on all four databases on the DQ pad load, the listed
  ``dq_pad_load``.
* ``tdo`` and the electrical ``tool:`` item stay open on all four configurations, as listed.
* The kit's extra DRC rules ran on the derivative only. Release 1.0, revision 2 and the grade
  keep the GDS on which they were run before (revision 2's ECO record, the grade's record), and
  this run's GDS equal those.
* The DQ capture's mode 0 at the reset value of release 1.0, revision 2 and the derivative keeps
  its setup margin only with the flash driving DQ as a 16 mA pad; the interface has the host
  write TIMING0 = 0x00076766 first (DQ capture record).

Continuous integration
----------------------

``.ci/run`` on a clean clone of 00ebca1, with an empty environment but ``PATH``, passed all 18
steps in 871 s, the derivative's four steps (lock, design and bench; placement; floorplan check;
early check) taking 165 s of it.
