Testbench on the RTL
====================

The first run of the top-level testbench on the full RTL, through the sign-off's bench step,
failed all twelve runs in their first microseconds::

   FAIL  bench        0 of 12 items passed, 26 s
     fail run/test=workload: BENCH FAIL, after: ERROR 5306.3 ns: host_rx_ready did not rise after reset
     fail run/test=powerup: BENCH FAIL, after: ERROR 300.5 ns: flash outputs not idle after power-up reset: ce 0 0 we 00 re 00 cle 00 ale 00 wp 00

Both were testbench faults. The resets were 0 from time 0, so no falling edge ever reached an
asynchronous reset in two-state simulation, and TCK did not run, so the TAP's instruction
register started at 0000 (EXTEST) and the boundary register drove every output pad. The
testbench now starts every reset high, drives it low after 1.5 ns and runs TCK in every run
(3738386). One RTL fault sat behind the same symptom: each link reset was the AND of the two
pins in front of one synchronizer, and the simulator did not evaluate that gate again when a
testbench procedure drove the pins, so ``host_rx_ready`` stayed high during reset. Each pin now
has its own synchronizer on each side (60c4e5a).

Faults that followed
--------------------

Each failure was traced to the RTL or to the testbench and judged against the interface
specification.

=================================================== ========== ==========================================
Symptom                                             Fault in   Fix
=================================================== ========== ==========================================
every DQ byte read as the chip's byte OR A5h        testbench  the simulator ORs a weak keeper in another
                                                               module with the strong driver, so the
                                                               drivers are tristate on the top nets
                                                               (3738386)
programmed bytes read back as FFh                   testbench  the flash model walked an associative
                                                               array from a missing key and committed
                                                               nothing
a program's data phase split at a READ's            testbench  data runs closed per target by bus events
completion
third DATA_REQ before the program's first command   testbench  a rule that the interface does not have,
                                                               so the data request checks were
                                                               rewritten to the interface (8c0c149)
second suspend of one erase refused                 testbench  the interface allows a READ after the
                                                               resume to suspend again (8f4edaa)
READ ID charged to the other LUN of the target      testbench  target-wide events matched to the oldest
                                                               such descriptor of either LUN (d68f564)
READ ID after the three resets with LUN 6 erasing   testbench  RESET sent first to every target after a
                                                               reset (8f4edaa)
TAP in Capture-DR at the final IDCODE               testbench  no second move to Run-Test/Idle
                                                               (2939059)
multi-plane DATA_REQ and READ_DATA cut at the       RTL        one stream over both planes, DIN flags
plane boundary                                                 for the read (3c9f4d0)
poll-loop assertion failed just after ``rst_n``     RTL        bus assertions disabled in reset (628dc57)
90h while the other LUN was busy, READ IDs out of   RTL        target-wide order per chip enable, RESET
order, 00h sent inside an open cache sequence                  on R/B# and cache refusal (3b38d18)
=================================================== ========== ==========================================

The target-wide fix cost about 2,100 cells, and a blocked flag per queue entry brought most of it
back with the testbench results unchanged (25fb403).

Result
------

On the working tree at 8990d81 every item passed, with the workload's figure above the goal of
51.75 MB/s::

   PASS  bench        17 of 17 items passed, 68 s
   figures: bench_flash_mbps=57.38 ... bench_mbist_start_ns=3.4963e+05 bench_mbist_end_ns=3.9333e+05

=========================== ========================== ==========================
Figure                      First run (0e25699 bench)  8990d81
=========================== ========================== ==========================
items passed                0 of 12                    17 of 17
flash_mbps                  not reached                57.38
MBIST start, end            not reached                349,626 ns, 393,326 ns
=========================== ========================== ==========================

On the committed tree at 4af56f7 all twelve runs pass, with the same figures, in two-state
simulation and in the four-state simulator from random starts at two seeds and from all ones.
The testbench now checks the interface's own data request rules, any number of suspends, the poll
gap, and an 80h only after the host has sent the program's first segment, and its host sends up
to eight bytes after ``host_rx_ready`` falls. Each new check failed once on a changed copy of the
tree, among them the RESET entry without its R/B# flag, which sent FFh while another target held
R/B# low. The sign-off's mutant and coverage steps gave these results:

