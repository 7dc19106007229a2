Testbench timed by the clock period
===================================

The testbench now takes every flash timing word that it programs and expects from the clock
period of its run (``+period_ns``), by the rule that the specification gives in Flash timing,
Timing words from the clock period. Before, it held the reset values and the mode 3 words as
constants for 8.695 ns, and its bus check, flash model and scoreboard started with a period of
8.695 ns and a strobe spacing of 12 cycles. A part at another core clock can now be judged by
the same testbench. Release 1.0's RTL, revision 2's RTL patch, the constraints and the flow are
unchanged. The testbench change is commit 16fa284, and the specification, the interface and the
DQ path script are commit ccbf511.

What changed
------------

The package ``tb/nsq_tb_pkg.sv`` computes the mode 0 and mode 3 words and the probe words from the
period. The first reset of every run loads the period and the mode 0 words of the rule into the
bus check, the flash models and the scoreboard, whose defaults are now 0. The bus check and the
flash model fail a first reset that finds nothing loaded, and the bench fails a run without
``+period_ns``. The powerup run expects the rule's mode 0 words at the run's period as the reset
values. The flash model's board delays moved into the package, since two probe rules use them.

The interleave run's two probes have rules of their own. The short turnaround takes tRHW over
tRHOH (15 ns) and tRHZ over the flash model's release of DQ, 24.5 ns after RE# rises, and the run
fails when they no longer leave the six-cycle loop to set the bound. The capture probe takes the
edge before the mode 3 edge where the model's data (24.5 ns after RE# falls) is valid there, else
the edge after it with the RE# low phase one cycle longer. The suspend run's poll gap above 31
cycles is now 330 ns, which is 38 cycles at 8.695 ns as before.

Numbers that stay in ``clk`` cycles are those that the specification fixes in cycles: the
six-cycle status-poll loop, the R/B# bound of 3 cycles and the receive latency of revision 2's
steps, the MBIST run length, and the 20-cycle window after ``host_rst_n`` that covers the channel
flush and a strobe under way. Each has a comment saying so. Busy times, waits and watchdogs were
already in ns.

The words of the rule, as the runs print them (``timing rule at ...`` and ``timing probes at ...``):

============================ ============================ ============================
Word                         8.695 ns                     8.0 ns
============================ ============================ ============================
mode 0 TIMING0 to CONTROL    00066666 2f180e18 0509183a   00076767 32190f19 0509193f
                             00001000                     00001100
mode 3 TIMING0 to TIMING2    00042222 090c0a0c 03050c3a   00042222 090d0a0d 03050d3f
mode 3 TIMING1, tADL 400 ns  2f0c0a0c                     320d0a0d
turnaround probe             09020a0c 0305033a            09020a0d 0305043f
capture probe                00032222                     00052322
poll gap probe (CONTROL)     00002600                     00002a00
============================ ============================ ============================

