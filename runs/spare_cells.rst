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

Both databases were checked in the release 1.2 run (runs/signoff_release12.rst) by ``make -k
checks`` inside ``make signoff``, which runs the check in the router on release 1.0's final
database (the ``eco`` variant's ``6_final.odb``) and on revision 2's (the ``rev2`` variant's).

================================ ====================== ======================
Figure                           Release 1.0            Revision 2
================================ ====================== ======================
used spares                      0                      5, in 2 groups
groups counted                   112 of 112             110 of 112
largest distance (limit 250 um)  166.3 um               234.8 um
unused spare share (at least 2%) 2.12%                  2.11%
result                           PASS                   PASS
================================ ====================== ======================

Revision 2
----------

The ECO chooses its two groups by the check's own count on the start database
(flow/eco_spare_choice.tcl, described in the ECO record). It takes the mux2 of spare_18 and four
cells of spare_27. The tie net ``spare_27_low0`` also drives a pin of the design, so its tie
cell counts as used::

   used spare_18_mux2 (sg13g2_mux2_2) of group spare_18 at (970.3, 973.4) um: A0, A1, S off the tie nets, X drives 1 pin
   used spare_27_tie0 (sg13g2_tielo) of group spare_27 at (1201.9, 1222.8) um: L_LO drives 1 pin outside the group
   used spare_27_nand2 (sg13g2_nand2_2) of group spare_27 at (1206.2, 1222.8) um: A, B off the tie nets, Y drives 1 pin
   used spare_27_inv (sg13g2_inv_4) of group spare_27 at (1212.0, 1222.8) um: A off the tie nets, Y drives 1 pin
   used spare_27_mux2 (sg13g2_mux2_2) of group spare_27 at (1219.9, 1222.8) um: A0, A1, S off the tie nets, X drives 1 pin
   5 used spares (69 um2) in 2 groups, 110 of 112 groups counted
   farthest cell u_core.u_ch1.u_queue.g_entry[5].data_q[75]$_DFF_PN0_ at (966, 970) um, 234.8 um from a counted group
   PASS spare cells: largest distance 234.8 um (limit 250), unused spare area 2.11% (at least 2.0%), 5 used spares in 2 groups, 0 incomplete groups, .../rev2/6_final.odb

Release 1.1's ECO had taken spare_27 and spare_28 by name. They lie one above the other on the
grid at x = 1202 um, which left clkbuf_leaf_6__00487_ at (1217, 1348) um 265.8 um from the
nearest unused group, and the check failed on revision 2 in the release 1.1 run. ``make
case-rev2-spares`` repeats that choice as a bad input: the ECO stage, limited to those two
groups, goes on and prints the miss, and the check fails by the same 265.8 um.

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

Hole case
---------

``make -f scripts/checks.mk case-spare`` adds a grid of spare groups with a hole at (1100, 1100)
to (1700, 1700) um to the placed database (``CASE_PLACED``, release 1.0's ``3_place.odb``). The
flow places its own groups before that database is written, and those inside the hole filled
it, so the case passed the check on every database it was tried on. It now first removes every
flow group with a cell inside the hole (spare_27, spare_28, spare_35, spare_36, spare_43 and
spare_74) and their tie nets. In the release 1.2 run, inside ``make signoff``::

   FAIL spare cells: largest distance 349.7 um (limit 250), unused spare area 4.63% (at least 2.0%), 0 used spares in 0 groups, 0 incomplete groups, build/checks/cases/spare_hole.odb
   PASS case spare_hole: seen to fail

Unchecked
---------

The used-spares case ran on release 1.0's final database, not on the routed database of a fresh
build, which it takes by default, and it is not part of ``make signoff``.