====================== ========================== ==================== ======
Item                   First run (9f8e4d2 bench)  4af56f7              Bar
====================== ========================== ==================== ======
mutants caught         23 of 30                   26 of 30             26
control mutants caught 15 of 20                   18 of 20             14
line coverage          97.5%                      98.4%                90%
branch coverage        93.6%                      95.8%                90%
====================== ========================== ==================== ======

Of the four mutants left, two are equivalent by argument (the proof of one timed out), one adds
SRAM reads whose data no output uses, and one changes the idle flag only while an arrival-check
completion waits alone, which the interface does not define.

Open and unchecked
------------------

A RESET queued behind a busy poll of another target keeps FFh out of the output registers until
R/B# rises, and the poll-loop assertion then fails. The committed testbench avoids the case by
sending RESET to one target at a time. The A_BIST_EN rule at the SRAM pins is checked neither
by the testbench nor by an assertion. The figure of 57.38 MB/s lies above the ceiling of about
57.3 MB/s that the specification derives, which was not investigated. The runs at other queue depths
came later (Other queue depths). Gate-level simulation first passed in the second whole sign-off
run. In this run the test-mode multiplexers, the phase clamps and waits of 0, and an
MBIST abort while waiting were not covered.

RESET to every target at once
-----------------------------

The design review (row 31) left a RESET queued behind another target's busy poll open, and the
testbench sent RESET to one target at a time to avoid it. Since 2c7aeac the sequencer presents
a command that waits for R/B# at once, and the timing generator loads it into the output
registers and strobes it only when R/B# is high. At the pins such a command shows as CE# and CLE
set with WE# high and DQ released, until FFh goes out with the WE# fall.

The testbench now sends RESET to all four chip enables of both channels together after every
reset (9cb14e5), so every RESET after the first on a channel waits behind the busy poll of the
one before. resets_all also queues RESET to targets 1 to 3 while target 0 programs on channel 0
and erases on channel 1, and fails unless each channel held a RESET for R/B#. The pin check
counts every command that waited with R/B# low and was then strobed as FFh (68555be), and every
run prints the count. The flash model's existing check that FFh arrives only with R/B# high is
unchanged, and no run reported it.

The same testbench on the RTL before the preload (879307e) fails at the first reset of the
targets, in powerup and in resets_all::

   [26040.0] %Error: nsq_channel.sv:602: Assertion failed in nsq_tb.dut.u_core.u_ch0: 'assert' failed.
   [23005.0] %Error: nsq_channel.sv:602: Assertion failed in nsq_tb.dut.u_core.u_ch0: 'assert' failed.

With assertions switched off at run time (+verilator+noassert) the testbench's own check fails
there as well::

   ERROR 2180625.5 ns: RESET held for R/B# 0 and 0 times behind a busy target, at least once on each channel expected

On the committed tree at 9cb14e5 all twelve runs pass. Every run that resets the targets holds
three RESETs a channel, for at most 126 cycles, and resets_all holds 28 and 27, for up to 25,039
cycles behind the erase. The twelve runs pass again on 67b8caa, which adds the EXTEST isolation
of the core's inputs, in 30.9 s. Wall times are Verilator's on two pinned cores of a shared
machine and vary by about 10%.

========== ================================ ===========
Run        a1506f0 bench on 879307e RTL (s) 9cb14e5 (s)
========== ================================ ===========
workload   7.1                              7.9
powerup    3.3                              3.1
interleave 5.1                              5.0
suspend    4.2                              3.5
multiplane 1.9                              2.0
errors     2.1                              2.1
reset_core 0.9                              0.9
reset_host 1.1                              1.1
reset_tap  1.2                              1.2
resets_all 4.3                              5.5
mbist      1.8                              1.9
bscan      0.1                              0.1
total      33.1                             34.3
========== ================================ ===========

