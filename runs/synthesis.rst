Synthesis and the queue depth
=============================

The first full synthesis of the chip, at QUEUE_DEPTH 8, was to set the depth by the size rule of
the specification: the depth in 4 to 16 whose instance count comes nearest the planned 31,000.
The count is the synthesis instance count, with the 96 pads and the ten SRAMs included. All
slack figures here are estimates of the synthesis tool at the slow corner with ideal clocks.

============================================ ================ ================ ================
Figure                                       First synthesis  Constraint fixes 60c4e5a
============================================ ================ ================ ================
instances                                    31,474           31,431           31,508
standard cells (no pads, no SRAMs)           31,368           31,325           31,402
registers                                    6,513            6,513            6,515
standard-cell area                           0.547 mm2        0.545 mm2        0.546 mm2
WNS / TNS (est.)                             -                -1.67 / -113.7   -1.72 / -183.6
============================================ ================ ================ ================

The pads take 1.382 mm2 and the SRAMs 0.737 mm2. The count sat at the planned size already at a
depth of 8, so the depth stayed at 8. The worst estimated path ran from the queue's job FIFO
pointer (``u_ch0.u_queue.job_cons[0]``) into the scheduler's registered choice
(``u_ch0.u_sched.switch_slot[2]``) at -1.67 ns, and ``tdo`` missed by 1.57 ns, the expected
IEEE 1149.1 miss. Earlier runs had reported DQ pad to boundary capture paths at -5.9 ns, because
the constraints cut those paths at gates that exist only after mapping. The synthesis script now
rules out EXTEST and SAMPLE for synthesis alone by bit 3 of the instruction register (0be7103).

Depth sweep
-----------

The fixes for target-wide order and cache refusal, and the timing work, raised the count by
about 1,800 instances. The synthesis was therefore repeated on the RTL of commit e2b95b8 at every
depth from 4 to 8:

=========== ============ ========== ======================================
QUEUE_DEPTH Instances    Registers  Area in the report (pads, SRAMs in)
=========== ============ ========== ======================================
4           29,687       5,869      2,621,066 um2
5           31,104       6,239      2,649,523 um2
6           32,181       6,471      2,668,609 um2
7           32,839       6,703      2,684,411 um2
8           33,243       6,935      2,698,235 um2
=========== ============ ========== ======================================

By the rule the depth would now be 5. A testbench run at a depth of 5 then failed the workload and
interleave runs on queue-full completions (0x02) that the testbench did not expect, so the
design stays at a depth of 8. The log of that testbench run was not among the files read for
this record, and its first errors are not quoted here.

Open
----

The depth was later kept at 8, with the planned size set to the measured 33,925 instances
(dac027a). The testbench has passed at a depth of 8 (the testbench record),
failed once at 5, and was not run at 6 or 7. The figures of the sweep come from one synthesis
each, with no placement behind them. The first synthesis gave no slack figure that this record
could use, because of the cut paths above.
