Release 1.6 sign-off run
========================

The run took place in one clean checkout (``git clone`` of the working repository, build/ a
link to an empty folder of the build cache), in two parts.

* ``make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8 D16K_CPUS=8-14`` on commit f7a88fc,
  from 04:14. It built release 1.0 and ran the sign-off command on ``nandseq``, built revision 2
  and ran the sign-off command on ``nandseq_rev2``, and beside them on CPUs 8 to 14 ran
  ``signoff-d16k`` to its end: the 16 KB derivative from its sources to its sealed, filled GDS,
  the sign-off command with the kit's extra DRC rules at the MBIST load and again for power and IR
  at the workload, and the derivative's own checks. Revision 2's sign-off read -0.262 ns of
  register setup (below), and the releases' part was stopped there, before its own checks and
  before the grade.
* On commit 623e225 in the same checkout (``git pull``), which gives revision 2 and the grade the
  derivative's routed timer and ECO: ``make rev2-gds CPUS=8-14 THREADS=8``, then the steps of
  ``signoff-releases`` after release 1.0's sign-off command (revision 2's sign-off command with
  ``--record``, the own checks of release 1.0 and revision 2, revision 2's floorplan check, MBIST
  defect and race runs and R/B# step cases, the timing rule's words and the testbench at 8.0 ns,
  the spare hole case, the BSDL check, the hand-off views of both with their check, revision 2's
  SRAM timing, and the DQ capture on both), and beside it ``make signoff-g125 CPUS=0-7 THREADS=8
  SIGNOFF_ARGS=--record``.

No input of release 1.0 or of the derivative changed between the two commits but the testbench
patches, which d40f97a gave the test ``refused_late_data``: the derivative's sign-off command ran
without it, and its own checks that ran after the ``git pull`` (the race and BSDL runs, the
hand-off views and the DQ capture) with it. Every layout ran with 8 threads.

Revision 2 before the fix
-------------------------

::

   FAIL  slack        67 of 78 items passed, 818 s
           fail setup/func/slow_1p08V_125C: -0.26235 ns (at least 0),
             u_core.u_ch0.u_queue.lun_head[6][0]$_DFFE_PN0P_/Q to
             u_core.u_ch0.u_sched.switch_addr[4]$_DFFE_PN0P_/D; 6 of 15170 endpoints miss

Its ECO had read +0.134 ns after repair with the router's extraction from the kit's rules, about
0.4 ns better than the sign-off, as the grade's had in runs/flow_timer.rst. Revision 2 and the
grade now read the routed layout through the derivative's scaled rules (flow/timer_16k.mk). With
it, revision 2's ECO read -0.243 ns, resized ten cells and legalized, but with the RE# and DQ
register boxes as regions the legalizer counted the decap cells against the rows outside them,
moved cells over the whole core, and the global router stopped on congestion (GRT-0232) when all
42,041 nets were routed again. The grade's ECO, with three resizes, routed every net again too
and passed, but the sign-off's antenna check then failed on one net into a bank's BIST address
pin (ratio 206.02 of 200). Both now hold the decap cells in place while the ECO legalizes, as the
derivative's ECO does (flow/eco_16k.tcl), so that only the nets of the changed cells are routed
again.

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

The open items of every configuration are the rows of ``signoff/pending``: ``tdo`` at a 20 MHz
TCK, and the inout ports' electrical ``tool:`` row, which read the same in this run with signoff
1.6d (33 pins, worst ch0_dq[0] 10.42 pF).

Figures
-------

================= ============ ============ ============ ============
Figure            nandseq      nandseq_rev2 nandseq_125  nandseq_16k
================= ============ ============ ============ ============
Period            8.695 ns     8.695 ns     8.0 ns       8.695 ns
Setup, registers  +0.382 ns    +0.036 ns    +0.113 ns    +0.058 ns
Setup, ``tdo``    -2.515 ns    -2.508 ns    -2.501 ns    -2.504 ns
Hold (fast)       +0.046 ns    +0.027 ns    +0.046 ns    +0.032 ns
Cells             33,925       34,372       34,411       37,913
Power, MBIST      77.44 mW     78.23 mW     83.08 mW     91.87 mW
Power, workload   -            -            90.03 mW     89.11 mW
IR drop, MBIST    0.40%        0.45%        0.44%        0.51%
Page data         57.38 MB/s   57.38 MB/s   62.34 MB/s   57.38 MB/s
Mutants           26/30, 19/20 26/30, 19/20 26/30, 19/20 27/30, 20/20
================= ============ ============ ============ ============