The A_BIST_EN rule stays outside the testbench, because the sign-off's bench may not reach
inside the design and the rule lives at the SRAM pins. It was checked by hand instead, with an
assertion bound into both SRAM wrappers in a build kept outside the repository. The assertion
fails when the enable changes at a clock edge with A_MEN or A_BIST_MEN high at that edge or the
next, and is disabled while ``rst_n`` is low, since a reset breaks the rule by design. All
twelve runs of 9cb14e5 passed with it. In the mbist run each of the ten macros saw four rises
and three falls of the enable (the fall inside the ``rst_n`` pulse is not counted), with at
least four quiet edges before a change and two after it. Forcing bank 0's enable high on
channel 0 during workload traffic on the same tree failed at once::

   [753034.0] %Error: nsq_bist_rule.sv:17: Assertion failed in nsq_tb.dut.u_core.u_ch0.u_buf.u_bank0.u_bist_rule: BENCH FAIL A_BIST_EN rule at nsq_tb.dut.u_core.u_ch0.u_buf.u_bank0.u_bist_rule: men 1/0 bist_men 0/0 before/after

Until the RTL carries that assertion, the rule is checked only by that hand run. The four-state
simulator was not run on this testbench. Mutants and coverage first ran on it in the release run
on d1550cb (release record).

Test mode and the surviving mutants
-----------------------------------

The sign-off's mutants step on the current RTL caught 25 of the 30 mutants of its main draw,
one short of the bar of 26. The five survivors were:

====== ================================================================== ===================
Mutant Change                                                             Now
====== ================================================================== ===================
4      bit 3 of the encoder's header byte counter stuck at 0              survives, no effect
19     second stage of the host-up synchronizer at the encoder not reset  survives, no effect
20     test-mode input of the TAP's reset selection stuck at 0            caught by reset_tap
21     A_REN of channel 0's bank 0 stuck at 1                             survives, no effect
30     read enable of channel 0's BIST collar stuck at 1                  survives, no effect
====== ================================================================== ===================

Mutant 20 holds the TAP in reset whenever ``test_mode`` is high, and no run raised
``test_mode``. reset_tap now raises it with ``scan_en`` low on the idle bus after power-up
(2b22c13). Both channels must release DQ[3:0] and drive DQ[7:4], the scan inputs and outputs.
The testbench then loads BYPASS and holds ``trst_n`` low for four TCK periods with TMS low, so
that only ``trst_n`` can bring IDCODE back, and releases it half a cycle before a rising edge.
The reset now reaches the TAP without its synchronizer, so the TAP must hear TMS from that
first edge, and the testbench's TAP model walks an empty DR scan from it before reading
IDCODE. After ``test_mode`` falls all eight DQ bits must be released again, and the run goes on
with its traffic and TAP resets as before. bscan now ends with ``rst_n`` and ``host_rst_n``
pulsed in test mode (1eda180). IRQ_ENABLE, written to 0 before the pulse, must read 0x38 after
it, and the link must come up. The bus rules are not judged while ``test_mode`` is high,
because the final netlist's scan outputs carry chain flops that may toggle.

The mutated design of the mutants step, rebuilt with the new testbench, fails reset_tap on
mutant 20 and passes reset_tap and bscan with no mutant::

   ERROR 54475.5 ns: IDCODE ffffffff in test mode, after a release with TMS low from the first TCK edge

Each new check also failed on a changed copy of the RTL outside the repository. The copies drop
``test_mode`` from the enable of channel 0's DQ[4], tie the test input of every reset selection to
1 (no reset acts in test mode), or tie its select to 0 (the synchronizer stays in use):

==================== ========== ========================================================
Change               Run        First failing line
==================== ========== ========================================================
DQ[4] enable         reset_tap  ch0 DQ bits released 00011111 in test mode, 00001111
                                expected
DQ[4] enable         bscan      ch0 DQ bits released 00011111 in test mode after its
                                reset, 00001111 expected
test input at 1      reset_tap  IDCODE 00000000 in test mode, after a release with TMS
                                low from the first TCK edge