At 8.695 ns every word equals the constant that the testbench held before. ``make
check-timing-rule`` holds the words at 8.695 ns to the tables of the interface specification and
the specification, and those at 8.0 ns to the specification's. It passed on ccbf511, and its case
(the 8.0 ns words against the interface's table) failed on every register, as it must.

Runs at 8.695 ns
----------------

The twelve runs were built from 16fa284 with ``tb/bench.mk`` and run in parallel on CPUs 0 to 11,
on release 1.0's RTL, and compared with the same runs of the testbench of 3339acf. Every log is
equal line for line apart from the new lines that print the rule, the probes and their words. On
revision 2's patched copy all twelve runs passed as well, with the R/B# lines of the powerup run
equal to those of the revision 2 testbench record (``new level read by clk edge 4:8/8 5:8/8 6:8/8
7:3/8 8:0/8 9:0/8 10:0/8``).

The sign-off's function steps ran on both configurations with the testbench of 16fa284, each
with its own folder: ``taskset -c 0-6 signoff run signoff/nandseq.toml --only
design,bench,gatesim,coverage,mutants --out build/so/tb_func -j 7`` and the same for
``signoff/nandseq_rev2.toml`` on CPUs 7 to 13 (``build/so/tb_rev2``). Both passed every step.

====================== ====================== ====================== ======================
Figure                 runs/signoff.csv       nandseq                nandseq_rev2
====================== ====================== ====================== ======================
bench                  17 of 17               17 of 17               17 of 17
gatesim                24 of 24               24 of 24               24 of 24
bench_flash_mbps       57.38                  57.38                  57.38
bench_cycles           115008                 115008                 115008
bench_mbist_start_ns   348226                 348226                 348226
bench_mbist_end_ns     391926                 391926                 391926
bench window (ns)      117756 to 1117756      117756 to 1117756      117756 to 1117756
mutants                26 of 30, 19 of 20     26 of 30, 19 of 20     26 of 30, 19 of 20
line, branch coverage  98.41%, 96.91%         98.41%, 96.91%         98.41%, 96.91%
rtl_simulation_s       -                      23.3 s                 29.4 s
====================== ====================== ====================== ======================

The mutant and coverage figures of the first column are those of the release 1.2 record, since
runs/signoff.csv keeps only the bench figures. The survivors are mutants 4, 19, 21 and 30 of the
main draw and 110 of the control draw, as before. ``make check-rb-steps`` gave the same step
counts and the same two errors of the two-late copy as in the revision 2 testbench record, and
``make rev2-defects`` passed all 24 MBIST defect runs in the four-state simulator with the new
testbench.

Runs at 8.0 ns
--------------

``make check-period CPUS=0-7 THREADS=8`` (3 min) makes three copies of revision 2 with
``scripts/rev2_source.py`` and runs them at 8.0 ns. Its three further cases, added after ec004c3
and run with ``CPUS=0-13 THREADS=14`` (4.5 min for all six), are below the table.

=========== ================================================= ======================================
Copy        Change                                            Result
=========== ================================================= ======================================
as_built    none                                              powerup fails on the reset values
reset_8ns   reset values of the rule at 8.0 ns                all twelve runs pass
            (tests/cases/rev2_reset_8ns.patch)
mode0_8695  as reset_8ns, and the checkers kept at 8.695 ns   powerup fails on the strobe spacing
            (tests/cases/bench_mode0_8695.patch)
=========== ================================================= ======================================

Revision 2 as patched fails in its powerup run on the check ``TIMING0 reset value`` and its three
companions::

   ERROR 1356.3 ns: TIMING0 reset value: register 10 is 00066666, 00076767 expected under mask ffffffff
   ERROR 1606.3 ns: TIMING1 reset value: register 11 is 2f180e18, 32190f19 expected under mask ffffffff
   ERROR 1856.3 ns: TIMING2 reset value: register 12 is 0509183a, 0509193f expected under mask ffffffff
   ERROR 2106.3 ns: CONTROL reset value: register 13 is 00001000, 00001100 expected under mask ffffffff

Run on all twelve runs in parallel, 11 of them fail, the first strobes in mode 0 with ``tWP:
48.00 ns, mode 0 needs 50.0 ns``. The bscan run passes, since it issues no flash operation.

The test copy, whose only change is the four reset localparams of ``nsq_config``, passes all
twelve runs at 8.0 ns. No run fails, so no bench cause is left. The bench causes found on the way
were those of the design review's T1 and T2, the fixed probe words and the 115 MHz defaults of the
checkers. The mode0_8695 copy puts the second back and fails as T2 predicts::

   ERROR 37636.0 ns: ch0 poll loop: command 90 26.00 cycles after the status capture, bound 25.0
   ERROR 37900.0 ns ch0 bus: data strobes 11.96 cycles apart, 12 expected

The three further cases check the bench's own guards on the test copy at 8.0 ns. The powerup run
without ``+period_ns`` (case no_period) ended BENCH FAIL on "no +period_ns for clk". With the load
at the first reset taken out (no_load, tests/cases/bench_no_load.patch) both bus checks and both
flash models failed on "no timing loaded at the first reset". With both interleave probes taking
the mode 3 words (probe_words, tests/cases/bench_probe_words.patch) the interleave run failed on
both guards::

   ERROR 659756.3 ns: the short turnaround no longer leaves the poll loop to set the bound
   ERROR 818256.3 ns: the capture probe equals the mode 3 word

The workload of the test copy at 8.0 ns gives flash_mbps 62.34 (cycles 125000, window 118,756 to
1,118,756 ns), against 57.38 at 8.695 ns. The sign-off's bench step ran on the test copy at 8.0 ns
through a temporary configuration in build/ whose design description differs from the copy's
only in the clock's period_ns and target_ns (``signoff run build/tmp/p8/nandseq_8ns.toml --only
design,bench --out build/so/p8_bench -j 3`` on CPUs 0 to 2), beside revision 2 at 8.695 ns on
CPUs 4 to 6. Both passed 17 of 17 items, the clock item reading "period_ns is 8.0; the runs
applied 8.0 ns".

