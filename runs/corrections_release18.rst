Corrections of release 1.8
==========================

Release 1.7's sealed GDS of release 1.0, revision 2 and the 125 MHz grade broke one of the kit's
main rules, TM2.bR, which the sign-off command's DRC does not show. The derivative draws the same
core ring from the same script. The four layouts were made anew with a corrected ring, and an own
check of the rule now reads every sealed GDS. Release 1.0's new layout then failed the sign-off's
clock check, which its post-tree step now mends (section Release 1.0's clock leaves).

Fault, cause and correction
---------------------------

=========================================== ============================================ ============================================
Fault                                       Cause                                        Correction
=========================================== ============================================ ============================================
``nandseq:drc:rule/TM2.bR``, 2 of 'Min.     the core ring has one 8 um line a net on     the ring's lines stand 5 um apart
space beside a line wider than 5.0 um,      each of TopMetal1 and TopMetal2, and the     (flow/pdn.tcl); the outer line moves 3 um
over a run of more than 50.0 um, is 5.0     ring script set them 2 um apart, the         outward, and the stripes and pad straps
um' at (1320.00, 336.76) and (1320.00,      layer's plain minimum space (TM2.b); the     that end on it grow by as much
2305.46), on release 1.0, revision 2 and    TopMetal2 lines run the south and north
the grade                                   core sides, 1,969 um side by side
=========================================== ============================================ ============================================

The two markers are the middles of the south and north sides, between the outer line (327.76 to
335.76 um on the south side) and the inner one (337.76 to 345.76 um). On the west and east sides
the ring runs on TopMetal1, which has no such rule; both layers take the one spacing, so that
the lines still meet at the corners. With 5 um between the lines, the outer one ends 2.6 um
short of the IO cells, whose TopMetal2 stops 47.5 um off their core edge (the kit's IO cells draw
it from 0 to 132.5 um of their 180 um depth), so the wider ring meets no other TopMetal2. The ring
lies outside the core rows.

The check
---------

``make tm2-space`` (``rev2-tm2-space``, ``g125-tm2-space``, ``d16k-tm2-space``) runs
scripts/check_tm2_space.py on the sealed, filled GDS. It takes the drawn TopMetal2 (134/0; the
kit's fill is another datatype), leaves out IND regions as the rule does, finds the wide parts by
an opening of half of 5 um, and marks each space or notch under 5 um whose two edges project
onto each other over more than 50 um with either edge on a wide part. Any marker fails it, and
so does a GDS that can't be read or has no top cell or no TopMetal2 drawing.

The kit's own deck could not stand in. Its topmetal2 table, run with the kit's run_drc.py on a
GDS of the TopMetal2 of release 1.7's floorplan (a scratch conversion of 2_floorplan.odb's
special wires, outside the repository), logged ``Executing rule TM2.bR`` and reported no marker.
Its rule is a separation check of the drawn layer against its own wide parts, and KLayout's
separation check passed the same lines when repeated on that GDS, where a space check of the wide
parts gives the two markers above. The project's check on the same GDS:

::

   tm2 wide space: 149 TopMetal2 polygons, 98 wide parts, 2 spaces under 5.0 um over more than 50.0 um
     TM2.bR at (1320.00, 336.76) in nandseq: space 2.00 um
     TM2.bR at (1320.00, 2305.46) in nandseq: space 2.00 um
   FAIL tm2 wide space: rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run
     of more than 50.0 um, is 5.0 um' at (1320.00, 336.76), (1320.00, 2305.46) in nandseq

The case ``make tm2-space-case`` (tests/cases/tm2_lines.py, also a step of continuous
integration) draws release 1.7's four TopMetal2 ring lines at their places, an 8 um line 3 um
from a 2 um line, and three pairs that the rule passes: 8 um lines 5 um apart, 8 um lines 2 um
apart over 50 um exactly, and 5 um lines 2 um apart. The check must fail with exactly the ring's
two markers and the one at (1100.00, 1009.50), and it does.

On the sealed, filled GDS of the release run (runs/signoff_release18.rst) the check passed on all
four configurations, each reading 277 TopMetal2 polygons and 219 wide parts with no space under
5 um over more than 50 um:

::

   PASS tm2 wide space: rule/TM2.bR: no marker of 'Min. space beside a line wider than 5.0 um,
     over a run of more than 50.0 um, is 5.0 um' in nandseq

The sign-off command's DRC passed on the new GDS of all four, and the kit's extra rules on the
derivative's (inside its sign-off), revision 2's and the grade's (``--only drc``). The outer ring
lines grew by 3 um at each end, and the stripes of both top metals that end on them by 3 um.

Release 1.0's clock leaves
--------------------------

Release 1.0's first layout with the new ring (commit 1a3fd0b) failed the sign-off's clock check at
the typical corner: 171.37 ps of slew at u_bsr.chain[46], and 11 more boundary cells over the
150 ps limit. Revision 2 had met the same fault in release 1.2 with a buf_2 leaf, and its post-tree
step (flow/cts_post_rev2.tcl) sizes every leaf buffer below buf_4 to buf_4. Release 1.0 and the
grade took that step at aad8d3d; release 1.0's next layout sized 27 buffers and still failed, at
179.31 ps on the same 12 pins.

Those pins hang on four inv_2 leaves of the inverted tck tree (clock net ``_00509_``), which
release 1.0's tree builder ends in inverters and revision 2's and the grade's trees do not: on
their final databases every leaf is a buffer. The leaves stood in one row under the channel 0
block, each 184 to 198 um of half perimeter from the three boundary cells in the north pad band
that it drives. A timer on the router's extraction at the typical corner read 178.0 ps at
u_bsr.chain[46]. flow/cts_post_leaves.tcl, release 1.0's post-tree step from b5c3b56, runs
revision 2's and then gives every leaf inverter below inv_4 an inv_4 (40 on release 1.0's
layout). The same timer then read 92.2 ps at worst, and the sign-off's clock check passed 38 of
38 items with 104.4 ps of clock slew at worst. The grade keeps revision 2's step, now named in its
own configuration (flow/config_125.mk), since its tree has no leaf inverters.

============================== ================= =========== ==============================
Release 1.0's layout           ECO timer, setup  Clock slew  Sign-off
                               (tdo aside)       (typical)
============================== ================= =========== ==============================
1a3fd0b, release 1.0's step    +0.70 ns          171.37 ps   FAIL: clocks, 12 pins over
aad8d3d, leaf buffers          +0.69 ns          179.31 ps   stopped after the clock check
b5c3b56, leaf inverters        +0.79 ns          104.4 ps    OPEN, 27 passed
============================== ================= =========== ==============================

The timer on the router's extraction is a scratch run of the flow's timer with the typical
libraries on each final database and its SPEF, outside the repository; the sign-off's figures
are its own.