test input at 1      bscan      host_rx_ready stays high as a reset asserts, then
                                IRQ_ENABLE after a reset in test mode: register 03 is
                                00000000, 00000038 expected
select at 0          reset_tap  tdo driven in TAP state IDLE
==================== ========== ========================================================

bscan passes with the select tied to 0, since it does not time the release.

The other four survivors change no output, and each passed all twelve runs of the new
testbench. Mutant 4 sits on a counter that loads 8 for every packet of eight header and payload
bytes (COMPLETION, DATA_REQ, REG_DATA) and 4 for a READ_DATA header, whose payload another
counter streams. With bit 3 stuck, the load of 8 reads as 0, which is not the end value of 1,
and the next decrement wraps to 15, which reads as 7. The counter then runs from 7 to 1, so the
packet still has eight bytes. Every run sends such packets and checks them byte by byte.
Mutant 19 removes the reset of the second stage only. The first stage keeps its reset and is 0
during a link reset, so the second stage is 0 from the first ``clk`` edge of the reset, while the
encoder that it feeds is held in the same reset. The specification requires the clocks to run
during a reset of at least 200 ns (Resets, Minimum reset length), which is 23 ``clk`` cycles.
Mutants 21 and 30 add a read to every write, which the SRAM passes through to A_DOUT. Every
read's word is taken from the output register exactly two edges after the read, by the word
FIFOs on both sides of the buffer and by the MBIST compare, and the write that follows it
reaches that register one edge later. They are reads that no output uses. With mutant 20
caught the draw reaches 26 of 30, exactly the bar. A margin needs the four mutants above to be
replaced by the mutants step, which no test can bring about.

All twelve runs pass on the committed tree, built from a clean export on two pinned cores:

========== ============= =============
Run        20496f2 (s)   1eda180 (s)
========== ============= =============
workload   6.7           6.7
powerup    2.8           2.8
interleave 4.6           4.5
suspend    3.4           3.2
multiplane 1.7           1.8
errors     1.8           1.8
reset_core 0.8           0.8
reset_host 1.0           1.0
reset_tap  1.1           1.1
resets_all 4.9           4.8
mbist      1.7           1.7
bscan      0.1           0.1
total      30.6          30.3
========== ============= =============

Only single mutants were run, not the whole mutants step, and its control draw was not run
again. Coverage and the netlist simulations first ran on this testbench in the release run on
d1550cb (release record). Test mode is
exercised with ``scan_en`` low only, and the values on the scan outputs are not checked, since
the RTL ties them to 0 until the scan chains are stitched.

Survivors of the control draw
-----------------------------

The whole mutants step then ran on 488f6a3 (``signoff run signoff/nandseq.toml --only mutants``
with three jobs). It caught 26 of the 30 mutants of the main draw, with the four survivors above,
and 18 of the 20 of the control draw. In each draw it replaced one mutant that its proof showed
to be equivalent. The control draw left two survivors::

   note: survivor 98 (control): rtl/nsq_channel.sv:589: u_core.u_ch1.ev_valid stuck at 0 in '~ev_valid', in the logic of u_core.u_ch1.idle_now
   note: survivor 110 (control): rtl/nsq_buffer.sv:381: 'prog_filled != 4'd0' stuck at 1, in the logic of u_core.u_ch1.u_buf.prog_ready_consumed

Mutant 98 drops the event register from channel 1's idle flag. The flag is STATUS[17], and the
decoder and the memory test read it before they accept a microcode load or start a run. With
the mutant the flag rises while a completion, data request or READ_DATA header still waits in
the channel for the encoder, once nothing else is left there. This happens whenever the encoder
is busy with another packet, for example with the other channel's read data while the host
holds ``host_tx_ready`` low. A REG_READ of STATUS in that window shows channel 1 idle, and a
UCODE packet for it would be accepted instead of rejected (interface specification, Registers
and Collisions). No run read STATUS in that window.

