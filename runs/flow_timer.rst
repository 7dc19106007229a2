Routed timing of the flow against the sign-off
==============================================

The flow times the routed layout once, in the ECO stage, and repairs setup only where that
reading falls below 0.05 ns. The session reads the functional constraints at the slow corner
alone, extracts the router's wires with the kit's rules and times them with propagated clocks.
On the 125 MHz grade it read +0.344 ns, where the sign-off read +0.078 ns on the same layout, so
the ECO saw no need to repair. This record finds the cause and gives the 16 KB derivative a
routed timer that reads within 50 ps of the sign-off.

Every session below ran on the grade's routed database, the one that its sign-off read (commit
b5cb41e, runs in the 125 MHz grade's record), with constraints/nandseq_125_func.sdc, at the slow
corner, on 4 CPUs. The sign-off figures come from that sign-off run's slow-corner timing of
mode func.

Path by path
------------

The worst paths are the scheduler's ``switch_addr`` paths of both channels, from the queue's
``lun_head`` registers. The flow's worst endpoint is channel 1's and the sign-off's channel 0's,
since the flow reads channel 0's 0.296 ns too high and channel 1's only 0.210 ns. In the
table, clock is the capture clock's arrival less the launch clock's plus the pessimism removed
for the common part of the tree, and data is the path from the launch register's clock pin to D.
Both sessions carry 0.24 ns of uncertainty and the constraints' 5% derates, early and late, on
cells and wires.

============================================= ========= ========= ======= =========
Endpoint (setup, slow), timer                 clock     data      setup   slack
============================================= ========= ========= ======= =========
ch0 ``switch_addr[5]``, sign-off              -0.060    7.281     0.342   +0.078
ch0 ``switch_addr[5]``, flow                  -0.052    6.994     0.341   +0.373
ch0 ``switch_addr[4]``, sign-off              -0.060    7.262     0.328   +0.110
ch0 ``switch_addr[4]``, flow                  -0.052    7.004     0.328   +0.376
ch1 ``switch_addr[5]``, sign-off              -0.068    7.243     0.316   +0.134
ch1 ``switch_addr[5]``, flow                  -0.042    7.058     0.315   +0.344
ch0 ``switch_addr[1]``, sign-off              -0.059    7.189     0.339   +0.173
ch0 ``switch_addr[1]``, flow                  -0.058    6.953     0.337   +0.411
ch1 ``switch_addr[4]``, sign-off              -0.046    7.173     0.344   +0.197
ch1 ``switch_addr[4]``, flow                  -0.032    6.967     0.344   +0.417
============================================= ========= ========= ======= =========

The data path accounts for 0.19 to 0.29 ns of each difference, the clock for 0.00 to 0.03 ns
and the setup time for at most 2 ps. Four of the five paths run through the same cells in both
reports (on channel 0's ``switch_addr[1]`` the flow's worst path takes another branch). Along
them 21 to 24 of 26 to 28 cells are slower at the sign-off, by up to 71 ps, by the load of their
output nets, and the rest within 3 ps faster. The wire delays at the pins stay under 1 ps in
both.

The launch clock itself differs far more. The flow's extraction gives the net from the ``clk``
port to its pad 1.62 pF, the bond pad's metal, which the sign-off's extraction leaves out (the
record "DQ pad load"), so the port's delay is 1.072 ns against 0.226 ns::

   flow      1.8641    1.4592    1.0717    1.0717 ^ clk (in)
   sign-off  374.0250  0.3065    0.2264    0.2264 ^ clk (in)

That delay lies on the common part of the tree, and the pessimism removal takes it out again
(0.255 ns against 0.184 ns), so it leaves the register paths alone.

Each term by itself
-------------------

Sessions of the flow's own timer on the same database, each changing one thing. The sign-off
writes its slow-corner parasitics as the kit's rules give them, with the capacitance unit set to
1.12 pF, and its fast-corner file at 0.88. Resistance stays as extracted.

=============================================================== ====================== ========
Session                                                         ch0 ``switch_addr[5]`` worst
=============================================================== ====================== ========
the ECO stage's session: router's extraction, slow corner alone +0.373                 +0.344
the same with the fast corner loaded as well                    +0.373                 +0.344
the sign-off's slow parasitics instead of the router's          +0.077                 +0.077
the sign-off's parasitics with the capacitance unit at 1.00     +0.411                 +0.396
the router's extraction with the capacitance unit at 1.12       +0.034                 +0.034
the same with the resistance unit at 3                          +0.011                 +0.011
the sign-off's parasitics with the resistance unit at 0.33      +0.100                 +0.100
sign-off                                                        +0.078                 +0.078
=============================================================== ====================== ========

With the sign-off's parasitics read in, the flow's timer agrees with the sign-off within 2 ps on
every register and SRAM endpoint, so timer, constraints, derates, uncertainty and the removal of
common pessimism are alike. A second corner in the session moves no clk path. The difference is
in the parasitics alone:

* The sign-off's capacitance factor of 1.12, which the flow leaves out, is worth 0.334 ns on
  channel 0's ``switch_addr[5]``.
* The router's extraction reads the same rules with 2.7% more capacitance (465.3 pF against
  452.9 pF over the 41,681 nets that both write) and about a quarter of the resistance. Together
  that makes it 0.038 ns slower than the sign-off's extraction at the same factor, about 0.06 ns
  from the capacitance less 0.024 ns from the resistance.

