Release sign-off run
====================

Release 1.0 was signed off by one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit d1550cb with build/ empty, on 8 threads. It built the sealed, filled GDS from committed
files in 11 minutes, ran every check of the sign-off command in 33 minutes with
``patience = 6``, then the project's own checks on the ECO stage's final database and the
hand-off views with their check. The verdict is SIGNOFF OPEN: 27 checks pass, and slack and
electrical fail only on items that ``signoff/pending`` lists. ``runs/signoff.csv`` was written
by this run's ``--record``. The own electrical check fails as listed, so ``make signoff`` exits
non-zero.

Lines from the report::

   PASS  bench        17 of 17 items passed, 83 s
   PASS  crossings    13 of 13 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 173 s
   OPEN  electrical   25 of 37 items passed, 208 s
   OPEN  slack        70 of 78 items passed, 215 s
   PASS  exceptions   3 of 3 items passed, 554 s
   PASS  power        5 of 5 items passed, 722 s
   PASS  lvs          24 of 24 items passed, 1406 s
   PASS  rtl          6 of 6 items passed, 1455 s
   PASS  gatesim      24 of 24 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 1526 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 1943 s
   SIGNOFF OPEN nandseq (not signed off): 27 passed; open: slack, electrical; not applicable:
     frozen, rebuilt, levels, faults, record

A first release run failed
--------------------------

The same command on commit a8c44e2 ended SIGNOFF FAIL on DRC::

   FAIL  drc          3 of 5 items passed, 1913 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'

The setup ECO, rewritten in plain OpenROAD commands, had called ``remove_fillers``, which also
takes the kit's decap cells, since their LEF class is a spacer, and put back plain fill only.
The final DEF held no decap cell, and the global Activ and GatPoly densities fell below their
minimum. The own decap check passed all the same, because it read the base variant's routed
database instead of the final one. Commit d1550cb takes out only the plain fill cells, leaves
the routed database untouched when no path needs repair (the case here: +0.653 ns at the
router's own extraction, ``tdo`` aside), and runs the own checks on the final database. The
final DEF then holds 97,586 decap cells again.

What changed since the second whole run
---------------------------------------

=============================================== ==============================================
Change                                          Reason
=============================================== ==============================================
``tdo`` on sg13g2_IOPadTriOut30mA, its two      third TDO attempt, TDO record
registers at the pad (826ec86, 8040320)
the bond pad's pin at 0.13 pF (12b978a)         the DQ pad load record: the metal is 0.10 to
                                                0.17 pF, which timing had left out
assertions for WP# and for Update-DR to         the exception coverage record found two
Capture-DR (4de43be)                            multicycle paths without one
shift-mode exceptions narrowed, the scan-out    the exception coverage record: 5,912
case removed (0ca18cd)                          endpoints under the hold cut in shift
the setup ECO in OpenROAD commands, repairing   the ECO had used commands of the router alone
only below its margin (a1e0b0c, d1550cb)
MBIST power with ``+pad_power``                 the probe pulses made 199 mW of pad power
QUEUE_DEPTH kept at 8 with the planned size     the count grew by functional fixes, not by
set to the measured 33,925 (dac027a)            the depth
=============================================== ==============================================

Timing by mode and corner
-------------------------

Worst setup and hold slack over all endpoints, with extracted parasitics. ``tdo`` is the only
failing endpoint, so TNS equals its slack.

====== ========= ============ ============ =================
Mode   Corner    Setup (ns)   Hold (ns)    Registers, setup
====== ========= ============ ============ =================
func   slow      -2.516       +0.304       +0.382
func   typical   -0.264       +0.137       met
func   fast      +0.873       +0.046       met
shift  slow      -2.516       +0.304       +2.675
shift  typical   -0.264       +0.137       met
shift  fast      +0.873       +0.046       met
mbist  slow      -2.516       +0.304       +0.382
mbist  typical   -0.264       +0.137       met
mbist  fast      +0.873       +0.046       met
bscan  slow      -2.516       +0.304       +0.382
bscan  typical   -0.264       +0.137       met
bscan  fast      +0.873       +0.046       met
====== ========= ============ ============ =================

The register-to-register worst is ``u_core.u_ch0.u_queue.lun_head[0][1]`` to
``u_core.u_ch0.u_sched.switch_addr[0]``. It was +0.671 ns in the second whole run, where the
router's own repair in the ECO had sized that path; the ECO now leaves it as routing gave it,
since the router reads it at +0.653 ns. The hold worst is an MBIST address into a bank of
channel 1 at the fast corner. The README gives the worst slack of each port group by mode,
from ``scripts/port_slack.py`` on this run.

Exceptions
----------

The run times 78,248 endpoints over the four modes, with 24 exceptions and 1,126 excepted
endpoints, against 84,166, 22 and 13,098 in the second whole run. The exception coverage record
gives the table and what was narrowed.

Other figures
-------------

============================ ==========================================================
Figure                       Value
============================ ==========================================================
power, MBIST window          77.4 mW at typical, 63.9 mW core, 13.5 mW pads
static IR drop               VDD 0.40% (4.84 mV), VSS 0.34%, against 1.6%
DRC                          591 rules with density, 0 markers
LVS                          210,891 instances, 42,508 nets and 76 ports compared, 0 faults
router violations            0
wire length                  2.83 m, 342,639 vias
cells                        33,925 after synthesis, 42,087 placed instances of logic,
                             utilization 40.1%
die and core                 6,969,600 um2 (2,640 um square), core 1,948.8 x 1,946.7 um
coverage                     98.4% of lines, 96.9% of branches
mutants                      26 of 30 (all), 18 of 20 (control)
sustained page data          57.38 MB/s
============================ ==========================================================

Power moved by more than 2% against the last record, from 277.7 to 77.4 mW, because the
bus checker's probe pulses are off in the power run. The other recorded figures moved by less.

The project's own checks on the final database (``make checks check``)::

   PASS scan shift: 8 chains, 6980 flops, each output after exactly its length (longest 970)
   PASS reset outputs: 12705 control output samples known, 2000 ns after a 200 ns reset
   PASS clock tree: insertion 1.904 ns (limit 3.50), skew 0.138 ns (limit 0.60)
   PASS spare cells: largest distance 166.3 um (limit 250), spare area 2.12% (at least 2.0%)
   PASS decap: decap 60.0% of the free row space (at least 50%)
   FAIL electrical: 0 slew, capacitance and fanout violations (fanout limit 8), 16 inout pad
        pins outside their tables, tightest u_pad_ch0_dq_0/pad 11.620 pF of 10
   PASS hand-off: 26 checks
   PASS case pad_swap: seen to fail
   PASS case pin_moved: seen to fail

The clock tree check reads 1.904 ns of insertion on the final database, where the second run
read 2.070 ns on the base variant's routed database.

Open and unchecked
------------------

- ``tdo`` misses as the TDO record explains, and the electrical check's inout ports stay a
  ``tool:`` row, tried again with this version of the command.
- The MBIST defect runs and the queue-depth runs are outside the sign-off's bench, which
  allows twelve runs and no reach into the models; they ran separately, as their records say.
- ``make check-bsdl`` and the BSDL parser were outside ``make signoff`` in this run. The target
  has run them since 7c65aa9, as in the release 1.1 run on 356caae.
- The kit's extra DRC rules were not run (``decks.extra_rules = false``).
