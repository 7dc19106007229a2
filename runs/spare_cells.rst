Spare cells
===========

The spare-cell check counts a spare as used when its output has a load or one of its inputs is on
a net other than its own group's tie nets. A tie cell always drives the inputs of its own group,
so it counts as used only when it drives a pin outside that group. An input on no net is floating
and does not count as use. A group is a set of spares within 25 um of each other, as before, and
a group counts for the distance only when it is complete and none of its cells is used. The spare
share is the area of the unused spares over that of the other cells, used spares included. The
limits are unchanged: at most 250 um from any cell to the nearest counted group and at least 2%
of the cell area. Every used cell is listed with its group and place.

Both databases were checked from bf0cc5a with ``make -f scripts/checks.mk check-spare``, which runs
the check in the router, with ``CHECK_DB`` set to release 1.0's final database (the ``eco``
variant's ``6_final.odb``) and then to revision 2's ECO database (the ``rev2`` variant's
``6_final.odb``).

================================ ====================== ======================
Figure                           Release 1.0            Revision 2
================================ ====================== ======================
used spares                      0                      5, in 2 groups
groups counted                   112 of 112             110 of 112
largest distance (limit 250 um)  166.3 um               265.8 um
unused spare share (at least 2%) 2.12%                  2.11%
result                           PASS                   FAIL on the distance
================================ ====================== ======================

Release 1.0's figures are those of the check before this change, which read the same database as
166.3 um and 2.12%.

Revision 2
----------

The ECO takes four cells of group ``spare_27`` and the mux of ``spare_28``. The tie net
``spare_27_low0`` also drives a pin of the design, so its tie cell counts as used::

   used spare_27_tie0 (sg13g2_tielo) of group spare_27 at (1201.9, 1222.8) um: L_LO drives 1 pin outside the group
   used spare_27_nand2 (sg13g2_nand2_2) of group spare_27 at (1206.2, 1222.8) um: A, B off the tie nets, Y drives 1 pin
   used spare_27_inv (sg13g2_inv_4) of group spare_27 at (1212.0, 1222.8) um: A off the tie nets, Y drives 1 pin
   used spare_27_mux2 (sg13g2_mux2_2) of group spare_27 at (1219.9, 1222.8) um: A0, A1, S off the tie nets, X drives 1 pin
   used spare_28_mux2 (sg13g2_mux2_2) of group spare_28 at (1219.9, 1476.1) um: A0, A1, S off the tie nets, X drives 1 pin
   5 used spares (69 um2) in 2 groups, 110 of 112 groups counted
   farthest cell clkbuf_leaf_6__00487_ at (1217, 1348) um, 265.8 um from a counted group
   FAIL spare cells: largest distance 265.8 um (limit 250), unused spare area 2.11% (at least 2.0%), 5 used spares in 2 groups, 0 incomplete groups, .../rev2/6_final.odb

The two groups lie one above the other on the grid at x = 1202 um, so the cells between them are
left 265.8 um from the nearest unused group. The share still meets its limit. The distance miss
stays open for revision 2, because a metal-only change can add no spare group.

Failing case
------------

``make -f scripts/checks.mk case-spare-used`` copies the routed database and takes into use every
member of the 22 groups that have a cell between (700, 700) and (1700, 1700) um. Each gate and flop
has one input moved onto the output net of the nearest design gate, and one input of that gate
moves onto each tie net. The check must then fail with a line that puts the miss on the used
spares, which it prints only when every figure would meet its limits with all spares taken as
unused. Run from 82b1046 on release 1.0's final database (``CASE_ROUTED``)::

   spare_used: 176 spares of 22 groups in (700, 700) to (1700, 1700) um taken into use
     the used spares cause the miss: with every spare taken as unused the figures meet the limits
   FAIL spare cells: largest distance 624.1 um (limit 250), unused spare area 1.70% (at least 2.0%), 176 used spares in 22 groups, 0 incomplete groups, build/checks/cases/spare_used.odb
   PASS case spare_used: seen to fail

Unchecked
---------

The case ran on release 1.0's final database, not on the routed database of a fresh build, which
it takes by default. The older case ``case-spare``, which adds a grid of spare groups with a hole
in it, passed the check on release 1.0's final database, with the check before this change as with
this one (166.3 um). That database already holds the flow's own groups inside the hole, so the
case cannot fail on it. The placed database that it takes by default was not read. The flow adds
its groups before that database is written, so the same outcome is expected there.
