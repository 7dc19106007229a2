Routing and decap
=================

Route trial
-----------

A first route of the placed netlist of 60c4e5a, with settings that were not tuned, ran through
the clock tree, global and detailed routing in 74 s on 8 threads. Detailed routing ended with 0
violations, after 1,179 in its first pass, and 0 antenna violations, with 2.6 m of signal wire on
Metal2 to Metal5. At global route, after the post-tree repair, WNS was -2.18 ns (``tdo``), TNS
-2.24 ns and ``host_rx_ready`` -0.06 ns, with every clk path met, all on estimated parasitics.
The clk tree then had up to 3.19 ns of insertion and 1.19 ns of skew.

The trial showed two faults. The router left ``test_mode`` open as a special net, so extraction
refused the layout and the clock check failed with no parasitics (commit 018cb0a takes the DQ
scan multiplexers from the pad's core side, not from the port net). The platform's fill list
holds decap cells, which filled 97.8% of the free rows but break the Metal1 rule M1.b, so the
decap share of that trial means nothing.

Fix
---

Commit 1407ff4 routes on the cells' track grid (0.48 um across the sites, 0.42 um across the
rows) with layer reserves that fall from Metal2 upward. Reserves of 0.65, 0.5 and 0.15 (Metal2,
Metal3, above) had left one to five overflowing gcell edges at the corners of the bank and
microcode SRAMs, and 0.3, 0.2 and 0.05 leave none. The same commit puts the spare groups on
fixed row sites, because the legalizer had scattered the groups in the bank channels over
100 um and left four of them incomplete. It inserts decap before detailed routing to 60% of the
row space that the cells leave free, and fills with plain fill cells after it. The global route
of that run (``make_grt.log``) still began with overflow on 4,877 gcell edges, which its extra
iterations removed. The detailed router's passes went 741, 142, 41, 23, 20, 16, 7 and then::

   [INFO DRT-0199]   Number of violations = 0.

and the decap step reported::

   [INFO FLW-0960] decap: 1214042 um2 in 2023406 um2 of free rows (60.0%)

=============================== ======================== ========================
Figure                          Trial (60c4e5a)          1407ff4
=============================== ======================== ========================
global-route overflow           none                     none at the end
router violations, first pass   1,179                    741
router violations, final        0                        0
antenna violations after route  0                        0
signal wire                     2.6 m                    2.85 m (Metal2 to Metal5)
decap share                     97.8%, decap as fill     60.0%, before routing
=============================== ======================== ========================

The project's checks on a routed database of the same build folder (06:20) passed::

   PASS decap: decap 60.0% of the free row space (at least 50%)
   PASS spare cells: largest distance 166.6 um (limit 250), spare area 2.17% (at least 2.0%), 0 incomplete groups

Unchecked
---------

The slack of the 1407ff4 route was not recorded with the commit, and the run extracted no
parasitics for timing. The final rebuild routed with 0 overflow, detailed-route violations of
837, 197, 107, 58, 47, 21 and 0 by iteration, 0 antenna violations after repair with one diode,
and 3.66 m of global wire, and it is timed in the final layout record. A placement density of
0.55 and a padding of one site were tried there and routed worse. The DRC decks, LVS and IR drop
were not run in these routing runs. They first ran in the whole sign-off run (whole sign-off
record). The spare share of
2.17% at route is lower than the 2.27% of the clock-tree run with the same 112 groups of
16,257 um2, because the other cells' area at route was larger (749,175 um2).
