MBIST with a defective macro
============================

The testbench's MBIST run only ever saw ten passing macros, so nothing showed that a failing
macro is reported as that macro. Four runs plant one defect in one SRAM model and check the
MBIST data register and the macro's BIST pins. The RTL is unchanged. ``make signoff`` runs them
on revision 2's synthesized and final netlists in the four-state simulator, and fails when one
of them fails.

Defects
-------

=================== ================================ ========================================== ==========
Run                 Macro                            Defect                                     Fail bit
=================== ================================ ========================================== ==========
mbist_ucode_stuck   ``u_core.u_ch0.u_seq.u_ucode``   bit 17 of word 0x5A stuck at 1             2 (005)
mbist_ucode_alias   ``u_core.u_ch1.u_seq.u_ucode``   words 0x2C and 0xAC select one word        7 (081)
mbist_bank_stuck    ``u_core.u_ch1.u_buf.u_bank3``   read data bit 30 stuck at 0, every word    11 (801)
mbist_bank_alias    ``u_core.u_ch0.u_buf.u_bank2``   words 0x0C3 and 0x1C3 select one word      5 (021)
=================== ================================ ========================================== ==========

The register value expected in each run is in parentheses: that fail bit and done, with running
low. ``nsq_tb_sram_defect`` is bound into the kit's behavioral SRAM core, which the kit's
RM_IHPSG13_1P models instantiate under each wrapper. At every falling edge of ``clk`` it sets
the stuck cell in the model's memory array, clears the stuck bit in its read register, or copies
a newly written word of a pair into the other, so the next access at the rising edge meets the
defect. The instance that takes the defect is found by a part of its path (for example
``u_ch0.u_seq.u_ucode.u_mem``), which reads the same in the RTL and in a flat netlist, where the
macro's escaped instance name holds the whole hierarchy. A run fails if the defect reached other
than one model or never changed it.

Each run also checks the run's length at the defective macro's BIST pins against the test
structures section of the specification: 10 accesses a word (5,120 for a bank, 2,560 for the
microcode SRAM, which is selected below address 256), the first and last access 5,120 cycles
apart, and the enable two cycles before the first access and four after the last, 5,126 cycles
in all. Done is only visible through a scan, so the whole run is checked loosely: done must be
read at least 5,133 cycles after the request's Update-DR and at most two scans later.

Why the runs are not in design.json
-----------------------------------

The sign-off's design check refuses a bind into the design, and the bench already has the
twelve runs that it allows. With the injector in design.json::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/nsq_tb_sram_defect.sv:112 bind SRAM_1P_behavioral_bm_bist
   pass bench/runs: 12 runs (at most 12)

The four runs therefore have builds of their own, and the sign-off's gate simulation does not
run them. The sign-off bench without the injector still passes, and a defect run on that build
fails because the defect reaches no model.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Runs
   * - ``make -f tb/bench.mk bench-defects``
     - the four runs on the RTL in Verilator
   * - ``make -f tools/sim.mk bench4-defects``
     - the four runs in four states on the RTL, or on the netlist ``SIM4_NETLIST`` with the
       kit's cell models and no specify blocks, from the start ``SIM4_START``; ``SIM4_SRC`` names
       a patched copy with its own ``rtl`` and ``tb`` folders, which then also comes first on the
       include path
   * - ``make rev2-defects``
     - the four runs on revision 2's patched copy (``build/rev2/src``) and on each of its two
       netlists from X, a random start (seed 1) and all ones, 24 runs in six cases, four cases
       at a time on ``CPUS``

``make signoff`` runs ``rev2-defects`` after the own checks and fails when any run fails. The
synthesized netlist is ``build/rev2/synth/nandseq.v``, the file that the revision 2 sign-off
configuration names as its synthesized netlist. That configuration names no final netlist, only
the final DEF, from which the sign-off writes its own. The final netlist of the target is
``6_final.v``, which the flow's final report stage of ``make rev2-eco`` writes from the same
database as that DEF, so it is in place before the sign-off target's recipe starts. The hand-off
netlist is written only later in ``make signoff``, by ``make handoff``, and differs from
``6_final.v`` by its 96 bond pads and 16 antenna diodes, which carry no logic.

Results on revision 2
---------------------

The runs are of commit d7ef45f, on the databases of the release build. ``make rev2-src`` and
``rev2-synth`` found their inputs unchanged, and the content stamps of the layout match the
sources of d7ef45f apart from the build folder's path. The layout was not remade. The build
folder was a copy, and those stamps hold the absolute path of the folder in which it was built,
so make would have rerun the flow from the floorplan. The command, on CPUs 8 to 11 of an AMD
EPYC host that carried a load of about 8 to 11 from other jobs::

   make rev2-defects CPUS=8-11 -o rev2-eco

It passed in 295 s. Every run ended with BENCH PASS and read the expected fail bit, with done,
and no other:

==================== ========== ============================= =============================
Run                  Expected   Synthesized (X, random, 1)    Final (X, random, 1)
==================== ========== ============================= =============================
mbist_ucode_stuck    005        005, 005, 005                 005, 005, 005
mbist_ucode_alias    081        081, 081, 081                 081, 081, 081
mbist_bank_stuck     801        801, 801, 801                 801, 801, 801
mbist_bank_alias     021        021, 021, 021                 021, 021, 021
==================== ========== ============================= =============================

