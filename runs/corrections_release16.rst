Corrections of release 1.6
==========================

Verification of release 1.5 found three faults. Two lie in the RTL that revision 2, the 125 MHz
grade and the 16 KB derivative share and are corrected in eco/rev2_rtl.patch, with the
derivative's own lines in buffer16k/b16k_rtl.patch. The third lies in the three new layouts.
Release 1.0 keeps the first two, as it keeps the refused-program faults that revision 2 corrected
before.

Faults, causes and corrections
------------------------------

=== ======================================== ======================================== ========================================
No. Fault                                    Cause                                    Correction
=== ======================================== ======================================== ========================================
1   a program refused by an open cache       the refusal waited for the request       a program is refused once its data job
    sequence and longer than the program     generator's last request, the generator  has started, whatever its length; the
    ring never completes, and a short one    waited for ring room, and the discard    buffer discards its segments as they
    can complete before its last DATA_REQ    of its segments waited for the refusal;  arrive, and its completion waits until
                                             the completion could overtake a request  its job has left the job FIFO, that is
                                             still in the request register            after its last byte (``nsq_desc_queue``,
                                                                                      ``nsq_lun_scheduler``, ``nsq_channel``)
2   after an MBIST request with TCK stopped  the TAP forced the capture while the     ``nsq_mbist`` raises its acknowledge
    until the run has ended, the first       request or the returning acknowledge     from a register, a cycle after a taken
    captures read running 1 and done 0       was set, and neither changes while TCK   request has raised running; the TAP
                                             stands still                             forces the capture only while the
                                                                                      request is set and the acknowledge not
                                                                                      yet seen (``nsq_tap``)
3   the new layouts miss the DQ capture:     the RE# register and its inverter        the RE# register, the cells to its pad
    the grade in mode 3 at 8.0 ns (-0.678    followed the channel logic, up to 720 um and each bit's isolation gate,
    ns), revision 2 and the derivative in    from the pad, and the capture registers  multiplexer and capture register are
    mode 0 at the reset word (-0.210 and     lay up to 1,000 um from the DQ pads      held in boxes by their pads, and the
    -0.089 ns)                                                                        flow times both inner parts of the round
                                                                                      trip as path delays
=== ======================================== ======================================== ========================================

Item 1 holds a refused program's queue slot until its completion, as for every descriptor, so a
host that counts its descriptors by their completions keeps its rule. Its completion now follows
its last data byte, not only its last request. While the correction was tried, a further fault of
the old logic showed: two refused programs whose slots had been freed at their completions, with
seven new programs behind them, filled the channel's eight-entry job FIFO past its end, and the
channel hung. With the slot held until the job has left, no two jobs share a slot and the FIFO
cannot overflow.

Item 2 leaves the run's length unchanged: a request is taken three ``clk`` cycles after its
synchronizer passes it, and a run takes 13 cycles plus the March from there. The TAP clears the
request three or four TCK edges after its Update-DR, depending on the clocks' phase, so a further
request is ignored for up to six TCK cycles (three before), and an ignored request reads running
only in the capture right after its Update-DR. The interface's JTAG section and collision table
state these counts.

Tests
-----

Each test failed on the sources before the corrections and passes on the corrected sources, on
revision 2, the grade at 8.0 ns and the derivative. The tests are in revision 2's testbench
(eco/rev2_tb.patch); release 1.0's testbench does not run them, since its silicon keeps the
faults.

=== ================================================ ======================== ==============================================
No. Test                                             Run                      Before the correction
=== ================================================ ======================== ==============================================
1   ``refused_past_ring``: a PROGRAM on channel 0    errors                   ``ERROR 1630546.3 ns: ch0 tag 65 (opcode 02)
    and a CACHE PROGRAM on channel 1, 5,000 bytes                             did not complete``, the same for ch1 tag 28
    (9,000 on the derivative), each refused by an                             (opcode 0c), after 4,096 bytes requested
    open cache sequence of its LUN                                            (8,192 on the derivative)
1   ``refused_request_held``: host_tx_ready low      errors                   ``ERROR 1188551.3 ns: ch1 tag 25 (opcode 02)
    from a READ's 600th byte; a 300-byte PROGRAM                              completes with 04 after 0 of 300 program bytes
    for the LUN of an open cache sequence once                                requested``; ``ch1 tag 25 DATA_REQ segment 0
    the READ's second segment has closed                                      after the tag's completion with 04``
1   ``refused_late_data``: two refused programs      errors                   ``ERROR 2075006.3 ns: ch1 tag 38 (opcode 02,
    whose DATA_REQs the host answers 40 us late,                              LUN 2) never completed``, tags 39 to 44
    and seven programs for other chip enables                                 likewise; ``STATUS 000d0503: ch1 not idle
    behind them; added after the release run                                  once every descriptor has completed or timed
                                                                              out``
2   ``mbist_tck_stopped``: a request, TCK stopped    mbist                    ``ERROR 1031375.5 ns: MBIST register 002 at
    low in Run-Test/Idle for two run lengths,                                 the first capture after a run with TCK
    then the first capture                                                    stopped, done 1, running 0 and no fail bit
                                                                              expected``
