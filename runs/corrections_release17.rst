Corrections of release 1.7
==========================

Verification of release 1.6 found one fault in the RTL that revision 2, the 125 MHz grade and the
16 KB derivative share. It is corrected in eco/rev2_rtl.patch, with the derivative's widths in
buffer16k/b16k_rtl.patch. Release 1.0 does not hold a completion behind a program's job, so it
does not have the fault. The three layouts were made anew from synthesis, and the first of them
showed a weakness of the flow's repair before detailed routing, corrected below.

Fault, cause and correction
---------------------------

=========================================== ============================================ ============================================
Fault                                       Cause                                        Correction
=========================================== ============================================ ============================================
after a program refused by an open cache    the refused program's completion waits at   each completion FIFO entry keeps a bit,
sequence and held behind an erase of        the head of the completion FIFO until its    cleared when the entry is written and set
another chip enable, a READ of a third      job leaves the job FIFO; meanwhile the       once the announced count has reached its
LUN of 17 segments or more (33 on the       read announced more segments than the        mark; the head register carries it and the
derivative) left the channel with no        marks' difference can count, so the marks    entry is released while it is set
completion at all until ``rst_n``           of the held entries wrapped and were never   (``nsq_desc_queue``)
                                            released
=========================================== ============================================ ============================================

Each entry is released, as before, when the count of announced read segments has reached the
count of closed segments that was its mark when it was written, judged by the sign of the
difference. The difference starts at zero or above and falls by one for each announced segment,
so it passes zero before it can wrap, and the bit holds that outcome. The five-bit difference of
revision 2 and the grade counts 16 segments ahead and 16 behind, the derivative's six-bit one 32.
Every entry written while the head is held is covered, the closing CACHE READ's and a short
READ's among them. The derivative's ``mark_5bit`` case (tests/cases/d16k_mark_5bit.patch) cuts
both comparisons to five bits and still fails ``read_held`` (``make d16k-bench-cases``).

Test
----

``refused_behind_erase`` in the errors run. On channel 0 a CACHE READ of LUN 0 opens a sequence,
an ERASE and a PROGRAM of LUN 2 (600 bytes) follow, then a PROGRAM of LUN 0 (600 bytes, refused
with 0x04) whose two data requests are answered, then a READ of LUN 4 and the closing CACHE READ.
Channel 1 runs the same with a READ of 64 bytes of LUN 6 before the long READ, whose data reaches
the host first. The erase takes 500 us (800 us on the derivative), and the READ has 10,140 bytes
(20 segments), on the derivative 18,332 (36). Every descriptor must complete with its status
within 200 us after the erase time, the closing CACHE READ not before the refused program, and
both channels must go idle. The test fails on its own if the READ's last byte reached the host
after the erase ended, so that a pass means the case was set up.

On the RTL of release 1.6 it failed on revision 2, the grade at 8.0 ns and the derivative, with
the same 13 lines on each:

::

   ERROR 2229596.3 ns: ch0 refused PROGRAM tag 71 of LUN 0: completion none 200 us after the erase time, 04 expected
   ERROR 2229596.3 ns: ch1 short READ tag 46 of LUN 6: completion none 200 us after the erase time, 00 expected
   ERROR 2229846.3 ns: STATUS 000c0523: ch0 not idle once every descriptor has completed or timed out

On revision 2's RTL of release 1.6 a 14-segment READ passed and a 16-segment READ failed, since
the closing CACHE READ's segment (and the short READ's) count against the marks as well. With the correction every descriptor completes about 33 us after the erase ends:

::

   2062596.3 ns: ch0 program refused behind an erase of another chip enable completes 04, the erase
     ended at 2029952.5 ns, 10140 read bytes at the host at 1913196.3 ns

The twelve runs passed on revision 2 (8.695 ns), the grade (8.0 ns) and the derivative, and the
derivative's four buffer runs too, in the working tree before the release run. On a loaded
machine they took 40.8 s (revision 2), 38.7 s (grade) and 52.1 s with the buffer runs
(derivative); the test adds about 1 s to the errors run, 1.6 s on the derivative.

Layouts
-------

The first layouts of the new RTL, with release 1.6's flow, read the routed setup slack below
before their ECO (the flow's timer on the router's extraction, slow corner, ``tdo`` aside). The
derivative missed by 1.022 ns, and its ECO ended at -0.361 ns, both at ``u_ch1.u_sched.switch_addr``
from the queue's ``lun_head``:

============================== ================ ================ ================
Trial (working tree)           revision 2       grade            derivative
============================== ================ ================ ================
1: release 1.6's flow          +0.071           -0.826 (ECO      -1.022 (ECO
                                                +0.039)          -0.361)
2: margin 1.0 ns               -0.143 (ECO      +0.088           +0.445
                               +0.064)
3: margin, ``tdo`` left out    +0.797           +0.501           +0.470
============================== ================ ================ ================

The global route's estimate had read the derivative's switch paths 0.9 to 1.4 ns better than the
routed timer (switch_addr[4] of channel 1 +0.343 against -1.022 ns, channel 0's +0.83 to +1.06
against -0.20 to +0.12 ns). The repair after global routing aimed at zero, and it goes by the
worst endpoint, which was ``tdo`` at -2.37 ns, a path that no repair can reach. On revision 2 in
trial 2 it therefore took its whole work back as worse than it began. Revision 2, the grade and
the derivative now repair after global routing with 1.0 ns of setup margin and with ``tdo`` left
out (flow/timer_16k.mk, flow/grt_pre.tcl), as the ECO leaves it out. Global routing had no
overflow and detailed routing no violation in trial 3, and no ECO repair was needed. The
sign-off times ``tdo`` with the constraints' own budget, and it stays listed in signoff/pending.

The DQ capture paths that the flow bounds kept their figures: on the derivative the worst
pad-to-register path misses the flow's 0.85 ns ceiling by 0.176 ns (release 1.6's layout by
0.133 ns), and the RE# paths by 0.101 and 0.104 ns (0.085 and 0.186 ns). The DQ capture check on
the hand-off views of the release run decides (runs/signoff_release17.rst).

Not run
-------

* The trials ran in the working tree; the release run built every layout again from a clean
  checkout.
* The four-state runs, the netlist runs and the mutants of the new test ran only in the release
  run's sign-off and own checks.
