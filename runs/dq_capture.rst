DQ capture in modes 3 and 0
===========================

``make dq-capture`` used to measure only the path from each DQ pad's p2c pin to its capture
register and then add the specification's fixed budget for the rest of the round trip: 0.8 ns
for the input pad and 2.7 ns at the fast corner less 0.7 ns of skew and hold. The fast corner's
rising arc of the input pad is 0.05 to 0.09 ns, so the input pad term was about 0.75 ns
optimistic. The check was also tied to revision 2's hand-off.

The check now reads a database's hand-off views (``DQ_VIEWS``: netlist, bond pad Liberty,
functional constraints and the parasitics of each corner) and times every term at each corner:
the RE# register's clock-to-output, the inverter and boundary multiplexer in front of the RE#
pad, the output pad into the 10 pF board load, both edges of every DQ input pad, the path from
p2c to the capture register, the register's hold and setup times with the clock uncertainty, and
the clock arrival at both registers less the clock tree that they share. The board stays a stated
figure, 0 ns for hold and 1.0 ns each way for setup. ``DQ_PERIOD`` gives the clock period, and
by default the period of the constraints read is taken. The hold side takes the RE# rise and the
least pad and path, the setup side the RE# fall and the greatest, and each corner prints a
``dq_capture`` summary line, with one ``PASS`` or ``FAIL dq_capture`` verdict line over the
three corners. A negative margin at any corner, an unreadable file, a missing pin, arc or check
time, or a corner without its summary line fails the target.

Measured, the hold side is met in every case. Against the smaller input pad arc, the RE# path
is 2.47 ns at the fast corner where the budget took 1.9 ns, and skew, hold time and uncertainty
together are -0.01 ns where it took 0.7 ns. The RE# path at the slow corner is 6.18 ns where the
budget took 4.4 ns, 1.36 ns of it the inverter and multiplexer.

The setup side's input pad term is the falling arc, which grows with the edge at the pad. The
first version of the check took the edge from the constraints' board model, sg13g2_buf_8 driving
the 10 pF load: 8.7 ns falling and 10.8 ns rising at the slow corner, past the 3.5 ns at which
the Liberty tables of sg13g2_IOPadInOut16mA end, so the timer extrapolated a falling arc of 5.53
to 5.68 ns, and every database missed setup at the slow corner (the first table below). tREA is
specified at the flash pin with the flash's own driver into that load, and a buffer of the core
library is no model of it. The check now drives DQ from the kit's 16 mA output pad
(sg13g2_IOPadOut16mA), which gives a 3.7 ns edge and a falling arc of 2.78 to 2.81 ns, near the
2.6 ns that the specification's budget took. ``DQ_DRIVER=constraints`` keeps the constraints'
driver. The set_input_transition and set_drive commands were tried first and left the driving
cell's edge in place.

Runs
----

Each row is ``make dq-capture DQ_VIEWS=V DQ_NAME=N DQ_PERIOD=T THREADS=1``, run from a working
tree on b5cb41e with this change, with ``DQ_CAPTURE_ROOT`` set to a scratch folder of the build
cache. This first table is the constraints' driver (``DQ_DRIVER=constraints``). The views are release 1.0's ``build/nandseq/handoff_eco`` (rel10), revision 2's
``build/nandseq/handoff_rev2`` (rev2) and the 125 MHz grade's ``build/nandseq_125/handoff_eco``
(g125). Margins are in ns, with the binding bit and pad edge.

======== ========= ======= ======================== ======================== =========
Views    T (ns)    Corner  Hold                     Setup                    Verdict
======== ========= ======= ======================== ======================== =========
rel10    8.695     slow    +4.409 ch1_dq[1] rise    -0.218 ch0_dq[1] fall    FAIL
rel10    8.695     typ     +1.709 ch1_dq[1] rise    +4.959 ch0_dq[1] fall
rel10    8.695     fast    +0.334 ch0_dq[3] rise    +7.548 ch0_dq[1] fall
rel10    8.0       slow    +5.799 ch1_dq[1] rise    -2.998 ch0_dq[1] fall    FAIL
rel10    8.0       typ     +3.099 ch1_dq[1] rise    +2.179 ch0_dq[1] fall
rel10    8.0       fast    +1.724 ch0_dq[3] rise    +4.768 ch0_dq[1] fall
rev2     8.695     slow    +4.409 ch1_dq[1] rise    -0.218 ch0_dq[1] fall    FAIL
rev2     8.695     typ     +1.709 ch1_dq[1] rise    +4.959 ch0_dq[1] fall
rev2     8.695     fast    +0.334 ch0_dq[3] rise    +7.548 ch0_dq[1] fall
rev2     8.0       slow    +5.799 ch1_dq[1] rise    -2.998 ch0_dq[1] fall    FAIL
rev2     8.0       typ     +3.099 ch1_dq[1] rise    +2.179 ch0_dq[1] fall
rev2     8.0       fast    +1.724 ch0_dq[3] rise    +4.768 ch0_dq[1] fall
g125     8.0       slow    +5.420 ch1_dq[3] rise    -2.802 ch0_dq[0] fall    FAIL
g125     8.0       typ     +2.873 ch1_dq[3] rise    +2.304 ch0_dq[0] fall
g125     8.0       fast    +1.592 ch1_dq[3] rise    +4.854 ch0_dq[0] fall
g125     8.695     slow    +4.030 ch1_dq[3] rise    -0.022 ch0_dq[0] fall    FAIL
g125     8.695     typ     +1.483 ch1_dq[3] rise    +5.084 ch0_dq[0] fall
g125     8.695     fast    +0.202 ch1_dq[3] rise    +7.634 ch0_dq[0] fall
======== ========= ======= ======================== ======================== =========