Release 1.0's figures equal those of its earlier releases. The worst register paths are the
scheduler's ``switch_addr`` paths from the queue's ``lun_head`` registers on revision 2 and the
derivative, and a microcode read into the timing generator on the grade. ``--record`` wrote
runs/signoff.csv again with the figures of the four configurations (revision 2's and the grade's
from the second part).

Own checks
----------

Every own check and case passed but ``make check-electrical`` on all four databases, where the 16
DQ pad pins drive 11.62 pF, as listed (``dq_pad_load``). The DQ capture figures of the run, with
the flash driving DQ as a 16 mA pad (slow setup, fast hold, ns):

=================== ============ ================== ==================== ====================
Views               T            mode 3             mode 0, TIMING0      verdict
=================== ============ ================== ==================== ====================
release 1.0         8.695 ns     +2.651, +0.327     +0.041 (0x00066666)  passes
revision 2          8.695 ns     +2.777, +0.215     +0.167 (0x00066666)  passes
125 MHz grade       8.0 ns       +0.352, +1.545     +4.352 (0x00076767)  passes
125 MHz grade       8.695 ns     +3.132, +0.155     +9.217 (0x00076767)  passes
16 KB derivative    8.695 ns     +2.872, +0.169     +0.262 (0x00066666)  passes
=================== ============ ================== ==================== ====================

``make dq-capture-case`` passed both its cases on the grade's views, early_capture among them,
which needs mode 3 to pass at 8.0 ns. Run afterwards on the same views, the host's word
0x00076766 keeps +8.862 ns (revision 2) and +8.957 ns (the derivative, ``make d16k-dq-capture``);
with the constraints' board driver the reset word misses by 2.702 and 2.608 ns and the host's
word keeps +5.993 and +6.087 ns.

The four-state runs of the grade (12 of 12, no assertion failure) and of the derivative, the MBIST
defect runs on both netlists of revision 2 and the grade (24 of 24 each) and of the derivative
(36 of 36), the
status-poll loop monitor on the grade (eleven runs, at most 6 cycles) and its failing cases, the
R/B# step cases, the timing rule's words and the testbench at 8.0 ns, the spare hole case, the
BSDL checks, the hand-off views of release 1.0, revision 2, the grade and the derivative with
their checks (26 each), the SRAM timing of revision 2, the grade and the derivative, and the
floorplan checks with their failing cases passed.

The kit's extra DRC rules passed on revision 2's and the grade's GDS of the run, each with
``signoff run signoff/NAME_extra.toml --only drc --out build/so/NAME_extra -j 6`` in the same
checkout after the run: 0 markers, in 3,088 s and 3,131 s. The 1,212 markers inside the kit's
I/O cells, where a bond pad meets its cell, are not counted, as in every earlier run.

Continuous integration, ``.ci/run`` with ``env -i PATH=$PATH CPUS=12-14`` on a clean clone of
cc52408 (this record's first commit), passed 22 of 22 steps in 1,569 s on three CPUs.

Not run
-------

* The derivative's sign-off command ran without ``refused_late_data``, which commit d40f97a added
  after f7a88fc. Its twelve runs with that test passed in the working tree, on the derivative's
  RTL of this release, outside the run.
* The GDS of this run were not compared with the working tree's, whose layouts of revision 2 and
  the grade predate the routed timer and the ECO change.
* The derivative's DQ capture figures with the host's word and with the constraints' driver, and
  revision 2's and the grade's with the constraints' driver, come from ``make dq-capture`` (the
  derivative's with ``make d16k-dq-capture``) on the run's hand-off views after the run.