=== ================================================ ======================== ==============================================

``refused_late_data`` failed in a copy of the old sources without the other new tests too, where
a probe on channel 1's job FIFO read nine jobs in it at 996,183 ns; on the derivative the refused
programs are 812 bytes, two segments each, so that both take its four open requests.

The scoreboard now fails a DATA_REQ that follows its tag's completion, and a program that
completes with 0x04 before all its data was requested. Input B as first set up (the PROGRAM
sent after two more segments have been read) passed on the old sources in mode 3, since its
completion then waited for read segments not yet announced; the test sends the PROGRAM once the
second segment has closed, while host_tx_ready is still low, which is where the old logic let the
completion overtake.

DQ capture
----------

Every figure below is ``make dq-capture`` on the hand-off views of a layout, at the slow corner
for setup and the fast corner for hold. The trials ran in the working tree on 4 threads with
release 1.5's RTL, and the last row is the release run's (runs/signoff_release16.rst). The
derivative's trials were read with release 1.0's SRAM views loaded (``make dq-capture`` rather
than ``make d16k-dq-capture``), which leaves its 1024x32 banks unlinked; on the released layout
that reading differs from ``make d16k-dq-capture`` by up to 0.006 ns.

=================================== ==================== ==================== ====================
Layout                              grade, mode 3 at     revision 2, mode 0   derivative, mode 0
                                    8.0 ns; hold at      at the reset word;   at the reset word;
                                    8.695 ns             mode 3 hold          mode 3 hold
=================================== ==================== ==================== ====================
release 1.5                         -0.678; +0.164       -0.210; +0.230       -0.089; +0.259
boxes only                          -1.099; +0.226       not run              -0.141; +0.209
boxes and path delays, floors 0.45  +0.388; +0.116       not run              +0.554; +0.005
and 0.22 ns
floors 0.55 and 0.28 ns (grade      +0.115; +0.162       +0.206; +0.216       +0.112; +0.181
0.50 and 0.25 ns)
release run, corrected RTL          +0.352; +0.155       +0.167; +0.215       +0.262; +0.169
=================================== ==================== ==================== ====================

The boxes alone made the grade worse: its RE# register then drove its long core loads itself
(clock-to-output 0.99 ns) and its inverter still fed core logic. The flow's constraints
(flow/dq_capture_flow.sdc) make the register to the pad's c2p pin a path of at most 1.45 ns at the
slow corner and at least the floor at the fast one, and each p2c pin to its capture register at
most 0.85 ns with the setup time and at least the second floor with the hold time; repair then
splits the core loads off the RE# path and sizes it (clock-to-output 0.38 ns, inverter and
multiplexer 1.04 ns at slow on the grade). The floors keep the hold side at 8.695 ns in mode 3,
which the first floors left at +0.005 ns on the derivative; the grade takes lower floors, since
its mode 3 setup at 8.0 ns has 0.17 ns less room than mode 0 at the reset word at 8.695 ns.

The pending rows ``g125_dq_capture_mode3`` and ``dq_capture_reset_word`` are gone, and the
interface's TIMING0 rule now says that the reset value meets the capture with a flash as strong as
a 16 mA pad and that a host of a weaker flash writes 0x00076766 before its first descriptor. With
the constraints' board driver the reset value still misses by 2.702 ns (revision 2) and 2.608 ns
(the derivative), and mode 3 at 8.695 ns by 0.092 ns on revision 2 (+0.002 ns on the
derivative).

Release run
-----------

Release 1.6's run (runs/signoff_release16.rst) signed off the three layouts from a clean
checkout: SIGNOFF OPEN for revision 2 (28 passed, register setup +0.036 ns, hold +0.027 ns), the
grade (27 passed, +0.113 and +0.046 ns) and the derivative (27 passed, +0.058 and +0.032 ns),
with only ``tdo`` and the electrical ``tool:`` row open. Revision 2 first read -0.262 ns of
register setup, since its ECO read the routed layout through the kit's unscaled rules, and then
took the derivative's routed timer and its ECO, which holds the decap cells in place; the grade
took both as well. Every own check passed but the listed DQ pad load.

Not run, and weaknesses
-----------------------

* Revision 2's register setup margin is +0.036 ns at ``lun_head`` to ``switch_addr``, the
  smallest of the four configurations, where release 1.5's layout of revision 2 kept +0.911 ns.
* The DQ capture's hold side keeps 0.155 to 0.215 ns at the fast corner in mode 3 at 8.695 ns.
  The flow's floors hold it there; they are path delays of the flow only, which the sign-off
  does not read, and ``make dq-capture`` is what judges the round trip.
* Revision 2's four-state runs still fail ``nsq_buffer``'s ``data_ready_registered`` assertion
  (program length entries unknown until written), as before; ``make signoff`` does not run
  ``rev2-bench4``. Every run ends with BENCH PASS.
* The derivative's twelve runs took 42 to 53 s on a loaded machine against the sign-off's 40 s
  guide, which the sign-off notes and does not fail.
* ``refused_late_data`` was added after the release run's first part, so the derivative's
  sign-off command ran without it; revision 2's and the grade's ran with it.