With the 16 mA pad as the flash's driver (the check's default):

======== ========= ======= ======================== ======================== =========
Views    T (ns)    Corner  Hold                     Setup                    Verdict
======== ========= ======= ======================== ======================== =========
rel10    8.695     slow    +4.394 ch1_dq[1] rise    +2.651 ch0_dq[1] fall    PASS
rel10    8.695     typ     +1.698 ch1_dq[1] rise    +6.665 ch0_dq[1] fall
rel10    8.695     fast    +0.327 ch0_dq[3] rise    +8.647 ch0_dq[1] fall
rel10    8.0       slow    +5.784 ch1_dq[1] rise    -0.129 ch0_dq[1] fall    FAIL
rel10    8.0       typ     +3.088 ch1_dq[1] rise    +3.885 ch0_dq[1] fall
rel10    8.0       fast    +1.717 ch0_dq[3] rise    +5.867 ch0_dq[1] fall
rev2     8.695     slow    +4.394 ch1_dq[1] rise    +2.651 ch0_dq[1] fall    PASS
rev2     8.695     typ     +1.698 ch1_dq[1] rise    +6.665 ch0_dq[1] fall
rev2     8.695     fast    +0.327 ch0_dq[3] rise    +8.647 ch0_dq[1] fall
g125     8.0       slow    +5.398 ch1_dq[3] rise    +0.067 ch0_dq[0] fall    PASS
g125     8.0       typ     +2.862 ch1_dq[3] rise    +4.011 ch0_dq[0] fall
g125     8.0       fast    +1.584 ch1_dq[3] rise    +5.952 ch0_dq[0] fall
g125     8.695     slow    +4.008 ch1_dq[3] rise    +2.847 ch0_dq[0] fall    PASS
g125     8.695     typ     +1.472 ch1_dq[3] rise    +6.791 ch0_dq[0] fall
g125     8.695     fast    +0.194 ch1_dq[3] rise    +8.732 ch0_dq[0] fall
======== ========= ======= ======================== ======================== =========

Release 1.0 and revision 2 agree to 1 ps in every figure of every bit. ``make dq-capture``
without arguments (revision 2's views at the constraints' 8.695 ns) gives the rev2 8.695 ns rows.
The terms of the binding bits:

=============================== ============ ============ ============ ============
Term (ns)                       rev2 hold,   rev2 setup,  g125 hold,   g125 setup,
                                fast         slow         fast         slow
=============================== ============ ============ ============ ============
RE# clock pin to pad            2.469        6.175        2.327        6.051
of it clock-to-output           0.172        0.489        0.148        0.414
of it inverter and multiplexer  0.451        1.359        0.367        1.342
of it output pad into 10 pF     1.845        4.327        1.811        4.295
input pad arc, buf_8 driver     0.075        5.676        0.074        5.646
input pad arc, 16 mA pad        0.073        2.809        0.071        2.777
p2c to capture register         0.170        0.478        0.180        0.441
clock skew less shared tree     0.041        0.069        0.038        0.080
register time and uncertainty   -0.050       0.600        -0.050       0.583
=============================== ============ ============ ============ ============

Lines from revision 2's run at 8.695 ns::

   re corner=fast channel=0 clock=0.831:0.929 rise=2.469 rise_cq=0.172 rise_logic=0.451 rise_pad=1.845 ...
   dq corner=fast bit=ch0_dq[3] hold=0.334 hold_edge=rise setup=7.594 setup_edge=fall min_rise_pad=0.075 min_rise_path=0.170 min_rise_check=-0.100+0.050 ...
   dq corner=slow bit=ch0_dq[1] hold=4.554 hold_edge=rise setup=-0.218 setup_edge=fall ... max_fall_pad=5.676 max_fall_path=0.478 max_fall_check=0.339+0.261 pad_slew=10.841:8.705 ...
   FAIL dq_capture: mode 3 capture setup margin -0.218 ns at 8.695 ns, slow corner, ch0_dq[1] fall
   FAIL dq_capture name=rev2 period=8.695 hold=0.334 hold_corner=fast setup=-0.218 setup_corner=slow corners=3