All 24 runs gave 5,126 enable cycles, 2 before the first access and 4 after the last, and done
read 5,282 cycles after the request, the figures of the earlier runs below. The count of changes
by the defect depends on the start: the stuck cell of mbist_ucode_stuck made 3 changes from all
ones and 4 otherwise, and the stuck read bit of mbist_bank_stuck 1,024 from the random start and
1,025 otherwise. Lines from the final netlist's case from X::

   final-x mbist_ucode_stuck     4.5 s  BENCH PASS
   final-x mbist_ucode_alias     2.9 s  BENCH PASS
   final-x mbist_bank_stuck      4.4 s  BENCH PASS
   final-x mbist_bank_alias      3.6 s  BENCH PASS

   1200.0 ns: defect DEFECT_ALIAS in nsq_tb.dut.u_core.u_ch0.u_buf.u_bank2.u_mem.i_SRAM_1P_behavioral_bm_bist.u_defect
   48510.3 ns: MBIST with words 0x0C3 and 0x1C3 as one in ch0 bank 2: status 021, 5120 accesses, enable for 5126 cycles, 2 before the first access and 4 after the last, done read 5282 cycles after the request, 5 changes by the defect

Run times, each run on one thread:

=================================== ================
Case                                Per defect run
=================================== ================
synthesized netlist from X          1.5 to 2.5 s
synthesized netlist, random start   40.5 to 49.0 s
synthesized netlist, all ones       32.5 to 45.4 s
final netlist from X                2.9 to 4.5 s
final netlist, random start         55.0 to 76.6 s
final netlist, all ones             64.4 to 76.0 s
=================================== ================

The cases from a two-state start dominate, and the two of the final netlist, which start last,
set the target's time. A first pass of the same target with four threads a run passed in 246 s.
A single run (mbist_bank_alias, synthesized netlist, random start) took 33.6 s on one thread and
33.0 s on four, so each run now takes one thread. Between the two passes the time of one run
differed by up to a factor of 1.7 (final netlist from all ones, mbist_bank_stuck, 44.0 and
72.6 s), so the times say little more than their order.

The patched copy's RTL in four states (``make -f tools/sim.mk bench4-defects
SIM4_SRC=build/rev2/src``) also passed all four runs, in 0.7 to 0.8 s each. As a check of the
choice of final netlist, the hand-off netlist of ``build/nandseq/handoff_rev2`` passed all four
from X, 2.0 to 2.5 s each.

Bad inputs
----------

The target was seen to fail on each of these inputs, which lie under ``build/defects/bad`` and
are not committed. The first three were run from X only (``SIM4_STARTS=x``), in two commands on
CPUs 8 and 9 and on CPUs 10 and 11. Every failing case printed its runs and make's error, and
``make rev2-defects`` exited with 2 each time.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Input
     - Result
     - Line
   * - testbench copy that expects ch0 bank 3 (041) in mbist_bank_alias, both netlists
       (``REV2_DEFECT_SRC``)
     - mbist_bank_alias fails on both, the other runs pass
     - ``status 021, 041 expected (fail bit of the ch0 bank 3 only, done)``
   * - final netlist with the macro of ch0 bank 2 renamed (``u_mem`` to ``u_ram``), so that no
       model takes the defect
     - mbist_bank_alias fails, the other runs pass
     - ``the defect reached 0 macro models, 1 expected``, ``the run never met the defect``,
       ``status 001, 021 expected``
   * - release 1.0's final netlist (``eco/6_final.v``)
     - all four fail
     - ``ID: register 00 is 4e530001, 4e530002 expected under mask ffffffff``
   * - a netlist file that does not exist
     - every case fails before the simulator starts
     - ``final-x no netlist 'build/defects/bad/missing.v'``
   * - ``REV2_DEFECT_NETLISTS`` empty
     - fails
     - ``bench4-defect-cases: no netlist given``

Earlier runs
------------

The runs of commit e790ae6 (testbench of af85234) were of release 1.0's sources on the layout
that the second whole sign-off took, before the release build. They passed on the RTL in two and
four states, and on its synthesized netlist and the final netlist that the flow wrote with the
ECO stage's DEF, each from X, a random start (seed 1) and all ones, with the same status values
and figures as above. The final netlist as the sign-off exports it from that DEF passed from X.
Each check of the defect runs was then seen to fail once on a changed copy of the testbench, in
four states on the RTL: each run expecting the neighbouring macro, 5,121 march cycles, a lead of
3 cycles, a run of at least 5,300 and at most 5,000 cycles plus two scans, and a path that names
no macro. The mbist run itself took 2.0 s on the RTL, and 2.95 to 3.28 s on each netlist in the
sign-off's gate simulation.

Open and unchecked
------------------

- The defect runs are outside the sign-off's bench, gate simulation, coverage and mutants, and
  outside CI. They run on netlists with the kit's cell models, not with the sign-off's cell
  models from Liberty, and from one random start where the gate simulation takes three.
- Release 1.0's netlists of the release build were not given the defect runs with release 1.0's
  testbench, and the Verilator build of the patched copy (two states on the RTL) was not run.
- The run above took revision 2's netlists of release 1.1's ECO. The release 1.2 run on 76b989e
  ran the step inside ``make signoff`` on that release's netlists, and all 24 runs passed with
  BENCH PASS and exit status 0, from X in 0.6 to 2.6 s and from a random start or all ones in
  13.5 to 38.8 s (release 1.2 record). Since then the simulator's exit status is judged as well.
- One macro of each kind takes each defect. The other eight macros were not given a defect.
- From the synchronized request to done the RTL takes 5,131 cycles, read with a temporary
  probe that was not committed. The specification gives about 5,133, which the testbench checks
  only through the scan bound above.