The 40 s limit
~~~~~~~~~~~~~~

The sign-off's figure rtl_simulation_s was 24.4 s at 8.0 ns and 25.7 s at 8.695 ns in that pair
of runs, 15.6 and 14.3 s under the 40 s of the design description. ``make -f tb/bench.mk bench``
now prints the elapsed time and the simulator's CPU time of its runs together with the margin.
Its build is not the sign-off's, and on this machine its sums moved by a third between repeats
of the same build:

====================== ========== ========= ====================== ======================
Runs, one CPU each     Period     Repeats   Elapsed together       Margin
====================== ========== ========= ====================== ======================
release 1.0            8.695 ns   3         32.5 to 36.7 s         +7.5 to +3.3 s
revision 2             8.695 ns   2         33.4 and 45.9 s        +6.6 and -5.9 s
test copy              8.0 ns     6         31.2 to 47.1 s         +8.8 to -7.1 s
====================== ========== ========= ====================== ======================

Where the target printed both, the simulator's own CPU time was within 0.1 s of the elapsed time,
so the spread is the machine's and not the bench's. The sign-off's figure is the one that the limit applies to.

RTL constants tied to 115 MHz
-----------------------------

The RTL was read for constants that stand for a time, besides the four reset localparams of
``nsq_config`` (TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, POLL_RESET) that the test copy
changes:

* ``nsq_timing_gen`` resets its own copies of the applied timing to the same mode 0 values (phases
  and capture 6, tRHW 24, tRHZ 24, tCS 9, poll gap 16). They take the values of ``nsq_config`` one
  cycle after reset, before any strobe can start, so the test copy passes with them, and no run
  can see them. A part at another clock must change them with ``nsq_config``'s.

Nothing else was found. The waits of the microcode are all TIMING1 and TIMING2 timers, with no
fixed count of cycles. The remaining constants count bytes, words, pipeline stages or
synchronizer stages. The constraints (``clk`` at 8.695 ns) and the specification's budgets at
8.695 ns, among them the DQ capture margin below, also tie the design to its clock, but they are
not RTL.

DQ capture
----------

Correcting the capture arithmetic needed the delay of the DQ input paths, which ``make
dq-capture`` measures on revision 2's hand-off views at each corner, one corner a session. The DQ
inputs have no delay cells. Each bit passes the isolation gate and the scan flop's multiplexer,
and bits 4 to 7 also two or four inverters that the repair put in, at least 0.165 ns at the fast corner (ch0_dq[3]) and at
most 0.669 ns at the slow corner. The clocks of the RE# registers and of the capture registers
arrive within 0.02 ns of each other. Release 1.0's final database with its own parasitics gave the
same least delay within 0.006 ns::

   dq_least corner=fast min=0.165 bit=ch0_dq[3] min_cells=0.145 cells_bit=ch1_dq[1]
   dq_hold period=8.695 margin=-0.225 without_path=-0.390
   FAIL dq_capture: mode 3 capture hold margin -0.225 ns at 8.695 ns

With ``DQ_PERIOD=8.0`` the same run passes with a margin of +1.165 ns. The script also failed as
it must with a wrong pad pin name, a wrong register pin name and a missing SPEF. The miss at
8.695 ns stands in ``signoff/pending`` as ``dq_capture_hold``. The fast corner's rising arc of the
input pad, 0.05 to 0.15 ns in these runs, is shorter than the 0.8 ns that the specification's
budget takes, so the budget is optimistic by up to 0.7 ns as well.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of ccbf511 under ``env -i`` (no HOME, so the script made an
empty one), started on CPUs 8 to 14, with the targets pinning their own work to CPUs 0 to 7. It
passed 10 of 10 steps in 739 s, among them the new ``check-timing-rule`` (20 s). It ran again
the same way on a clean clone of efb1081, which adds the further cases of ``make
check-period``, and passed 10 of 10 steps in 722 s. The commits after efb1081 change this record
only.

Not run or not passed
---------------------

* ``make dq-capture`` fails at 8.695 ns, as listed.
* The four-state bench (``bench4``), the queue-depth runs and the receive-latency runs were not
  run with the new testbench. The MBIST defect runs, which use the four-state simulator, were.
* No part at 8.0 ns exists, so the test copy was not synthesized, placed or timed.