0.334 ns less 0.038 ns is the 0.296 ns by which the flow read this path too high.

The estimates before routing are optimistic on these paths for another reason. The placement's
estimate on the routed database reads channel 0's ``switch_addr[5]`` at +1.077 ns and the worst
register path at +0.817 ns, and the global route's estimate on the grade's global-route database
at +0.641 ns, 0.5 to 1.0 ns above the sign-off on the five worst endpoints. Scaling the
estimate's wire capacitance by 1.10 left them 0.50 to 0.79 ns above the sign-off, and 1.5
overshot, with some of the twenty worst 0.79 ns below it. The +0.877 ns after the tree was such
an estimate, on the layout before global route and its repair.

Fix
---

The derivative's flow configuration includes flow/timer_16k.mk. It points the ECO stage and the
final report at a copy of the kit's extraction rules, written into the build folder by
scripts/scale_rcx_rules.py, with every coupling and fringe capacitance scaled by 1.10 and the
resistance tables unchanged. The router's extraction from that copy equals its extraction from
the kit's rules with the capacitance unit set to 1.10, net by net. flow/eco.tcl, the other
flow configurations and every constraint file stay as they are.

1.10 and not the sign-off's 1.12, because the router's extraction already reads 2 to 3% more. The
factors were tried on the same database, over the worst endpoints off the ports:

======== ============================ ============================
Factor   worst 5, flow less sign-off  worst 100, flow less sign-off
======== ============================ ============================
1.00     +0.210 to +0.296 ns          -0.005 to +0.359 ns
1.07     +0.054 to +0.094             -0.009 to +0.143
1.08     +0.031 to +0.067             -0.010 to +0.111
1.09     +0.008 to +0.040             -0.024 to +0.080
1.10     -0.018 to +0.013             -0.049 to +0.049
1.11     -0.044 to -0.015             -0.073 to +0.026
1.12     -0.070 to -0.043             -0.098 to +0.024
======== ============================ ============================

No factor removes the scatter of about 0.05 ns either way, which comes from the two extractions'
differences from net to net.

Before and after
----------------

The ECO stage ran twice on copies of the grade's routed database in a build folder of its own:
with the grade's configuration, and with the grade's configuration followed by
flow/timer_16k.mk. Each ran ``run CORNERS=slow ECO_SDC=constraints/nandseq_125_func.sdc
RUN_SCRIPT=flow/eco.tcl``::

   [INFO FLW-0972] eco: worst setup slack 0.344 ns, tdo aside
   [INFO FLW-0972] eco: worst setup slack 0.091 ns, tdo aside

scripts/routed_slack.tcl then listed every endpoint as that session reads it, and
scripts/timer_agreement.py set the list against the sign-off's, over the endpoints that have less
than 2.5 ns at the sign-off:

======================== ====== ========== =============== ================= =============== =================
Group                    Ends   Sign-off   Flow before     before less       Flow after      after less
                                worst      worst           sign-off          worst           sign-off
======================== ====== ========== =============== ================= =============== =================
register to register     1,499  +0.078     +0.344          +0.058 to +0.422  +0.091          -0.084 to +0.125
SRAM reads               320    +0.545     +0.560          -0.010 to +0.039  +0.552          -0.012 to +0.027
SRAM inputs              15     +0.909     +1.251          +0.199 to +0.362  +0.971          -0.010 to +0.071
worst 5 off the ports           +0.078                     +0.210 to +0.296                  -0.018 to +0.013
worst 100 off the ports                                    -0.005 to +0.359                  -0.049 to +0.049
ports, tdo included      36     -2.518     -4.084          -1.567 to +0.064  -4.266          -1.748 to -0.008
======================== ====== ========== =============== ================= =============== =================

Over the hundred worst endpoints the sign-off now reads within 0.049 ns of the flow either
way, and further down the register paths scatter from -0.084 to +0.125 ns. The SRAM reads were
close before and stay so. They bind the derivative's banks, whose
budget leaves 0.38 ns for wire and skew, and the flow reads them up to 27 ps higher than the
sign-off.

Not checked or left open
------------------------

* The factor was fitted on the grade's layout only. It should be checked again on the
  derivative's first routed layout against its first sign-off run, with the two scripts above.
* The port paths stay up to 1.7 ns more pessimistic in the flow, since the router's extraction
  counts the bond pad's 1.62 pF on every pad net and the sign-off counts none of it. The ECO
  repairs a port path only below 0.05 ns, and none came near on the grade.
* The final report's session loads both corners and reads one parasitics file for both, so its
  fast-corner figures are now read with 1.10 where the sign-off uses 0.88 (with 1.00 before).
  Hold, the fast corner and the other modes were not compared.
* The estimates at placement, after the tree and at global route were not changed, and stay 0.5
  to 1.0 ns optimistic on the scheduler's paths.
* The derivative's make variables list flow/timer_16k.mk and scripts/scale_rcx_rules.py among
  the floorplan stamp's inputs (``FLOW_EXTRA_INPUTS``), so a change of the factor makes the
  derivative's layout run again from the floorplan, not from the ECO stage alone.
* scripts/scale_rcx_rules.py refused an out-of-range factor and two rules files with lines it
  does not know. No committed case checks that.