The errors run now makes the window on each channel in turn (ca8b668). With ``host_tx_ready``
low, a 200-byte READ on the other channel takes the encoder, and a SET FEATURES to timing mode 3
then completes on the channel under test. A REG_READ of STATUS is sent 30 us later, before
``host_tx_ready`` rises, and the channel's idle bit must read 0. Once every completion has
arrived, both bits must read 1. The completion is still in the channel when STATUS is sampled,
so the check does not depend on when the encoder takes it. Copies of the RTL under build/ with
the mutant on channel 1, and on channel 0, fail the run at the new check::

   ERROR 901156.3 ns: STATUS 00020503: ch1 idle while its completion waited for the host
   ERROR 848106.3 ns: STATUS 00010503: ch0 idle while its completion waited for the host

Mutant 110 changes a select that is taken only when the flash side takes the last byte of a
program slot and the host side fills a slot in the same cycle. The design then compares the
count of full slots with 0, where the mutant takes 1. The flash side fetches words only from a
slot below ``prog_full``, and ``prog_full`` and ``prog_consume`` are cleared only together, by a
reset or a flush. The slot whose last byte is taken is therefore full, the count is at least 1
in every such cycle, and the mutant changes no signal. The step's proof over the whole design
did not finish in its time. A proof of the same property on the buffer alone, with PDR and the
banks' outputs left free, was stopped undecided after 13 minutes.

The mutant was instead applied to a copy of the RTL under build/, in the buffers of both
channels, and run against the design with a copy of the testbench. The copy adds a digest of
every change at the chip's output and inout pins, with its time, and counts the cycles that
take the mutated select. All twelve runs pass on both, with equal digests, but none of them
takes the select: of 405 slot ends, none has a slot filled in the same cycle. The copy
therefore adds a sweep that issues a 1,024-byte program on both channels 122 times and delays
the answer to the second segment by about 18.06 us, in steps of 1 ns around the cycle in which
the flash takes the first segment's last byte. On each channel 10 of the programs fill the second
slot in that cycle, each time with one slot full, and no slot end has no full slot. The digests
are equal in every run:

========== =========== ========= ============
Run        Pin changes Slot ends Select taken
========== =========== ========= ============
workload   1,115,428   208       0
powerup    528,855     25        0
interleave 894,452     51        0
suspend    603,293     24        0
multiplane 312,860     38        0
errors     419,916     3         0
reset_core 152,174     5         0
reset_host 197,951     3         0
reset_tap  181,469     24        0
resets_all 938,119     15        0
mbist      327,475     9         0
bscan      32,997      0         0
sweep      4,349,767   488       20
========== =========== ========= ============

The same comparison tells mutant 98 from the design, with 419,917 pin changes in errors and
another digest. The whole mutants step on ca8b668 caught mutant 98 in the errors run, and
mutant 110 stays a survivor that changes no output:

====================== ============ ============ ======
Item                   488f6a3      ca8b668      Bar
====================== ============ ============ ======
mutants caught         26 of 30     26 of 30     26
control mutants caught 18 of 20     19 of 20     14
====================== ============ ============ ======

The main draw is unchanged, with the same four survivors. The sign-off's bench step on ca8b668
passed all twelve runs with the same figures::

   PASS  bench        17 of 17 items passed, 68 s
   figures: bench_flash_mbps=57.38 bench_window_start_ns=1.1776e+05 bench_window_end_ns=1.1178e+06 bench_cycles=1.1501e+05 bench_mbist_start_ns=3.4823e+05 bench_mbist_end_ns=3.9193e+05

The errors run grew from 795 us to 901 us of simulated time, and the twelve runs took 29.4 s
together in that step. The sweep and the digest stay outside the testbench, because the sweep
sets its delays from signals inside the design, which the sign-off's bench may not reach. Equal
digests cover only the runs listed and are no proof. In the window of mutant 98 only STATUS is
checked, not a UCODE packet or an MBIST request. Coverage and the netlist simulations first ran
on this testbench in the release 1.1 run on 356caae, for both release 1.0 and revision 2.

Other queue depths
------------------

