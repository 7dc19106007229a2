Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete
cases through it and recomputing its budgets. Each row gives a failing case that the review
showed, its severity, the fix now in the specification, and the test or run that covers it.
Rows 16 to 21 come from a second review of the revised plan, on the same terms, rows 22
to 25 from the first layout and bench runs, and rows 26 to 33 from the later synthesis, layout
and bench runs, and rows 34 to 40 from the closure and release work, all of which changed the
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - DQ sampled before the flash drives it. With RE# falling at edge k and capture at k+2
       (17.4 ns), tREA of 20 ns plus the pad round trip puts the data near 28 ns at the flop,
       so every status and page byte is stale, while the two-cycle input check still passes.
     - high
     - Mode 3 captures at the end of RE# high (k+4), inside the tRHOH window. The capture edge
       is programmable in TIMING0.
     - flash model with tREA and tRHOH delays in every run that reads; DQ capture hold at the
       fast corner in sign-off
   * - 2
     - An erase on a LUN is suspended for a read, but the LUN record holds one operation, so
       either the erase is lost or the bus waits for the read's tR, and in-order completion
       holds the read back for the erase's milliseconds.
     - high
     - Each LUN has an active and a suspended record. Completions carry tags, and a read that
       suspended an erase completes before it.
     - both protocol models; testbench run with a read arriving during an erase
   * - 3
     - Page data pushed against one link-wide ready. Channel 0 reads out a page while the host
       pushes 8,640 bytes for a program, the buffer fills, the decoder stalls and channel 1
       starves. A program to a busy LUN could hold the link for 3 ms.
     - high
     - Page data moves only on the channel's data request. The decoder never waits on buffer
       space, and a descriptor for a full queue completes at once with 0x02.
     - testbench run with both channels busy and one LUN erasing; the workload's flash_mbps
   * - 4
     - No timing mode 0 after power-up. FFh, ECh and EFh go out with 17.4 ns strobes against a
       tWP of 50 ns, and the parameter page is read against a tREA of 40 ns.
     - high
     - Phases and capture edge programmable in whole cycles of at least two. Mode 0 after
       reset, mode 3 after SET FEATURES and a timing load.
     - testbench power-up run with a mode 0 flash model, then a switch to mode 3
   * - 5
     - The poll loop drives DQ inside tRHW and tRHZ. The next 78h reaches the output registers
       26 to 52 ns after RE# rises, where mode 3 needs 100 ns before WE# falls and the flash
       may still drive DQ.
     - medium
     - The timing generator holds WE# and the DQ drivers for tRHW and tRHZ. The six-cycle loop
       ends with the command waiting.
     - testbench assertions of tRHW and tRHZ at every RE# rise and of the six-cycle loop
   * - 6
     - 57.5 MB/s of page data cannot be reached, because command, address, status and waits
       cost about 100 cycles a page.
     - medium
     - Goal 51.75 MB/s sustained. The specification derives the ceiling of 57.3 MB/s, and
       every mode 3 data byte is asserted at four cycles.
     - workload run's flash_mbps; data-phase assertion
   * - 7
     - ``rst_n`` alone clears only the core side of the link FIFOs. The receive read pointer
       goes to 0 with the write pointer at 5, stale bytes are read as a header,
       ``host_rx_ready`` stays high in reset, and the host side of the transmit FIFO sees 23
       stale entries.
     - high
     - Either link reset asserts both sides at once. ``host_rx_ready`` and ``host_tx_valid``
       stay low until both sides are out of reset.
     - reset runs: ``rst_n`` alone in mid-traffic and in each cycle of a FIFO transfer, at the
       minimum length, then an access in the first cycle after
   * - 8
     - ``host_rst_n`` leaves decoder, encoder and queues mid-stream. A reset at byte 1,000 of a
       page leaves the decoder expecting 3,320 more bytes, so the next header is read as data,
       and queued programs wait for data that never comes.
     - high
     - The host link reset returns decoder and encoder to a packet boundary, drops unstarted
       descriptors and unsent events, and stops a running operation at a bus-idle point
       without its confirm command.
     - reset run: ``host_rst_n`` in mid-page and mid-completion, then a descriptor in the first
       cycle after
   * - 9
     - MBIST under live traffic. Descriptors sent during a run execute March data as
       microcode, and ``rst_n`` or ``trst_n`` in mid-run changes A_BIST_EN with accesses in
       flight.
     - high
     - A run starts only with both channels idle. The request invalidates the microcode, and
       descriptors complete with 0x03 until a committed load. A_BIST_EN changes only with both
       enables low a cycle before and after.
     - MBIST run with descriptors before, during and after; ``trst_n`` and ``rst_n`` in mid-run;
       RTL assertions of the A_BIST_EN rule in every run; four MBIST defect runs, one macro
       each, on the RTL and both netlists (MBIST defects record)
   * - 10
     - IR drop checked at the lighter load. The 1.6% limit is 2% at 1.25 times the MBIST load,
       but the default workload is the 35 mW traffic run, where 1.6% means 4% at the required
       load.
     - high
     - Both loads are measured, and the power and drop analysis runs on the heavier.
     - power of both workloads in the run records; sign-off drop on the heavier
   * - 11
     - ``tdo`` cannot go to high impedance on an output pad without enable, against IEEE 1149.1.
     - medium
     - ``tdo`` on a tristate pad (sg13g2_IOPadTriOut30mA), enabled in the shift states only.
       Board pull-ups on ``tms`` and ``tdi``, and a pull-down on ``trst_n``.
     - boundary-scan run checks ``tdo`` released outside the shift states
   * - 12
     - Channel 1's banks rotated R90 face the pads, the rotated macros' Metal4 supply pins
       run horizontally where Metal5 straps never cross them, and the northeast corner leaves
       57 um between the two channels' macro rows.
     - high
     - R270 for west-facing pins, TopMetal1 straps with stacked vias for rotated macros,
       channel blocks toward the northwest and southeast with a free square at the northeast.
     - floorplan check in CI (orientation, pin sides); sign-off grid and macro checks
   * - 13
     - A 350 um spare-cell grid leaves a capture register at a bank block's edge 256 um from
       the nearest group.
     - medium
     - 250 um grid, extra groups along SRAM blocks and in the pad bands, and a script that
       reports the largest distance.
     - spare-cell distance script
   * - 14
     - The TDO budget was relaxed by strobing a full period after the falling edge.
     - medium
     - TDO timed as IEEE 1149.1 has it, falling-edge launch and rising-edge capture. The
       expected miss at the slow corner is listed with its figure. Boundary-scan pad paths use
       the proved two-cycle Update-DR to Capture-DR spacing.
     - sign-off slack in every mode; pending entry with the figure if it misses
   * - 15
     - The queue-depth rule can only add logic, and the unit estimates were summed wrongly.
     - medium
     - Sum corrected. The rule stands, since 4 to 16 is the required range and 16 gives each
       LUN an active and a suspended entry. The planned size is corrected if 16 falls short.
     - cell count at first synthesis in the run records
   * - 16
     - Program data requested one page ahead overflows the 8 KB buffer, because a page of
       8,640 bytes for the next program arrives while the current one still holds its
       segments.
     - high
     - Data is requested in 512-byte segments, only into reserved space, with at most two
       requests open, for at most one program ahead. Program data has a ring of its own, so it
       never takes the space a read needs.
     - message model and its mutant with no limit on future programs; testbench run of
       back-to-back programs with a slow host
   * - 17
     - A read cannot pause when the host stops taking transmit bytes, so the buffer overflows
       or the four-cycle assertion fails.
     - high
     - Strobes pause between bytes with WE# or RE# high. The four-cycle assertion holds only
       while the buffer is ready.
     - testbench run with ``host_tx_ready`` held low during a page read
   * - 18
     - A LUN busy across a reset is taken as idle, and a program in flight is silently lost
       when the next command to it aborts or corrupts it.
     - high
     - LUNs are unknown after either reset, and the first operation polls with 78h until
       ready. RESET waits for R/B#. No completion for a tag from before the reset.
     - reset runs with a program in flight on each reset; message model
   * - 19
     - An asynchronous ``rst_n`` in the middle of an SRAM access can corrupt microcode that is
       then trusted.
     - high
     - Every ``rst_n`` invalidates the microcode, and buffer contents are undefined after it.
     - reset run: ``rst_n`` in mid-traffic, then a descriptor, expecting 0x03
   * - 20
     - A microcode load during MBIST is marked valid over March data.
     - high
     - Loads are rejected while MBIST is requested or running, and the microcode becomes valid
       only through a committed load that began after the run.
     - MBIST run with a UCODE packet during the run and a commit after it
   * - 21
     - ``rst_n`` alone lets the host port accept bytes or send stale ones, because only one
       side of the link is in reset.
     - high
     - The link reset asserts on both sides at once from either pin and is released per side,
       with ready and valid low until both are out.
     - reset runs as in row 7, with ``host_rst_n`` and ``rst_n`` each alone
   * - 22
     - ``host_rx_ready`` timed on ``host_rx_clk`` with a 4.5 ns output delay cannot be met:
       the output pad alone takes 4.4 to 4.9 ns into 10 pF at the slow corner, and placement
       showed the path 0.84 ns short with the register beside its pad.
     - medium
     - ``host_rx_ready`` is flow control that the host synchronizes, as the requirements have
       it for flow-control pins. The chip takes every byte sent while the link is up, lowers
       ready with ten FIFO entries free, and the host stops within eight bytes. The pin is
       bounded by 8 ns like ``irq_n``.
     - sign-off timing of the pin in every mode; the testbench host sends up to eight bytes
       after ready falls, and the interleave run fills the receive FIFO
   * - 23
     - With ``trst_n`` pulled high on the board and TCK idle at power-up, nothing resets the
       TAP, and an instruction register that powers up as EXTEST drives every flash and host
       pin from the boundary register.
     - high
     - The board holds ``trst_n`` low until a tester drives it, as the interface states; the
       kit has no power-on reset cell.
     - every testbench run starts with ``trst_n`` low and TCK running
   * - 24
     - RESET, READ ID, READ PARAMETER PAGE and the feature commands act on a whole target, but
       were scheduled per LUN: FFh could abort the other LUN's operation, whose next command
       then met a busy die.
     - high
     - Target-wide opcodes keep arrival order across their chip enable, start only with both
       LUNs free, and leave both LUNs unknown. RESET waits for R/B# high before FFh.
     - message model and its mutants with per-LUN RESET; testbench run of all resets together
   * - 25
     - Immediate completions (queue full, microcode invalid, bad descriptor) wait in a small
       queue of their own, so a host that keeps more descriptors outstanding than the queue
       and that queue together loses completions.
     - medium
     - The interface limits the host to QUEUE_DEPTH + 4 descriptors without completion on a
       channel.
     - errors run at the bound at queue depths 4, 5, 8 and 16 (testbench record); the lost
       completion past the bound was not provoked
   * - 26
     - The link reset of each side was the AND of ``rst_n`` and ``host_rst_n`` in front of one
       reset synchronizer. The sign-off simulator did not evaluate that gate again when the
       testbench drove the pins, so ``host_rx_ready`` stayed high during reset.
     - high
     - Each pin has a reset synchronizer of its own on each side, and the synchronized resets
       are ANDed behind them, with the same assertion and release timing.
     - testbench reset-pin checks in every run; reset check of the synthesized netlist
   * - 27
     - A MULTI-PLANE READ read each plane as a stream of its own, so its READ_DATA segments were
       cut short at the plane boundary (88 bytes where the interface gives 512), and the
       program side cut its data requests the same way.
     - medium
     - Both planes form one data stream. DIN gains a flag that opens a stream of twice the byte
       count and one that continues it, and the data requests count the whole stream.
     - testbench multiplane run with 4,096 and 600 bytes a plane
   * - 28
     - TIMING0 to TIMING2 and CONTROL were planned to take effect at the next operation, with
       WP# waiting for a bus-idle point, but the channel applies them two cycles after the
       write, inside a transfer if one runs.
     - medium
     - The host writes them only while the channel is idle (STATUS[16], [17]). WP# then meets
       tWW, because the next descriptor takes at least 160 ns to arrive.
     - testbench power-up run, which loads the mode 3 values after SET FEATURES
   * - 29
     - The flash I/O registers in the pad bands beside their pads lost about 0.7 ns on their
       one-cycle paths from the timing generator.
     - low
     - The flash I/O registers are left to the placer, and only the boundary cells, the host
       pad registers and the TAP are held in bands.
     - placed slack of the flash ports and of the timing generator in the run records
   * - 30
     - At a queue depth of 8 the RTL synthesizes to 33,243 instances against the planned 31,000,
       so the size rule points to a depth of 5, where the testbench's workload and interleave
       runs meet queue-full completions that they do not expect.
     - medium
     - The depth was set to 8 at the first synthesis, where it gave 31,474 instances. The count
       grew later through the functional fixes, not the depth, so the depth stays at 8 and the
       planned size is the measured 33,925 instances.
     - synthesis at depths 4 to 8; the whole testbench at depths 4, 5, 8 and 16, with the host
       model holding the bound of QUEUE_DEPTH + 4 (testbench record)
   * - 31
     - A RESET queued behind a busy poll of another target takes the bus and keeps FFh out of
       the output registers until R/B# rises, so no command follows the status byte for the
       whole wait and the poll-loop assertion of six cycles fails.
     - medium
     - A command that waits for R/B# is loaded into the output registers at once and strobed
       once R/B# is high.
     - testbench resets to every target at once, and RESETs behind a busy program and erase,
       with the poll-loop assertion on
   * - 32
     - Chain 0 shifts on ``host_rx_clk`` through ``ch0_dq[0]`` and ``ch0_dq[4]``, which are timed
       on ``clk``. Synthesis shares the test-mode pad selection with the functional drive, so
       case analysis on ``test_mode`` leaves those paths, and sign-off timed them as crossings
       at -10.95 ns (func) and -24.4 ns (shift).
     - medium
     - The test-mode DQ output selection and the reset synchronizers' bypass are kit
       multiplexer cells, so that case analysis cuts the unused input. Outside shift the scan
       multiplexers' outputs are held at 0, and in shift the DQ input registers of both pads
       have no D check.
     - sign-off timing and crossings in every mode
   * - 33
     - Under EXTEST the host receive, DQ and ``slot_id`` pads are driven from other chips on TCK
       timing, and the core's registers took them as crossings from ``tck`` whose bound of
       8 ns cannot hold with the board's 20 ns outside delay.
     - medium
     - The core sees those inputs low under EXTEST, behind kit gates, and the capture cells
       have the 1.5 TCK periods of the Update-DR to Capture-DR order.
     - sign-off timing, constraint and crossing checks in bscan; testbench boundary-scan run
   * - 34
     - ``tdo`` misses its 3.5 ns after the falling edge of TCK: the pad alone takes 4.52 ns into
       10 pF at the slow corner, whatever clocks its registers.
     - medium
     - The 30 mA tristate pad and the registers at the pad, the best of three layouts. The miss
       stays open, and TDO is specified to 18.1 MHz at the slow corner.
     - sign-off slack in every mode; TDO record; BSDL TAP_SCAN_CLOCK
   * - 35
     - The DQ pad pins carry the board's 10 pF plus the bond pad, past the end of the pads'
       delay tables, and the router's extraction counts the bond pad once on each layer.
     - low
     - The bond pad's 0.13 pF enters timing through its view; DQ timing at the board load is
       extrapolated by 17 to 29 ps.
     - own electrical check; DQ pad load record
   * - 36
     - In shift the test-mode reset bypass takes each reset pin to nearly every flop, so the
       hold cut on the asynchronous inputs covered 5,912 endpoints.
     - medium
     - The tester holds the resets through shift, and shift's constraints say so by case
       analysis; the scan-out case that covered nothing is removed.
     - exception coverage record; sign-off exception and constraint checks; scan shift check
   * - 37
     - Two multicycle paths had no assertion: WP# among the flash outputs, and the boundary
       pads from Update-DR to the next Capture-DR.
     - medium
     - Assertions ``write_protect_holds_two_cycles`` and ``update_then_no_capture``, each seen
       to fail on a changed copy of the RTL.
     - every testbench run on the RTL
   * - 38
     - The setup ECO's fill removal also took the decap cells, and the GDS failed the global
       Activ and GatPoly density.
     - high
     - The ECO takes out only plain fill and leaves the routed database untouched when no path
       needs repair; the own checks read the final database.
     - release sign-off DRC; own decap check
   * - 39
     - A host that sends more than QUEUE_DEPTH descriptors meets queue-full completions, which
       the testbench's host model did not allow for at depths below 8.
     - medium
     - The host model reads QUEUE_DEPTH from CONFIG and keeps at most QUEUE_DEPTH + 4 without
       completion on a channel, sending a refused descriptor again.
     - the whole testbench at depths 4, 5, 8 and 16 (testbench record); errors run at the bound
   * - 40
     - Nothing showed that a failing SRAM is reported as that macro, nor that the boundary
       register has every cell in its place.
     - medium
     - Four MBIST defect runs, one macro each, and a walking one and zero over the boundary
       register read from one table, which also writes the BSDL.
     - MBIST defect record; boundary-scan record; gate-level simulation of the bscan run