Before and after
----------------

=============================== ============================== ==============================
Figure                          Before (specification budget)  After (measured)
=============================== ============================== ==============================
hold, release 1.0 and           -0.225 ns                      +0.327 ns (fast corner)
revision 2, 8.695 ns
hold, 8.0 ns                    +1.165 ns                      +1.717 ns
setup, release 1.0 and          +5.7 ns                        +2.651 ns (slow corner;
revision 2, 8.695 ns                                           -0.218 ns with buf_8)
setup, 8.0 ns                   +2.9 ns                        -0.129 ns
input pad, hold / setup         0.8 / 2.6 ns                   0.073 / 2.809 ns
RE# path, hold / setup          1.9 / 4.4 ns                   2.469 / 6.175 ns
skew, hold time, uncertainty    0.7 ns                         -0.009 ns
grade, 8.0 ns                   not measured                   hold +1.584, setup +0.067 ns
grade, 8.695 ns                 not measured                   hold +0.194, setup +2.847 ns
views read                      revision 2's only              any, by DQ_VIEWS
=============================== ============================== ==============================

Failing case
------------

``make dq-capture-case`` first runs the check on the grade's views at 8.0 ns as given, whose hold
side must pass, and then on a folder that links the same views with a copy of their functional
constraints to which ``tests/cases/dq_capture_late_clock.sdc`` adds 2.5 ns of delay on the clock
net into every capture register. The case passes only if the check fails with the hold line at
the fast corner, all three corners ran, and no other kind of failure appears::

     as given: PASS dq_capture name=case_as_given period=8.000 hold=1.584 hold_corner=fast setup=0.067 setup_corner=slow corners=3
     FAIL dq_capture: mode 3 capture hold margin -1.038 ns at 8.000 ns, fast corner, ch1_dq[3] rise
     FAIL dq_capture name=case_late_clock period=8.000 hold=-1.038 hold_corner=fast setup=2.440 setup_corner=slow corners=3
   PASS case late_clock: seen to fail

The case ran first with the constraints' driver, with the same hold failure (-1.030 ns). The same
case on revision 2's views gave a hold margin of -0.899 ns. A views folder without its
typical parasitics failed with ``cannot read`` and ``corners=2``, and revision 2's views at
8.8 ns passed both sides at every corner (hold +0.124 ns, setup +0.202 ns), which exercised the
``PASS`` verdict.

Mode 0
------

The check now judges mode 0 beside mode 3 from the same measured terms at each corner. Mode 3
keeps the interface's words (RE# low 2, capture edge 4). Mode 0 takes the RE# low phase and the
capture edge from a TIMING0 word: the reset value in the database's RTL (``DQ_RTL``, read from
``TIMING0_RESET`` in ``nsq_config``), or a word given as ``DQ_TIMING0``. tREA is 40 ns and tRHOH
0 in mode 0. Each mode prints its own ``dq_capture mode=N`` line at each corner and its own
``PASS`` or ``FAIL dq_capture mode=N`` verdict over the three corners. ``make signoff`` runs it on
the views of all three databases at their own clocks and on the grade at 8.695 ns.

The rows below are ``make dq-capture`` on commit 9266d26 with this change, ``THREADS=1``, into a
scratch folder of the build cache, for each views folder of the tables above, each with the
16 mA pad (the default) and with ``DQ_DRIVER=constraints``, and for release 1.0 and revision 2 a
second time with the host's word ``DQ_TIMING0=0x00076766``. The mode 3 verdicts equal those of the
tables above. Margins are the worst over the corners (hold at fast, setup at slow), and the
binding bits are mode 3's: ch0_dq[3] rise for hold and ch0_dq[1] fall for setup on release 1.0
and revision 2, ch1_dq[3] rise and ch0_dq[0] fall on the grade.

======== ======== =============== ========== ========== ================ ================
Views    T (ns)   TIMING0         RE# low    Edge c     16 mA pad        constraints
                                                        hold / setup     hold / setup