The integration notes (Host FPGA) bound the host at QUEUE_DEPTH + 4 descriptors without a
completion on each channel, counted from the descriptor's packet to its completion, and the
host reads QUEUE_DEPTH in CONFIG[4:0]. The interface specification gives the reason under
Descriptors: the arrival checks' completions wait in a queue of four, and beyond QUEUE_DEPTH a
descriptor may find the queue full and complete at once with 0x02. The testbench's host read
CONFIG but kept no count. Its workload keeps one page on each of the eight LUNs of a channel,
so below a depth of 8 descriptors met a full queue, and the testbench failed on completions
that the interface allows. The fault was in the host model, not in the design.

The host now counts the descriptors that it has sent on each channel without a completion, and
holds back any that would pass QUEUE_DEPTH + 4. A descriptor sent while more than QUEUE_DEPTH
are open may come back with 0x02. It is then sent again once the count leaves it a slot for
certain, and its chip enable takes no other descriptor until it has settled, so a refusal
never reorders the descriptors of a LUN or of a target. A 0x02 for a descriptor sent with at
most QUEUE_DEPTH open fails the run, and so does a descriptor issued before CONFIG is read
(9184065). interleave now fills all eight LUNs of each channel at every depth, where it used
only the first QUEUE_DEPTH before, and the queue-full case of errors sends QUEUE_DEPTH + 4
descriptors at once, so four refusals wait together (1462155). Every run prints the largest
count that the host reached on each channel and the number of descriptors sent again.

``make -f tb/bench.mk bench-depth QUEUE_DEPTH=4`` builds the testbench with the design at
another depth in ``build/bench-depth4`` and runs all twelve runs (caf35bb). The depth reaches
the design through a define that only the testbench reads, so the design's default stays 8
and continuous integration is unchanged. Before the change the same build failed four runs at
a depth of 4, each first on a completion like this one::

   ERROR 50231.3 ns: ch0 tag 13 (opcode 01) completes with 02, 00 expected

========== ======================== ================ ========== =================== ======
Depth      caf35bb, runs passed     1462155, passed  flash_mbps Most open, workload Resent
========== ======================== ================ ========== =================== ======
4          8 of 12 (workload,       12 of 12         57.38      6 and 6             42
           interleave, suspend,
           resets_all fail)
5          not run                  12 of 12         57.38      7 and 7             32
8          12 of 12                 12 of 12         57.38      8 and 8             0
16         12 of 12                 12 of 12         57.38      8 and 8             0
========== ======================== ================ ========== =================== ======

The 1462155 runs were made from a clean export on one pinned core, in 105 to 133 s a depth
with the build. Resent counts the descriptors sent again after 0x02 over all twelve runs. At a
depth of 8 no descriptor is held back or refused, and the twelve logs of 9184065 match those of
caf35bb line for line apart from the new summary line, so the workload's figure stays at 57.38
MB/s. The errors run reaches the bound on channel 0 at every depth (8, 9, 12 and 20
descriptors open).

The sign-off's bench step on 1462155, at the design's own depth, gave the same figure::

   PASS  bench        17 of 17 items passed, 93 s
   figures: bench_flash_mbps=57.38 ... bench_mbist_start_ns=3.4823e+05 bench_mbist_end_ns=3.9193e+05

The new check failed as it should on a copy of the testbench outside the repository whose host
took CONFIG as four more than it reads, with the design at a depth of 4::

   ERROR 50231.3 ns: ch0 tag 13 refused as queue full, sent with 5 descriptors without completion and QUEUE_DEPTH 8

A copy without the CONFIG read failed the workload at its first descriptor with ``descriptor
issued before QUEUE_DEPTH was read from CONFIG``.

The workload gives 57.38 MB/s at every depth, because both flash buses are busy with one page a
LUN, so it does not show what a deeper queue buys. Because a chip enable waits while one of its
descriptors may be refused, the workload reaches only 6 descriptors a channel at a depth of 4,
not the bound of 8. At a depth of 16 only errors fills the queue, and no other run has more than
12 descriptors open. The lost completion that the bound prevents was not provoked, and the
four-state simulator, coverage and mutants were not run at the other depths.