Revision 2
----------

The plan of revision 2 (STATUS[18] and [19] give each channel's synchronized R/B#, ID and IDCODE
at version 2, made as a metal-only ECO on release 1.0's routed database with the spare cells)
was reviewed before the work started, by reading the design, its scripts and the sign-off
command's documentation.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The frozen table named the layers that the ECO reroutes in its list of layers held
       unchanged, so a read-data net rerouted on Metal2 would fail that layer; an exception for
       the spares matches no change, since no kept item reports a rewired spare, and an
       exception that matches nothing fails.
     - high
     - The frozen layers are those the ECO leaves alone (TopVia1, TopMetal1, TopVia2,
       TopMetal2, which carry the grid and pads); the changed layers and their reason are in
       the table's reason; no exception.
     - frozen check of revision 2's sign-off run
   * - R2
     - One BSDL check against release 1.0's RTL and the first IDCODE sentence of the interface
       fails once the interface gives two revisions.
     - high
     - One BSDL description for each revision, each checked against its own RTL and its own
       IDCODE sentence.
     - BSDL check of both revisions in the sign-off target
   * - R3
     - Pending rows and the figures record are matched by configuration name, so revision 2's
       configuration fails on the carried-over TDO and inout-port misses and on a missing
       record row.
     - medium
     - Rows of its own with revision 2's figures; one run with the record option.
     - verdict of revision 2's sign-off run
   * - R4
     - The spare-cell check counted spares by name and would report release 1.0's 2.12% and
       166.3 um after the ECO, whatever it used.
     - medium
     - A spare with a loaded output or an input off its tie nets counts as used; share and
       distance over unused cells and complete unused groups; a failing case with spares
       taken.
     - own spare-cell check on revision 2's database and its failing case
   * - R5
     - "Within the synchronizer's latency" had no number: the interface gave neither the R/B#
       synchronizer's latency nor the cycle at which a REG_READ samples its register, and the
       testbench sees STATUS only through the link.
     - medium
     - The interface gives a bound of 3 ``clk`` cycles and the sampling edge; the testbench
       judges reads sent after R/B# has held a level for longer than the bound.
     - patched testbench on the patched RTL, its synthesized netlist and the ECO's netlist

Release 1.2
-----------

The plan of release 1.2, which finishes revision 2 for hand-off, was reviewed before the work
started, by reading the design, its scripts, its run records and the sign-off command's
documentation. Rows S1 to S5 come from that review. Rows S6 to S11 are the items that the plan
itself set out to close.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare rule that stops the ECO stage when no set of groups keeps every cell within
       250 um leaves no revision 2 database, so there is no sign-off, GDS or hand-off, and no
       figure for a pending row.
     - high
     - The stage goes on with the pair that leaves the smallest largest distance and prints that
       distance. A miss stays pending with that figure.
     - ``make case-rev2-spares`` (candidates limited to two grid neighbours); check-spare on
       revision 2
   * - S2
     - A third attempt to keep Metal5 and Via4 by route guides, fixed wires or spare placement
       repeats what already failed. Guides were limited in the second attempt, fixed wires and
       dont_touch do not hold the router, and lowering the top layer on a routed database stops
       at the old guides.
     - medium
     - Hold whole masks in a scratch session read from the DEF, with the held nets special,
       route the changed nets with Metal4 on top, and splice their wiring into the patched
       database.
     - the first release 1.2 run on 21fb59b: frozen 13 of 13 with Via4 and Metal5 held, and the
       electrical failure that S7 records
   * - S3
     - The bench cannot change R/B# at a known cycle before the REG_READ sampling edge. That
       edge lies behind the receive crossing from ``host_rx_clk``, the interface gave no latency
       from pin to decoder, and the bench may not probe inside the design.
     - high
     - The interface gives the receive latency from pin to decoder as a range of ``clk``
       cycles. The check judges the STATUS bit against the bound plus that range, and the record
       says what the bench still cannot see.
     - the R/B# steps of the powerup run on the patched RTL, and ``make check-rb-steps``
   * - S4
     - A bad copy with one more synchronizer stage can still meet the 3-cycle bound, so a check
       that is true to the interface must pass it.
     - medium
     - The bad copy is slower than the bound by the least margin that the check claims to see.
       A copy that meets the bound runs as a boundary case that must pass.
     - ``make check-rb-steps``: a copy one cycle over the bound fails, one within it passes
   * - S5
     - The first spare failing case (a grid with a hole) cannot fail on the placed database
       either, because the flow puts its own groups into the hole before that stage.
     - medium
     - The case first removes the flow's groups with a cell inside the hole, then adds its grid.
     - ``make -f scripts/checks.mk case-spare`` on the placed database
   * - S6
     - The ECO took spare_27 and spare_28, neighbours on the 250 um grid, which left a cell
       265.8 um from the nearest complete unused group.
     - medium
     - The ECO chooses its two groups by rule on the start database, as the spare check counts
       groups and distance, and takes the pair nearest the edited cells among pairs within
       250 um.
     - check-spare on revision 2's database in the release 1.2 run
   * - S7
     - Revision 2 changed nine masks (Metal1 to Metal5, Via1 to Via4), and two attempts to keep
       Metal5 and Via4 failed.
     - medium
     - A third attempt routed the touched nets in a scratch session read from the DEF, with
       Metal4 on top, and kept the old Metal5 wire of three nets as stubs. It met DRC, LVS and
       the frozen check, but the stubs put two weak drivers 0.19 ns over the slew limit, which a
       metal-only change cannot mend. The route on every layer stays the default, and the nine
       masks change. The third attempt stays selectable (``REV2_HELD_MASKS=1``).
     - the electrical check in the first release 1.2 run on 21fb59b; frozen check of revision 2
       in the release 1.2 run on 76b989e (11 of 11)
   * - S8
     - The four MBIST defect runs had last run on the layout of the second whole sign-off, not on
       release 1.0's or revision 2's final netlist, and the four-state bench could not take the
       patched copy.
     - high
     - The four-state bench takes a patched copy. ``make rev2-defects`` runs the four defect
       runs on revision 2's synthesized and final netlists, from X, a random start and all
       ones, inside ``make signoff``.
     - ``make rev2-defects`` in the release 1.2 run
   * - S9
     - The patched bench could not tell an R/B# synchronizer up to about 8 cycles slower than the
       3-cycle bound.
     - medium
     - See S3 and S4.
     - the R/B# steps of the powerup run, and ``make check-rb-steps``
   * - S10
     - The spare hole case passed on the final database and could not fail on the placed one.
     - medium
     - See S5.
     - ``make -f scripts/checks.mk case-spare``
   * - S11
     - Records stated as open what the release 1.1 run had settled, among them that the hand-off
       takes release 1.0's BSDL and that bscan was not repeated on revision 2.
     - low
     - Each overtaken statement now names the run that stands.
     - the run records and documents as changed for release 1.2

Testbench timed by the clock period
-----------------------------------

The plan to make the testbench take every flash timing word from the clock period, so that one
unchanged testbench can judge a part at another core clock, was reviewed by reading the
testbench, the specification's timing derivations and the interface's registers.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The interleave run programs words off the rule on purpose: tRHW 2 and tRHZ 3 in
       0x0902_0A0C and 0x0305_033A with a tRHZ window of 3 cycles, and a capture edge of 3 in
       0x0003_2222. Derived by the ONFI rule they lose their purpose, since the six-cycle poll
       loop no longer sets the bound and the capture edge equals the normal one. Kept fixed, at
       8.0 ns the flash model drives data 24.5 ns after RE# falls while edge 3 samples at
       24.0 ns, so a correct part fails.
     - high
     - Each probe has its own period rule. The short turnaround takes tRHW over tRHOH and tRHZ
       over the flash model's release of DQ (24.5 ns), and the run fails if they no longer leave
       the six-cycle loop to set the bound. The capture probe takes the edge before the normal
       one where the model's data is valid there, else the edge after it with the RE# low phase
       one cycle longer. At 8.695 ns the probes are the old words, at 8.0 ns 0x0902_0A0D,
       0x0305_043F and 0x0005_2322.
     - the interleave run at 8.695 ns and, in ``make check-period``, at 8.0 ns, with the case
       probe_words that fails on both guards; mutants at CI's bars in the sign-off runs of the
       testbench record
   * - T2
     - The bus check, flash model and scoreboard started with 115 MHz defaults (clk_period
       8.695, 12-cycle strobe spacing) that only set_timing and pulse_reset replaced. The powerup
       run reads in mode 0 right after the power-up reset, so at 8.0 ns the strict rate check
       reports strobes 11.96 cycles apart. No 8.695 ns run can show this.
     - high
     - The first reset loads every checker's period and mode 0 words from the rule, the
       defaults are 0, and the bus check and flash model fail a first reset that finds nothing
       loaded. The bench fails a run without ``+period_ns``.
     - ``make check-period``: case mode0_8695 (the checkers left at 8.695 ns) fails the
       powerup run at 8.0 ns with strobes 11.96 cycles apart, cases no_load and no_period fail on
       the first-reset and period checks, and case reset_8ns passes
   * - T3
     - No plain ceil-of-ONFI rule gives today's words at 8.695 ns, since mode 3 tCS is 5 cycles
       where ceil(25 / 8.695) is 3. The DQ capture hold arithmetic of the specification gives
       34.39 ns (17.39 + 15 + 2.0), not 33.4 + 1.0, so c = 4 at 34.78 ns has -0.39 ns before
       the DQ delay cells.
     - medium
     - The specification states mode 3 tCS as 40 ns and the poll gap as 135 ns, and the rule
       gives the reset values and mode 3 words exactly at 8.695 ns. The capture arithmetic was
       corrected with the final layout's DQ paths, which have no delay cells. The isolation gate
       and scan multiplexer add at least 0.165 ns at the fast corner, which leaves the hold side
       0.225 ns short at 8.695 ns. That miss stood as the pending row ``dq_capture_hold`` until
       the check measured every term (G2).
     - ``make check-timing-rule`` (the words at 8.695 and 8.0 ns against both documents' tables,
       and a case at 8.0 ns against the interface's that fails); ``make dq-capture``

Speed grade at 125 MHz
----------------------

The plan for a 125 MHz grade of the chip, laid out anew with revision 2's function and the
testbench fixed, was reviewed by reading the plan, the specification's timing and budget
sections, the testbench and its revision 2 patch, the DQ capture script, the run records and the
SRAM Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An IDCODE of the grade's own fails the fixed testbench, which expects 0x24E5_3001 in the
       reset_tap, resets_all and bscan runs, so bench, gate simulation and the boundary-scan runs
       on the final netlist fail at any period.
     - high
     - The grade keeps revision 2's ID and IDCODE and its BSDL description. A host tells the
       grades apart by TIMING0's reset value, which the powerup run checks at the run's period.
     - the grade's bench (17 of 17) and gate simulation (24 of 24, mbist and bscan on the final
       netlist at 8.0 ns) in its sign-off run; ``make g125-bsdl``
   * - G2
     - The DQ capture check took 0.8 ns for the fast input pad where the measured rising arc is
       0.05 to 0.15 ns, and was tied to revision 2's views.
     - high
     - The check takes every term from the views it is given at each corner, both pad edges
       and the RE# path, and judges setup as well as hold. Measured, the hold side is +0.327 ns
       on release 1.0 and revision 2 at 8.695 ns, not short, since the RE# path and the skew
       terms differ from the budget too. The setup side depends on the edge that drives DQ: with
       the flash taken as a 16 mA pad the grade has +0.067 ns at 8.0 ns, and with the
       constraints' sg13g2_buf_8 it misses by 2.8 ns (DQ capture record).
     - ``make dq-capture`` on release 1.0's, revision 2's and the grade's views, and
       ``make dq-capture-case``, a late capture clock that fails the hold side
   * - G3
     - Cutting the microcode fetch path with a register breaks the six-cycle status-poll loop on
       the first poll of a LUN after reset, which the fixed testbench does not check.
     - medium
     - No RTL change touches the fetch path, and no macro moved. The poll-loop monitor runs
       beside the testbench on the grade.
     - ``poll-bound`` (every ready first poll 5 cycles, others at most 6) and
       ``poll-bound-case`` (a copy with one more fetch cycle fails at 7)
   * - G4
     - The SRAM read budgets took a plain flop's 0.15 ns setup where the capture registers are
       sg13g2_sdfrbpq_1, and a bank clock made late for the read is paid on the inputs.
     - medium
     - The budgets are restated with the scan flop's setup and the SRAM input setups, and the
       capture registers sit in a strip at each SRAM's pins.
     - ``make g125-banks``: per SRAM at the slow corner, reads +0.545 to +0.652 ns on the
       512x32 banks, inputs +0.907 ns or more, SRAM clocks 0 to 60 ps before their captures
   * - G5
     - Every flash powers up in mode 0, and the DQ capture check judged mode 3 only. With the
       reset values of release 1.0 and revision 2 (capture at cycle 6, 52.2 ns) the mode 0
       setup side keeps 41 ps with the flash taken as a 16 mA pad and misses by 2.8 ns with the
       constraints' board driver. The rule's 9.1 ns for the round trip is below the measured
       12.13 ns (release 1.0, revision 2) and 11.93 ns (grade).
     - medium
     - The check judges mode 0 with the words of a TIMING0 value, by default the reset value of
       the database's RTL. On release 1.0 and revision 2, a host whose flash drives DQ more
       weakly than a 16 mA pad writes TIMING0 = 0x00076766 before its first descriptor, as the
       interface specification states; the specification's DQ capture tables give the margins.
       The grade's reset value passes with either driver and is unchanged. The specification
       gives the measured round trip beside the rule, and the words for other periods.
     - ``make dq-capture`` in ``make signoff`` on all three databases (both modes), with the
       host's word as ``DQ_TIMING0``; ``make dq-capture-case``, where a capture one edge early
       fails mode 0

16 KB derivative
----------------

The 16 KB derivative was reviewed the same way, from its plan, the specification, the RTL of the
buffer, queue and MBIST, the fixed testbench, the macro placement and region scripts, the
floorplan check and the SRAM views. The fixes are in the plan and the specification's section on
the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The testbench's sizes are fixed at two open 512-byte requests, 8-slot rings and a 4 KB read
       ring, and its interleave case answers program data 60 us late and requires a pause. A
       correct derivative with four open requests needs no pause at 60 us, so the case fails. The
       plan's 71 us of hidden latency is about 66 us once each packet's 5 us on the link counts.
     - medium
     - The derivative's testbench patch takes its sizes from the BUFFER register and the
       specification, and the late host runs at 60 us (full rate) and 100 us (a pause, no data
       lost). The specification gives 66 us.
     - the late_host run and the interleave step on the derivative and on revision 2 with the
       same patched testbench (``make d16k-bench d16k-bench-rev2``), and the sign-off's bench
   * - D2
     - With sixteen read slots a 5-bit completion mark wraps: a read that closes all sixteen slots
       before the first is announced, while the host holds the transmit side, releases its
       completion after one READ_DATA.
     - high
     - Marks and the closed and announced counts have six bits, and the decoder holds four open
       requests.
     - the read_held run, and a copy with a five-bit mark that it must fail
       (``make d16k-bench-cases``)
   * - D3
     - The MBIST defect runs fix 512 words and 5,120 cycles, and a 9-bit counter with address bit 9
       tied low would pass them while rows 512 to 1023 go untested.
     - high
     - 1,024 words and 10,240 cycles, an alias across address bit 9 and a stuck cell above row 511,
       and a copy with a 9-bit counter that must fail them.
     - ``make d16k-defects`` on the synthesized and final netlists, ``make d16k-defect-case``
   * - D4
     - At release 1.0's insets the blocks' near corners are 143 x 141 um apart, and 30 um from both
       edges would put the halos into the host transmit and TAP bands. Macros and halos cover
       1.52 mm2 and 52% utilization needs 3.68 mm2.
     - medium
     - 30 um from the pad edges and 80 um from the side edges (212.2 x 210.5 um between the near
       corners), the west and south bands as built, and the derivative's own inset range in the
       floorplan check.
     - ``make d16k-check`` with its failing case, and the congestion at global placement
       (floorplan record of the derivative)