======== ======== =============== ========== ========== ================ ================
rel10    8.695    0x00066666      6          6          +2.717 / +0.041  +2.724 / -2.828
rev2     8.695    0x00066666      6          6          +2.717 / +0.041  +2.724 / -2.828
g125     8.0      0x00076767      7          7          +2.584 / +4.067  +2.592 / +1.198
g125     8.695    0x00076767      7          7          +2.584 / +8.932  +2.592 / +6.063
rel10    8.695    0x00076766      7          7          +2.717 / +8.736  +2.724 / +5.867
rev2     8.695    0x00076766      7          7          +2.717 / +8.736  +2.724 / +5.867
======== ======== =============== ========== ========== ================ ================

Lines from revision 2's run::

   PASS dq_capture mode=3 name=rev2 period=8.695 re_low=2 capture_edge=4 hold=0.327 hold_corner=fast setup=2.651 setup_corner=slow corners=3
   PASS dq_capture mode=0 name=rev2 period=8.695 re_low=6 capture_edge=6 hold=2.717 hold_corner=fast setup=0.041 setup_corner=slow corners=3

The reset values of release 1.0 and revision 2 pass mode 0 only with the 16 mA pad as the flash's
driver, by 41 ps, and miss by 2.828 ns with the constraints' buf_8. Their reset values are in
silicon (release 1.0) and in the hand-off (revision 2), so the interface specification now has the
host write TIMING0 = 0x00076766 before its first read. With that word the capture moves to cycle
7 and the RE# low phase with it, since tRHOH is 0 in mode 0 and the capture must come before RE#
rises. The word meets ONFI mode 0 at 8.695 ns (tRP 60.9 ns, tREH 52.2 ns, tRC 113.0 ns). The
grade's own reset value passes with either driver, so its words do not change.

No word of any database's RTL changed. The testbench computes its words from the rule and the
host's word is not one of them, so no simulation runs with 0x00076766; only this check judges it.

Measured round trip
~~~~~~~~~~~~~~~~~~~

The round trip with setup at the slow corner, c x T - tREA less the mode 3 setup margin, is
34.78 - 20 - 2.651 = 12.13 ns on release 1.0's and revision 2's views and 32.0 - 20 - 0.067 =
11.93 ns on the grade's, and 15.0 and 14.8 ns with the constraints' driver. The specification now
gives these beside the rule's 9.1 ns, states that the words of the two supported periods are judged
by this check and not by the rule, and gives a host at another period the capture edge
(tREA + 12.2 ns) / T rounded up, a mode 0 RE# low phase no shorter than it, and a mode 3 limit of
(c - low) x T within tRHOH + 2.5 ns, from the fast-corner hold terms of 2.58 to 2.72 ns.

Mode 0 failing case
~~~~~~~~~~~~~~~~~~~

``make dq-capture-case`` gains a second case: the grade's views at 8.0 ns with the grade's reset
word moved one edge early (``DQ_TIMING0=0x00066767``, capture at cycle 6). It passes only if mode 0
fails on the setup side at the slow corner, mode 3 passes in the same run, all corners ran, and no
other failure appears. The late-clock case now fails on the hold side in both modes, and accepts
hold failures only::

     FAIL dq_capture: mode 3 capture hold margin -1.038 ns at 8.000 ns, fast corner, ch1_dq[3] rise
     FAIL dq_capture: mode 0 capture hold margin -0.038 ns at 8.000 ns, fast corner, ch1_dq[3] rise
   PASS case late_clock: seen to fail
     FAIL dq_capture: mode 0 capture setup margin -3.933 ns at 8.000 ns, slow corner, ch0_dq[0] fall
     PASS dq_capture mode=3 name=case_early_capture period=8.000 re_low=2 capture_edge=4 hold=1.584 hold_corner=fast setup=0.067 setup_corner=slow corners=3
     FAIL dq_capture mode=0 name=case_early_capture period=8.000 re_low=7 capture_edge=6 hold=10.584 hold_corner=fast setup=-3.933 setup_corner=slow corners=3
   PASS case early_capture: seen to fail

Failed or unchecked
-------------------

With the 16 mA pad as the flash's driver, release 1.0 and revision 2 pass at 8.695 ns and the
grade passes at 8.0 and 8.695 ns, so the pending row ``dq_capture_hold`` is dropped. The grade's
setup margin at 8.0 ns is 0.067 ns and rests on the flash driving DQ at least as hard as that
pad; with the constraints' buf_8 it misses by 2.802 ns. Release 1.0's layout misses 8.0 ns by
0.129 ns. The board flight is a stated figure, and the DQ pad nets carry no extracted
parasitics in the hand-off parasitics, only the constraints' load. Mode 0 with the reset values
of release 1.0 and revision 2 keeps 41 ps with the 16 mA pad and misses with the constraints'
driver; the host's word 0x00076766 stands in, and no simulation runs with it. The timing rule's
bound for the capture edge (tREA + 9.1 ns) stays in the rule and in the testbench.
