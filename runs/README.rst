Runs
====

Every run of the flow, the testbench and the equivalence check that decided something is listed
here, with the record that gives its cause, fix and report lines. Figures at synthesis and
placement rest on estimated parasitics (marked est.). Figures after routing are marked as
extracted only where the run extracted them. A dash means that the run did not measure the
figure or that no record of it was kept. WNS and TNS are setup slack at the slow corner unless the
record says otherwise, over all clock groups unless the entry names one. The DRC column gives the router's violations, except for the whole sign-off and release runs
and the run of the kit's extra rules on revision 2, which ran the kit's DRC decks. The tools behind each step are named in the tools
folder.

.. list-table::
   :header-rows: 1
   :widths: 16 9 14 11 11 8 9 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - synthesis 1 (`synthesis`_)
     - after 1416113
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 31,474 instances, 0.547 mm2 of cells
   * - synthesis after the constraint fixes (`synthesis`_)
     - not recorded
     - synthesis
     - -1.67 est.
     - -113.7 est.
     - -
     - -
     - -
     - 31,431 instances, 0.545 mm2 of cells
   * - synthesis at 60c4e5a (`synthesis`_)
     - 60c4e5a
     - synthesis
     - -1.72 est.
     - -183.6 est.
     - -
     - -
     - -
     - 31,508 instances, 0.546 mm2 of cells
   * - depth sweep (`synthesis`_)
     - e2b95b8
     - synthesis at depths 4 to 8
     - -
     - -
     - -
     - -
     - -
     - 29,687 to 33,243 instances
   * - placement 1 (`placement`_)
     - 0be7103
     - detailed placement
     - -2.05 est.
     - -159.9 est.
     - -
     - -
     - -
     - -
   * - placement at 60c4e5a (`placement`_)
     - 60c4e5a
     - detailed placement
     - -2.30 est.
     - -126.7 est.
     - -
     - -
     - -
     - -
   * - clock tree, untuned (`clock tree`_)
     - 60c4e5a
     - clock tree
     - -3.76 est.
     - -168 est.
     - -
     - -
     - -
     - -
   * - route trial (`routing`_)
     - 60c4e5a
     - detailed route
     - -2.18 (tdo) est.
     - -2.24 est.
     - -
     - none
     - 0
     - -
   * - RTL timing, start (`rtl timing`_)
     - 60c4e5a
     - placement
     - -2.32 clk est.
     - -115.0 clk est.
     - -
     - -
     - -
     - 31,508 cells
   * - RTL timing (`rtl timing`_)
     - e2b95b8
     - placement
     - -0.29 clk est.
     - -1.7 clk est.
     - -
     - -
     - -
     - 33,243 cells
   * - RTL timing (`rtl timing`_)
     - 0e89f99
     - placement
     - -0.25 clk est.
     - -0.3 clk est.
     - -
     - -
     - -
     - 33,937 cells
   * - RTL timing, final (`rtl timing`_)
     - 8990d81
     - placement
     - -0.34 clk est.
     - -6.0 clk est.
     - -
     - -
     - -
     - 33,893 cells
   * - clock tree with trunk (`clock tree`_)
     - 460afb6
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - spares 2.27%
   * - routing and decap (`routing`_)
     - 1407ff4
     - detailed route, fill
     - -
     - -
     - -
     - none
     - 0
     - decap 60%
   * - final rebuild, tree (`final layout`_)
     - working tree, 07:01
     - clock tree and repair
     - -2.26 (tdo) est.
     - -2.3 est.
     - +0.100
     - -
     - -
     - -
   * - final rebuild, global route (`final layout`_)
     - working tree, 07:01
     - global route and repair
     - -2.27 (tdo) est.
     - -2.3 est.
     - +0.100
     - 0
     - -
     - -
   * - final rebuild, routed (`final layout`_)
     - working tree, 07:01
     - detailed route, base final
     - -2.98 extracted
     - -20.2 extracted
     - -
     - 0
     - 0 (router)
     - -
   * - final rebuild, ECO (`final layout`_)
     - working tree, 07:01
     - routed setup ECO, GDS with fill
     - -3.10 (tdo), slow corner
     - -18.6
     - +0.20
     - -
     - 0 (router)
     - -
   * - sign-off slack and electrical (`final layout`_)
     - working tree, 07:01
     - sign-off slack, electrical: failed
     - +0.448 at registers, -1.98 at tdo (func), -19.1 shift, -4.37 bscan
     - -
     - +0.053
     - -
     - -
     - -
   * - whole sign-off (`whole sign-off`_)
     - 83f8be0, constraints of feb902e
     - sealed, filled GDS: SIGNOFF FAIL
     - -3.41 (tdo), -19.1 shift, -4.37 bscan, +0.45 at registers
     - -
     - -0.38 (host inputs)
     - -
     - front end 0, Pad.fR only, density stopped
     - -
   * - second whole sign-off (`second whole sign-off`_)
     - 8980f41
     - sealed, filled GDS: SIGNOFF OPEN, 27 passed
     - -2.553 (tdo), +0.671 at registers
     - -2.553 (tdo)
     - +0.035 (fast)
     - 0
     - 0 markers, 591 rules with density
     - 794,996 um2 of cells, 40.4%
   * - power at both loads (`power`_)
     - abaf781, layout of 04ee799
     - power and static drop, MBIST heavier (0.41% on VDD)
     - -
     - -
     - -
     - -
     - -
     - -
   * - host_rx_ready (`host link`_)
     - 941f39f
     - constraint checks, every mode
     - -
     - -
     - -
     - -
     - -
     - -
   * - exceptions (`exceptions`_)
     - layout of 8980f41, constraints of 9914772 and after
     - exception reach in every mode; early run, 22 exceptions and 13,074 excepted endpoints, then
       24 and 1,110
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench 1 (`bench`_)
     - 0e25699 bench
     - testbench, 0 of 12 passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench (`bench`_)
     - 8990d81 working tree
     - testbench, 17 of 17 passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench and mutants (`bench`_)
     - 4af56f7
     - testbench 12 of 12, mutants 26 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - equivalence (`equivalence`_)
     - 36bb197
     - equivalence, proved
     - -
     - -
     - -
     - -
     - -
     - -
   * - DQ pad load (`dq pad load`_)
     - layout of 8980f41, checked at 9914772
     - electrical check and extraction of the pad nets
     - -
     - -
     - -
     - -
     - -
     - -
   * - MBIST defects (`mbist defects`_)
     - d7ef45f, release build (earlier: e790ae6, layout of 8980f41)
     - four defect runs on revision 2's synthesized and final netlists from X, a random start and
       all ones, 24 of 24 passed (earlier: RTL and both netlists of 8980f41)
     - -
     - -
     - -
     - -
     - -
     - -
   * - boundary scan (`boundary scan`_)
     - testbench of this record on 0ca18cd, layout of the release build
     - bscan on the RTL and both netlists, gate-level 24 of 24
     - -
     - -
     - -
     - -
     - -
     - -
   * - TDO, third attempt (`tdo`_)
     - 12b978a
     - slack and electrical on the routed layout
     - -2.516 (tdo)
     - -2.516 (tdo)
     - -
     - -
     - -
     - -
   * - first release run (`release sign-off`_)
     - a8c44e2
     - sealed, filled GDS: SIGNOFF FAIL on global Activ and GatPoly density
     - -2.516 (tdo), +0.382 at registers
     - -2.516 (tdo)
     - +0.046 (fast)
     - 0
     - AFil.g and GFil.g, no decap cells left by the ECO
     - -
   * - release sign-off (`release sign-off`_)
     - d1550cb
     - sealed, filled GDS: SIGNOFF OPEN, 27 passed
     - -2.516 (tdo), +0.382 at registers
     - -2.516 (tdo)
     - +0.046 (fast)
     - 0
     - 0 markers, 591 rules with density
     - 782,988 um2 of cells, 40.1%
   * - spare cells (`spare cells`_)
     - bf0cc5a, case 82b1046
     - spare-cell check on release 1.0 and revision 2, failing case
     - -
     - -
     - -
     - -
     - -
     - unused spares 2.12% and 166.3 um (1.0), 2.11% and 265.8 um (rev 2, fail)
   * - revision 2 testbench (`revision 2 bench`_)
     - ba189d1
     - testbench of revision 2, 12 of 12 on the patched RTL, failing on seven bad copies
     - -
     - -
     - -
     - -
     - -
     - -
   * - 16 KB derivative testbench (`bench 16k`_)
     - 539987e
     - testbench of the derivative, 16 of 16 runs on its RTL and on revision 2's, failing on four bad copies, passing on one boundary copy
     - -
     - -
     - -
     - -
     - -
     - -
   * - revision 2 ECO (`revision 2 eco`_)
     - 356caae
     - metal-only ECO on release 1.0's final database: 5 spares, 20 nets rerouted, frozen 11 of 11
     - -2.516 (tdo), +0.382 at registers
     - -2.516 (tdo)
     - +0.046 (fast)
     - 0
     - 0 markers, 591 rules; extra rules 0 markers, 292 rules
     - 782,988 um2 of cells, no cell added, removed or moved
   * - release 1.1 sign-off (`release 1.1 sign-off`_)
     - 356caae
     - both configurations: SIGNOFF OPEN, 27 passed (1.0) and 28 passed (revision 2)
     - -2.516 (tdo), +0.382 at registers
     - -2.516 (tdo)
     - +0.046 (fast)
     - 0
     - 0 markers, 591 rules with density
     - 782,988 um2 of cells, 40.1%
   * - revision 2 R/B# steps (`revision 2 bench`_)
     - f6de176
     - testbench of revision 2 with R/B# steps, 12 of 12; a copy one cycle late passes, two late fails
     - -
     - -
     - -
     - -
     - -
     - -
   * - revision 2 ECO, Via4 and Metal5 held (`revision 2 eco`_)
     - 21fb59b
     - release 1.2's first run: frozen 13 of 13, but electrical failed on two weak drivers' slew
     - -2.516 (tdo)
     - -2.516 (tdo)
     - -
     - 0
     - 0 markers, 591 rules; extra rules 0 markers, 292 rules
     - 4 pins 0.19 ns over the 2.507 ns slew limit
   * - release 1.2 sign-off (`release 1.2 sign-off`_)
     - 76b989e
     - both configurations: SIGNOFF OPEN, 27 passed (1.0) and 28 passed (revision 2); spare groups by rule
     - -2.515 (tdo), +0.382 at registers
     - -2.515 (tdo)
     - +0.046 (fast)
     - 0
     - 0 markers, 591 rules with density; extra rules 0 markers, 292 rules (same GDS)
     - 782,988 um2 of cells; spares 2.11%, 234.8 um
   * - testbench by clock period (`bench by period`_)
     - 16fa284
     - function steps of both configurations, figures unchanged; revision 2 at 8.0 ns fails on
       its reset values, a test copy with 8.0 ns reset values passes all twelve runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - 125 MHz grade, synthesis (`grade 125`_)
     - 023abbb
     - synthesis at 8.0 ns
     - -2.37 est.
     - -239.5 est.
     - -
     - -
     - -
     - 33,972 cells, 7,189 registers
   * - 125 MHz grade, release 1.0's floorplan (`grade 125`_)
     - working tree on 023abbb
     - global route
     - +0.331 after the tree, est. (512x32 read)
     - -
     - -
     - 0
     - -
     - -
   * - 125 MHz grade, capture strips (`grade 125`_)
     - b5cb41e
     - GDS, ECO found nothing to repair
     - +0.344 (ECO's estimate)
     - 0
     - -
     - 0
     - 0
     - -
   * - 125 MHz grade sign-off (`grade 125`_)
     - b5cb41e
     - whole sign-off, 27 checks pass
     - -2.518 (tdo); +0.078 clk
     - -2.52
     - +0.032
     - -
     - 0 (591 rules)
     - 781,986 um2 of cells
   * - DQ capture on the views (`dq capture`_)
     - 2ae57ab
     - hand-off views of all three databases
     - -
     - -
     - -
     - -
     - -
     - -
   * - DQ capture in modes 3 and 0 (`dq capture`_)
     - 9266d26
     - hand-off views of all three databases, both drivers, the host's mode 0 word
     - -
     - -
     - -
     - -
     - -
     - -
   * - 125 MHz grade, the kit's extra DRC rules (`grade 125`_)
     - 96b9fa3
     - drc only, extra rules with the main rules and density, 3,354 s
     - -
     - -
     - -
     - -
     - 0 markers in each of six parts of the maximal rule set
     - -
   * - routed timer of the 16 KB derivative's flow on the 125 MHz grade's layout (`flow timer`_)
     - 8d2086f
     - ECO stage's timing, router's extraction at 1.00 and at 1.10 of the rules' capacitance
     - +0.344 before, +0.091 after; sign-off +0.078
     - 0
     - -
     - -
     - -
     - -
   * - 16 KB derivative, scratch netlist, first floorplan (`floorplan 16k`_)
     - bc1e805
     - global route
     - +0.253 after the tree, est. (1024x32 read)
     - -
     - -
     - 1
     - -
     - -
   * - 16 KB derivative, scratch netlist, gap mouths kept clear (`floorplan 16k`_)
     - 8c5d590
     - detailed route
     - +0.283 at the global route, est. (1024x32 read)
     - -
     - -
     - 0
     - 0
     - -
   * - 16 KB derivative, its own netlist, early bank clocks (`floorplan 16k`_)
     - 3245888
     - detailed route
     - -4.07 (tdo); +0.336 clk, extracted with nominal rules
     - -
     - +0.052 fast
     - 0
     - 0
     - 37,548 cells, utilization 0.543
   * - 16 KB derivative, spares at 210 um (`sign-off 16k`_)
     - working tree on 647e944
     - own checks on the final database
     - -
     - -
     - -
     - 0
     - -
     - spares 1.39%, 163.8 um; fails
   * - 16 KB derivative, second spare flop, first ECO (`sign-off 16k`_)
     - working tree on 647e944
     - ECO stopped in detailed placement (DPL-0038)
     - -0.006 (ECO's estimate)
     - -
     - -
     - -
     - -
     - spares 2.30% at placement
   * - 16 KB derivative, decap held in the ECO (`sign-off 16k`_)
     - 154627a
     - sign-off by parts: layout, function, power and IR at both loads
     - -2.487 (tdo); +0.079 clk
     - -2.49
     - +0.046 (fast)
     - 0
     - 2 markers, GFil.g and M5Fil.h
     - 853,864 um2 of cells, utilization 54.7%
   * - 16 KB derivative, fill with GatPoly rows and Metal5 over the banks (`sign-off 16k`_)
     - 1645ddd
     - DRC with the extra rules and LVS on the new GDS
     - -
     - -
     - -
     - -
     - 0 markers with the extra rules; LVS 24 of 24
     - -
   * - 16 KB derivative, clean checkout, whole sign-off (`sign-off 16k`_)
     - 9968413
     - ``make signoff-d16k SIGNOFF_ARGS=--record``: SIGNOFF OPEN, 27 passed
     - -2.487 (tdo); +0.079 clk
     - -2.49
     - +0.046 (fast)
     - 0
     - 0 markers with the extra rules, 2,942 s
     - 853,864 um2 of cells
   * - release 1.3 sign-off (`release 1.3 sign-off`_)
     - 66fd8c6
     - ``make signoff --record``, release 1.0, revision 2 and the grade: SIGNOFF OPEN, 26, 27 and 26 passed
     - -2.518 to -2.515 (tdo); +0.382 and +0.078 clk
     - -2.52
     - +0.032 (grade)
     - -
     - 0 (591 rules)
     - -
   * - 16 KB derivative, TDO edge check on the final netlist (`sign-off 16k`_)
     - 00ebca1
     - ``make d16k-bsdl-netlist`` and ``d16k-tdo-case``
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.4 sign-off (`release 1.4 sign-off`_)
     - 00ebca1
     - ``make signoff --record``, all four configurations: SIGNOFF OPEN, 27, 28, 27 and 27 passed
     - -2.518 to -2.487 (tdo); +0.382, +0.078 and +0.079 clk
     - -2.52
     - +0.032 (grade), +0.046
     - -
     - 0; 0 with the extra rules on the derivative, 2,615 s
     - 853,864 um2 of cells (derivative)
   * - revision 2 new layout, corrected sources (`corrections rev2`_)
     - 7ae19c2
     - ``make rev2-gds``, timing ECO
     - -2.811 (ch1_dq[5], boundary update stage)
     - -
     - -0.34
     - -
     - -
     - -
   * - revision 2, kit multiplexer for the EXTEST selection (`corrections rev2`_)
     - e916a62
     - ``make rev2-gds``; sign-off in the working tree: clocks and mutants failed
     - +0.631 ECO; -2.494 (tdo)
     - -
     - +0.060
     - -
     - 0
     - 798,724 um2 of cells
   * - revision 2, tck leaf buffers sized (`corrections rev2`_)
     - df25b7d
     - ``make rev2-gds``; ``--only clocks,slack,frozen``
     - +0.622 ECO; -2.494 (tdo)
     - -
     - -
     - -
     - -
     - -
   * - 125 MHz grade and 16 KB derivative, corrected sources (`corrections rev2`_)
     - e916a62
     - ``make g125-gds``, ``d16k-gds``; derivative signed off in the working tree
     - +0.302 and +0.057 ECO; -2.486 and -2.516 (tdo)
     - -
     - +0.069, +0.046
     - -
     - 0 (derivative, extra rules)
     - 860,274 um2 of cells (derivative)
   * - release 1.5 sign-off (`release 1.5 sign-off`_)
     - d7ffd68
     - ``make signoff --record``, all four configurations: SIGNOFF OPEN, 27, 28, 27 and 27 passed
     - -2.516 to -2.494 (tdo); +0.382, +0.911, +0.053 and +0.078 clk
     - -2.52
     - +0.046, +0.081, +0.069, +0.046
     - -
     - 0; 0 with the extra rules on the derivative
     - 860,274 um2 of cells (derivative)
   * - DQ capture boxes and path delays, trials (`corrections release 1.6`_)
     - 83cee2c
     - ``make g125-handoff``, ``d16k-handoff``, ``rev2-handoff`` at 4 threads; ``make dq-capture``
     - +0.115 to +0.554 DQ setup; +0.005 to +0.216 DQ hold
     - -
     - -
     - -
     - 0
     - -
   * - release 1.6 sign-off (`release 1.6 sign-off`_)
     - f7a88fc, 623e225
     - ``make signoff --record`` (release 1.0, derivative), then revision 2 and the grade again: SIGNOFF OPEN, 27, 28, 27 and 27 passed
     - -2.515 to -2.501 (tdo); +0.382, +0.036, +0.113 and +0.058 clk
     - -2.52
     - +0.046, +0.027, +0.046, +0.032
     - -
     - 0; 0 with the extra rules on the derivative
     - 865,296 um2 of cells (derivative)
   * - held completion, trials 1 to 3 (`corrections release 1.7`_)
     - 1f4e091, d156ff5
     - ``make rev2-eco``, ``g125-eco``, ``d16k-eco`` in the working tree; the routed timer before the ECO
     - trial 1: +0.071, -0.826 and -1.022 clk (derivative -0.361 after ECO); trial 3: +0.797, +0.501 and +0.470 clk
     - -
     - -
     - 0 (trial 3)
     - 0
     - -
   * - release 1.7 sign-off (`release 1.7 sign-off`_)
     - d156ff5
     - revision 2, the grade and the derivative from a clean checkout: SIGNOFF OPEN, 28, 27 and 27 passed
     - -2.537 to -2.493 (tdo); +0.827, +0.508 and +0.462 clk
     - -2.54
     - +0.044, +0.045, +0.035
     - -
     - 0; 0 with the extra rules on all three (revision 2 and the grade with ``--only drc``)
     - 863,350 um2 of cells (derivative)
   * - core ring and release 1.0's clock leaves (`corrections release 1.8`_)
     - 1a3fd0b, aad8d3d, b5c3b56
     - release 1.0's layout with the 5 um ring, signed off at each commit; the own TopMetal2 check on release 1.7's ring
     - +0.70, +0.69 and +0.79 clk (ECO timer, tdo aside)
     - -
     - -
     - -
     - 0; TM2.bR: 2 markers on release 1.7's ring, 0 on the new one
     - -
   * - release 1.8 sign-off (`release 1.8 sign-off`_)
     - 1a3fd0b, aad8d3d, b5c3b56
     - all four configurations from clean checkouts: SIGNOFF OPEN, 27, 28, 27 and 27 passed
     - -2.520 to -2.499 (tdo); +0.505, +0.798, +0.496 and +0.488 clk
     - -2.52
     - +0.041, +0.033, +0.038, +0.026
     - -
     - 0; 0 with the extra rules on revision 2, the grade and the derivative; TM2.bR 0 on all four
     - 863,457 um2 of cells (derivative)

Records
-------

.. _synthesis: synthesis.rst
.. _placement: placement.rst
.. _rtl timing: rtl_timing.rst
.. _clock tree: clock_tree.rst
.. _routing: routing.rst
.. _host link: host_rx_ready.rst
.. _bench: bench.rst
.. _equivalence: equivalence.rst
.. _final layout: final_layout.rst
.. _whole sign-off: signoff_full.rst
.. _power: power.rst
.. _second whole sign-off: signoff_second.rst
.. _dq pad load: dq_pad_load.rst
.. _boundary scan: bscan.rst
.. _exceptions: exceptions.rst
.. _tdo: tdo.rst
.. _release sign-off: signoff_release.rst
.. _mbist defects: mbist.rst
.. _spare cells: spare_cells.rst
.. _revision 2 bench: rev2_bench.rst
.. _revision 2 eco: eco_rev2.rst
.. _release 1.1 sign-off: signoff_release11.rst
.. _release 1.2 sign-off: signoff_release12.rst
.. _release 1.3 sign-off: signoff_release13.rst
.. _release 1.4 sign-off: signoff_release14.rst
.. _bench by period: bench_period.rst
.. _grade 125: grade125.rst
.. _dq capture: dq_capture.rst
.. _flow timer: flow_timer.rst
.. _floorplan 16k: floorplan_16k.rst
.. _bench 16k: bench_16k.rst
.. _sign-off 16k: nandseq_16k.rst
.. _corrections rev2: corrections_rev2.rst
.. _release 1.5 sign-off: signoff_release15.rst
.. _corrections release 1.6: corrections_release16.rst
.. _release 1.6 sign-off: signoff_release16.rst
.. _corrections release 1.7: corrections_release17.rst
.. _release 1.7 sign-off: signoff_release17.rst
.. _corrections release 1.8: corrections_release18.rst
.. _release 1.8 sign-off: signoff_release18.rst

* `synthesis`_: first synthesis, the size rule and the queue depth
* `placement`_: first placement
* `rtl timing`_: RTL changes that took the placed clk slack from -2.32 to -0.29 ns
* `clock tree`_: the untuned tree and the buf_16 trunk
* `routing`_: the route trial, then routing with decap and fill
* `host link`_: the ``host_rx_ready`` output miss and the change to flow control
* `bench`_: the first testbench runs on the RTL and the faults that followed
* `equivalence`_: the placed netlist against the RTL
* `final layout`_: the routed, repaired and filled layout and its sign-off timing
* `whole sign-off`_: the first whole sign-off run and the fixes that followed
* `power`_: power and drop of the workload and of MBIST over their own windows
* `second whole sign-off`_: the whole run on the layout rebuilt from committed files, and what changed before it
* `dq pad load`_: the DQ pads' 1.62 pF of extracted metal, traced to the bond pad's pin
* `exceptions`_: what each timing exception, case analysis and disabled arc covers, and the shift
  resets and scan outputs that were narrowed
* `mbist defects`_: MBIST runs with one defective macro, on revision 2's netlists in make signoff,
  and earlier on the RTL and on both netlists of an older layout
* `boundary scan`_: the walking EXTEST run from the boundary register's table, on the RTL and both netlists, and the BSDL
* `tdo`_: the three layouts of the TDO path, its floor and the highest TCK
* `release sign-off`_: the release run, the failed first attempt and what changed since the
  second whole run
* `spare cells`_: the spare-cell check counting used spares, its figures on release 1.0 and revision 2
  and its failing case
* `revision 2 bench`_: the testbench patch of revision 2 on the patched RTL and on bad copies, the
  receive latency, and the R/B# steps around a STATUS read with their bad and boundary copies
* `revision 2 eco`_: the metal-only ECO of revision 2, its spare cells, nets and frozen-check
  figures, timing, drop, DRC and LVS before and after, and the kit's extra DRC rules
* `release 1.1 sign-off`_: the release 1.1 run of both configurations, the own checks and the
  hand-off
* `release 1.2 sign-off`_: the release 1.2 run of both configurations, the own checks, the MBIST
  defect runs, the R/B# and spare cases, the hand-off and the timing of the rewired registers
* `bench by period`_: the testbench's timing words from the clock period, its runs at 8.695 and
  8.0 ns, the RTL constants tied to 115 MHz, and the DQ input paths behind the capture margin
* `grade 125`_: the 125 MHz grade's synthesis, capture strips, closure, first sign-off, power at
  both loads, own checks and SRAM timing
* `dq capture`_: the mode 3 DQ capture measured on the views of release 1.0, revision 2 and the
  grade, the board driver behind the setup side, and the failing case
* `floorplan 16k`_: the 16 KB derivative's floorplan, its corridor, channels and congestion, the
  bank reads before and after the early bank clocks, and its first routed database
* `bench 16k`_: the 16 KB derivative's testbench patch, its buffer runs, the late host beside
  revision 2's, mutants and coverage, the bad copies and the MBIST defect runs above row 511
* `sign-off 16k`_: the 16 KB derivative's closure (spares, the ECO's legalization, the routed
  timer, the fill), its sign-off by parts and its own checks
* `release 1.3 sign-off`_: the release 1.3 run of release 1.0, revision 2 and the 125 MHz grade,
  and the own checks of each
* `release 1.4 sign-off`_: the release 1.4 run of all four configurations, the own checks of
  each, and the attempt that ran out of memory
* `corrections rev2`_: the seven faults of revision 2 corrected in its RTL and the microcode, the
  tests that failed before, revision 2's new layout with its two fixes, and the mutants
* `release 1.5 sign-off`_: the release 1.5 run of all four configurations on the new layouts,
  the own checks of each, and the kit's extra DRC rules on revision 2 and the grade
* `corrections release 1.6`_: the refused programs of any length, the MBIST capture after a TCK
  stop, the DQ capture of the new layouts with the trials that placed and constrained the RE# and
  capture registers, and the tests that failed before
* `release 1.6 sign-off`_: the release 1.6 run in two parts, revision 2's first sign-off and the
  routed timer and ECO that revision 2 and the grade took, and the own checks of each
* `corrections release 1.7`_: completions held behind a refused program while a long read of
  another LUN is announced, the test that failed before, and the repair margin before routing
  that the three new layouts needed
* `release 1.7 sign-off`_: the release 1.7 run of revision 2, the grade and the derivative from a
  clean checkout, the own checks of each, and the kit's extra DRC rules on revision 2 and the grade
* `corrections release 1.8`_: the core ring's TopMetal2 lines 5 um apart (TM2.bR), the own check of
  that rule and its case, and the leaf sizing of release 1.0's clock tree that its new layout
  needed
* `release 1.8 sign-off`_: the release 1.8 run of all four configurations in three clean
  checkouts, the own checks of each, and the kit's extra DRC rules on revision 2 and the grade
