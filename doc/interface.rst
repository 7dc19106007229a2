hahndorf-nandseq interface specification
========================================

This document gives everything that is seen at the ports and registers of hahndorf-nandseq: the
pins, the host link and its packets, the descriptors and the ONFI bus sequences they produce,
completions, data requests and read data, the registers, and the JTAG instructions and data
registers. It also gives the outcome wherever two requests can meet on one address or resource,
or states that their order is free. The plan behind it, with the derivations of the timing
figures, is in the specification.

Two revisions of the chip are described. Release 1.0 is the chip as taped out, and revision 2 is
the design handed off now. Revision 2 differs from release 1.0 in the value of the ID register,
STATUS[18] and [19], which report each channel's R/B# (R/B# in STATUS), the IDCODE and the length
of an MBIST run (JTAG), and in four faults that release 1.0 keeps, which the specification lists
with what a host of release 1.0 does about each (Revisions). Everything else in this
specification holds for both revisions.

The 125 MHz speed grade has revision 2's function with a core clock of 8.0 ns. At the ports and
registers it differs from revision 2 only in the reset values of TIMING0 to TIMING2 and CONTROL
(Registers).

The 16 KB derivative has revision 2's function with twice the page buffer. At the ports and
registers it differs from revision 2 in the ID register, the BUFFER register, the number of open
data requests (Data requests and read data), the IDCODE and the length of an MBIST run (JTAG).

Ports
-----

All 72 signal ports are pads. Inputs without a clock are synchronized inside.

======================== ===== ===================== ====================================================
Port                     Dir   Clock                 Function
======================== ===== ===================== ====================================================
``clk``                  in    clock, 8.695 ns       core clock
``rst_n``                in    asynchronous          core and host link reset, low active
``host_rst_n``           in    asynchronous          host link reset, low active
``host_rx_clk``          in    clock, 10 ns          receive clock, forwarded by the host
``host_rx_valid``        in    host_rx_clk           a receive byte is on ``host_rx_data``
``host_rx_data[7:0]``    in    host_rx_clk           receive byte
``host_rx_ready``        out   asynchronous          flow control, synchronized by the host
``host_tx_clk``          out   forwarded             ``host_rx_clk`` forwarded with the transmit data
``host_tx_valid``        out   host_tx_clk           a transmit byte is on ``host_tx_data``
``host_tx_data[7:0]``    out   host_tx_clk           transmit byte
``host_tx_ready``        in    asynchronous          the host can take more transmit bytes
``chN_ce_n[3:0]``        out   clk                   chip enables of targets 0 to 3
``chN_cle``, ``chN_ale`` out   clk                   command and address latch enables
``chN_we_n``             out   clk                   write enable
``chN_re_n``             out   clk                   read enable
``chN_wp_n``             out   clk                   write protect, low after reset
``chN_dq[7:0]``          inout clk                   flash data; scan in and out in test mode
``chN_rb_n``             in    asynchronous          wired ready/busy of the channel's targets
``irq_n``                out   asynchronous level    interrupt, low active
``slot_id[2:0]``         in    static                board strap, read in STATUS
``test_mode``            in    static                1 selects scan and direct resets
``scan_en``              in    static in func        scan shift enable
``tck``                  in    clock, 50 ns          test clock
``tms``, ``tdi``         in    tck                   test mode select, test data in
``trst_n``               in    asynchronous          TAP reset, low active
``tdo``                  out   tck falling edge      test data out, high impedance outside shift states
======================== ===== ===================== ====================================================

N is 0 for channel 0 (north) and 1 for channel 1 (east). The board must pull ``tms`` and ``tdi``
high and ``trst_n`` low. The chip has no power-on reset for the TAP, so ``trst_n`` held low keeps
the TAP in Test-Logic-Reset, with the boundary register passive, until a tester drives it.

While ``rst_n`` is held, the flash outputs are idle (CE#, WE#, RE# high, CLE and ALE low, WP# low,
DQ released) and ``irq_n`` is high. While ``rst_n`` or ``host_rst_n`` is held, ``host_rx_ready``
and ``host_tx_valid`` are low. In test mode ``chN_dq[3:0]`` are scan inputs and ``chN_dq[7:4]``
scan outputs of chains 4N to 4N+3.

Host link
---------

Receive
~~~~~~~

A byte moves from host to chip at every rising edge of ``host_rx_clk`` at which
``host_rx_valid`` is high, once both sides of the link are out of reset. ``host_rx_ready`` is flow
control, as the requirements have it for the flow-control pins: the host samples it through a
synchronizer of its own and stops sending within eight bytes after it falls at the pin. The chip
lowers it while the receive FIFO has room for fewer than ten bytes, so the bytes that follow
still find room. A byte that arrives with the FIFO full is lost, which the host avoids by the
eight-byte rule. The host may drop ``host_rx_valid`` between any two bytes, inside a packet or
between packets. The host launches its data at the rising edge of ``host_rx_clk`` and it arrives
at the pins within the 4.5 ns input delay. ``host_rx_ready`` is timed as an asynchronous output,
with a bound of 8 ns from its register to the pin, because a pad into 10 pF alone takes 4.4 to
4.9 ns at the slow corner and no register could meet a 4.5 ns output delay on ``host_rx_clk``.

``host_rx_ready`` stays low from any reset until both sides of the link are out of reset, and
rises within ten ``host_rx_clk`` cycles after the later of ``rst_n`` and ``host_rst_n`` rises.
No byte is taken while either side of the link is in reset.

The packet decoder takes received bytes in order, through a receive FIFO whose write pointer
crosses to ``clk`` through a two-flop synchronizer. It takes a byte at the fifth or sixth rising
edge of ``clk`` after the rising edge of ``host_rx_clk`` at which the chip took the byte from
``host_rx_data``, or later while an earlier byte is still waiting for it. Which of the two edges
it is depends on the phase between the clocks, and near the boundary on metastability. No byte
waits when the decoder has finished every earlier packet before the byte's packet begins, except
the last byte of a descriptor while its channel's queue of arrival completions is full. A
REG_READ sent after the REG_DATA reply of the host's previous packet, itself a REG_READ, has
arrived meets this.

Transmit
~~~~~~~~

``host_tx_clk`` is ``host_rx_clk`` forwarded through an output pad. ``host_tx_data`` and
``host_tx_valid`` change after a rising edge of ``host_rx_clk``, and the host takes every byte
with ``host_tx_valid`` high at the next rising edge of ``host_tx_clk``. The output delay budget is
4.5 ns at the pins on ``host_tx_clk``. The chip may drop ``host_tx_valid`` between any two bytes.

``host_tx_ready`` is not a handshake but a stop request. After ``host_tx_ready`` is low at the pin
at a rising edge of ``host_rx_clk``, at most six more bytes follow, so the host lowers it with
room for at least six. Transmission resumes after ``host_tx_ready`` is seen high again. The host
must take transmit bytes in the end: completions, data requests and read data wait for it, and
while they wait the channels can run out of buffer and queue space.

Packets
-------

Every packet, in both directions, has a header of four bytes and a payload whose length the
header gives. Multi-byte fields are little endian.

===== ======================================================================================
Byte  Header field
===== ======================================================================================
0     [3:0] type, [4] channel, [5] commit (UCODE only), [7:6] zero
1     tag (DESC, DATA, COMPLETION, DATA_REQ, READ_DATA), register address (REG_WRITE,
      REG_READ, REG_DATA) or start word address (UCODE)
2, 3  payload length in bytes
===== ======================================================================================

Host to chip:

====== ============ ================== ==========================================================
Type   Name         Payload length     Payload
====== ============ ================== ==========================================================
0x1    DESC         12                 descriptor
0x2    DATA         1 to 512           program data answering the oldest open data request of
                                       its channel
0x3    REG_WRITE    4                  32-bit value
0x4    REG_READ     0                  none, answered by REG_DATA
0x5    UCODE        4 to 1024, x4      microcode words from the start word address up
====== ============ ================== ==========================================================

Chip to host:

====== ============ ================== ==========================================================
Type   Name         Payload length     Payload
====== ============ ================== ==========================================================
0x8    COMPLETION   4                  status, LUN, 0, 0
0x9    DATA_REQ     4                  segment index (16 bits), byte count (16 bits, 1 to 512)
0xA    READ_DATA    1 to 512           one segment of read data, in order
0xB    REG_DATA     4                  32-bit register value
====== ============ ================== ==========================================================

A packet with an unknown type, a length that its type does not allow, or nonzero bits [7:6] in
byte 0 is skipped: its stated payload length is read and discarded, STATUS.protocol_error is set
and ``irq_n`` asserts if enabled. A DATA packet whose tag or length differs from the oldest open
data request of its channel, or that arrives with no request open, is skipped the same way and
the request stays open. A UCODE packet with a length of 0, above 1024 or not a multiple of 4, or
whose words would pass word 255, is skipped the same way. The channel bit of REG_WRITE and
REG_READ and the commit flag of every type but UCODE are ignored. The decoder is back at a
packet boundary after every skipped packet.

Descriptors
-----------

======= =========================================================================================
Byte    Field
======= =========================================================================================
0       opcode
1       [2:0] LUN 0 to 7 (chip enable LUN[2:1], die select LUN[0]), [3] last of a cache
        sequence, [7:4] ignored
2, 3    column address
4 to 6  row address, with the die-select bit where the flash expects it
7 to 9  second row address (multi-plane) or feature parameters P1 to P3
10, 11  byte count, 1 to 65535 (SET FEATURES: P4 in byte 10)
======= =========================================================================================

A LUN is addressed by its chip enable and by the row address that the host supplies, so the host
must put the LUN's die-select bit into bytes 4 to 6 for every opcode, including those that send
no row address to the flash. Every 78h poll sends bytes 4 to 6 as its three address cycles.

Opcodes and bus sequences
~~~~~~~~~~~~~~~~~~~~~~~~~

Every operation other than RESET on a LUN that is unknown (after ``rst_n`` or ``host_rst_n``, or
after a RESET of its target) begins with 78h polls until RDY. Once a poll has seen the LUN ready, the LUN is
known until the next reset, and the leading poll is left out. Waits are named by their ONFI
parameter and last the cycles set in TIMING1 and TIMING2. "Poll" means 78h, three row address
cycles, tWHR and one status read, repeated until the status bit named is 1, with the bus free for
other LUNs between polls. A poll with 70h is the same with 70h in place of 78h and no address
cycles.

====== ======================= =======================================================================
Op     Name                    Bus sequence
====== ======================= =======================================================================
0x01   READ                    00h, 5 address (column 2, row 3), 30h, tWB, poll RDY, 00h, tWHR, read
                               byte count bytes
0x02   PROGRAM                 80h (once its data is ready), 5 address, tADL, write byte count bytes,
                               10h, tWB, poll RDY and ARDY, FAIL to status
0x03   ERASE                   60h, 3 row address, D0h, tWB, poll RDY and ARDY (suspendable), FAIL to
                               status
0x04   RESET                   R/B# high, FFh, tWB, poll RDY and ARDY
0x05   READ ID                 90h, 1 address (column byte 0), tWHR, read byte count bytes
0x06   READ PARAMETER PAGE     ECh, 1 address 00h, tWB, poll with 70h for RDY, 00h, tWHR, read byte
                               count bytes
0x07   SET FEATURES            EFh, 1 address (column byte 0), tADL, write P1 to P4 (bytes 7 to 10),
                               tWB, poll RDY
0x08   GET FEATURES            EEh, 1 address (column byte 0), tWB, poll RDY, 00h, tWHR, read 4 bytes
0x09   MULTI-PLANE PROGRAM     80h (once its data is ready), 5 address (row), tADL, write byte count
                               bytes, 11h, tWB, poll RDY, 80h, 5 address (second row), tADL, write
                               byte count bytes, 10h, tWB, poll RDY and ARDY, FAIL to status
0x0A   MULTI-PLANE READ        00h, 5 address (row), 32h, tWB, poll RDY, 00h, 5 address (second row),
                               30h, tWB, poll RDY and ARDY, 06h, 5 address (row), E0h, tCCS, read
                               byte count bytes, 06h, 5 address (second row), E0h, tCCS, read byte
                               count bytes
0x0B   CACHE READ              first of a sequence: 00h, 5 address, 30h, tWB, poll RDY. Every later
                               descriptor of the sequence: poll RDY. Both continue with 31h (3Fh
                               when flag [3] is set), tWB, poll RDY, 00h, tWHR, read byte count bytes
0x0C   CACHE PROGRAM           80h (once its data is ready), 5 address, tADL, write byte count bytes,
                               15h (10h when flag [3] is set), tWB, poll RDY and ARDY, FAIL to status
====== ======================= =======================================================================

RDY is status bit 6 and ARDY bit 5. The final polls of PROGRAM, ERASE, RESET, MULTI-PLANE
PROGRAM, CACHE PROGRAM and the second plane of MULTI-PLANE READ wait for RDY and ARDY, and every
other poll waits for RDY. "FAIL to status" takes status bit 0 of the final status read. A CACHE
READ that continues a sequence polls before its 31h or 3Fh to select its LUN, because these
commands carry no row address and the other LUN of the chip enable may have had the bus since.

The channel checks a descriptor as it arrives, in this order, and completes it at once without
executing it: status 0x03 when the channel's microcode is invalid, 0x04 when its opcode is 0 or
above 0x0C or its byte count is 0 for an opcode that moves data (0x01, 0x02, 0x05, 0x06, 0x09 to
0x0C), and 0x02 when the queue is full. These completions wait in a queue of four entries a
channel. While it is full, the decoder holds that channel's next descriptor, and every packet
behind it, and ``host_rx_ready`` stops the host, so no completion is lost.

Opcodes 0x04 to 0x08 address the whole target. They run only when neither LUN of the chip enable
has an operation, and keep arrival order with every descriptor of that chip enable, so no other
command reaches the target from their first command to their end. Their polls use these status
commands:

====== ===================== =============== ==============================================================
Op     Name                  Status command  The flash must
====== ===================== =============== ==============================================================
0x04   RESET                 78h             answer 78h during a reset, including the first reset after
                                             power-on
0x05   READ ID               none
0x06   READ PARAMETER PAGE   70h             keep RDY at 0 in the status of 70h until the parameter page is
                                             ready, and resume its data output at 00h
0x07   SET FEATURES          78h             answer 78h while it sets the features
0x08   GET FEATURES          78h             answer 78h while it reads the features, and resume the data
                                             output at 00h
====== ===================== =============== ==============================================================

RESET waits for the channel's R/B# pin, which is wired over all four targets, so it waits for
every LUN of the channel to be ready and never aborts an operation from before a reset. After a
RESET both LUNs of its target are unknown. After ``rst_n`` or ``host_rst_n`` the host's first
descriptor to each target is RESET, because the flash may still hold a suspended erase or an open
cache sequence that the chip has forgotten.

The erase of a LUN is suspended with 78h and three row cycles, 61h, tWB and a poll for RDY, and
resumed with 78h and three row cycles, D2h and tWB, after which the erase's poll continues. CE# of
the addressed target falls at least tCS before the first strobe of an operation, and rises when
the sequencer has no operation.

Completions
-----------

Every descriptor gets exactly one completion, except those dropped by a reset. The header's tag is
the descriptor's tag and its channel bit the descriptor's channel. The payload is status, LUN, 0,
0.

======= ==================================================== ==============
Status  Meaning                                              Executed
======= ==================================================== ==============
0x00    pass                                                 yes
0x01    the flash reported FAIL (program, erase)             yes
0x02    queue full                                           no
0x03    microcode invalid                                    no
0x04    bad descriptor, or refused by an open cache sequence no
======= ==================================================== ==============

No other status value is sent. Completions with status 0x02, 0x03 and 0x04 from the arrival
checks are written at once, so they may pass completions of earlier descriptors of the same LUN.
A read's completion follows all of its READ_DATA packets. A queue slot is free again when its
completion has left the channel.

Data requests and read data
---------------------------

Program data is requested per 512-byte segment of the operation's data stream, and the data
requests of a channel follow the arrival order of its program-type descriptors. The stream of a
PROGRAM or CACHE PROGRAM is its byte count, that of a MULTI-PLANE PROGRAM its byte count for the
first plane followed by its byte count for the second, and that of SET FEATURES is P1 to P4 from
the descriptor, with no request. DATA_REQ carries the descriptor's tag, the segment index s
(bytes 512s to 512s + 511 of the stream) and the segment's byte count, which is 512 except for
the last segment. Segments are requested in order. At most two requests are open on a channel,
four on the 16 KB derivative, and a request is open from its DATA_REQ until the last byte of the
DATA packet that answers it. A host reads the limit in the BUFFER register.
The host answers the requests of one channel in the order they were sent, each with exactly one
DATA packet of the requested tag and length.

The channel requests segments for at most one program ahead of the oldest program whose last data
phase has not begun on the bus. The host may answer requests at any pace. While a request is
unanswered at the moment the flash side needs its bytes, WE# stays high between bytes and the
operation waits.

Read data leaves in READ_DATA packets of 512 bytes, the last one shorter, in the order of the data
stream, with the descriptor's tag. The read stream of a MULTI-PLANE READ is its byte count from the
first plane followed by its byte count from the second, so one packet can hold bytes of both
planes. The READ_DATA packets of one read are never interleaved with those of another read of the
same channel. Packets of the two channels and register replies are whole and taken round-robin, so
their order between channels is free.

Registers
---------

Registers are 32 bits wide at 8-bit addresses, in the ``clk`` domain, written by REG_WRITE and
read by REG_READ. A read of an undefined address returns 0, a write to it or to a read-only field
is ignored. REG_DATA replies leave in the order of the REG_READ packets. W1C fields are cleared
by writing 1, and a set in the cycle of the clearing write wins.

====== =========== ====== ============ ==============================================================
Addr   Name        Access Reset        Fields
====== =========== ====== ============ ==============================================================
0x00   ID          RO     see fields   identification, 0x4E530001 in release 1.0, 0x4E530002 in
                                       revision 2 and the speed grade, and 0x4E540001 in the 16 KB
                                       derivative
0x01   STATUS      RO,W1C see fields   [0] ch0 microcode valid, [1] ch1 microcode valid, [2] MBIST
                                       requested or running, [3] protocol_error (W1C),
                                       [4] ucode_rejected (W1C), [5] a completion with a status
                                       other than 0x00 waits in a channel for the packet encoder,
                                       [10:8] slot_id, [16] ch0 idle, [17] ch1 idle, [18] ch0 R/B#
                                       high, [19] ch1 R/B# high (revision 2, read 0 in release 1.0)
0x02   CONFIG      RO     QUEUE_DEPTH  [4:0] QUEUE_DEPTH
0x03   IRQ_ENABLE  RW     0x00000038   [3] protocol_error, [4] ucode_rejected, [5] error completion
0x04   BUFFER      RO     0x00104910   16 KB derivative only, see below; undefined in the other parts
0x10   TIMING0     RW     0x00066666   channel 0 phases and capture point
0x11   TIMING1     RW     0x2F180E18   channel 0 tWB, tWHR, tRHW, tADL
0x12   TIMING2     RW     0x0509183A   channel 0 tCCS, tRHZ, tCS, tRR, see below
0x13   CONTROL     RW     0x00001000   channel 0 WP# and poll gap
0x20   TIMING0     RW     as 0x10      channel 1
0x21   TIMING1     RW     as 0x11      channel 1
0x22   TIMING2     RW     as 0x12      channel 1
0x23   CONTROL     RW     as 0x13      channel 1
====== =========== ====== ============ ==============================================================

=========== ========= =================================================================================
Register    Bits      Field, in core cycles
=========== ========= =================================================================================
TIMING0     [3:0]     WE# low phase (values below 2 act as 2)
            [7:4]     WE# high phase (below 2 act as 2)
            [11:8]    RE# low phase (below 2 act as 2)
            [15:12]   RE# high phase (below 2 act as 2)
            [19:16]   DQ capture edge, counted from the RE# fall (1 to 15, 0 acts as 1). The RE#
                      low and high phases must end no more than six cycles after it.
                      Bits [31:20] read 0.
TIMING1     [7:0]     tWB
            [15:8]    tWHR
            [23:16]   tRHW
            [31:24]   tADL
TIMING2     [7:0]     tCCS
            [15:8]    tRHZ
            [23:16]   tCS, from the fall of CE# to the first strobe's fall
            [31:24]   tRR
CONTROL     [0]       WP# level (0 after reset: write protected)
            [15:8]    poll gap, the least time from the cycle after a busy status byte to the
                      next poll on the same LUN, kept when no other LUN has work at that byte.
                      A poll after a turn to another LUN, and the 78h and the poll of an erase
                      suspend, do not wait. Other bits read 0.
=========== ========= =================================================================================

BUFFER gives a channel's buffer geometry on the 16 KB derivative. Its value is constant. The other
parts read 0 at 0x04, which a host takes as the geometry of their buffer: 8 KB, 512-byte slots,
two open requests and eight slots in each ring.

======= ================================================ ============ ===================
Bits    Field                                            Derivative   Other parts (taken)
======= ================================================ ============ ===================
[7:0]   page buffer a channel, in KB                     16           8
[11:8]  slot size as a power of two, in bytes            9 (512)      9 (512)
[15:12] open program data requests a channel             4            2
[23:16] slots in each of the program and read rings      16           8
[31:24] read 0                                           0            0
======= ================================================ ============ ===================

The reset values are timing mode 0 for every ONFI revision at a ``clk`` period of 8.695 ns:
phases of 6 cycles with capture at cycle 6, tWB 24, tWHR 14, tRHW 24, tADL 47, tCCS 58, tRHZ 24,
tRR 5, tCS 9, WP# low and a poll gap of 16. They meet mode 0 at any longer period.

The speed grade's reset values are mode 0 at 8.0 ns: TIMING0 0x00076767, TIMING1 0x32190F19,
TIMING2 0x0509193F and CONTROL 0x00001100, that is phases of 7 cycles low and 6 high with
capture at cycle 7, tWB 25, tWHR 15, tRHW 25, tADL 50, tCCS 63, tRHZ 25, tRR 5, tCS 9, WP# low
and a poll gap of 17. They also meet mode 0 at any longer period. The grade has revision 2's ID
and IDCODE, so a host tells it apart by the reset value of TIMING0, read before the first write
to TIMING0.

The reset value of TIMING0 on release 1.0, revision 2 and the 16 KB derivative captures DQ at
cycle 6. It meets DQ setup at the slow corner on each of them with a flash that drives DQ as hard
as a 16 mA pad. The specification's DQ capture tables (DQ capture point) give the margins. A
host whose flash drives DQ more weakly writes TIMING0 = 0x00076766 on each channel before its
first descriptor, that is RE# low for 7 cycles and capture at cycle 7, with the other fields as
reset, since every status poll and read captures DQ by TIMING0. That word keeps 5.8 ns
or more with any driver that the specification considers. The speed grade's reset value already
captures at cycle 7.

A host computes the words for its part's clock by the rule of the specification: each field is
its bound in ns divided by the ``clk`` period and rounded up, and phases take at least two cycles.
At 8.695 ns the rule gives these words:

======== ============ ========================================
Register Mode 0       Mode 3
======== ============ ========================================
TIMING0  0x00066666   0x00042222
TIMING1  0x2F180E18   0x090C0A0C, or 0x2F0C0A0C for tADL 400 ns
TIMING2  0x0509183A   0x03050C3A
CONTROL  0x00001000   0x00001000
======== ============ ========================================

CONTROL is shown with WP# low, and the host sets bit 0 to allow programs and erases. The bounds,
the words at 8.0 ns and the DQ capture margins are in the specification. The rule's capture edge
is a budget below the measured round trip, so a host that runs a part at a period other than
8.695 or 8.0 ns takes the capture edge and RE# low phase from the specification's DQ capture
point instead.

A channel is idle when it holds no descriptor, operation (a suspended one included), buffered data,
completion, data request or read data that has not passed to the packet encoder. The channel
applies TIMING0 to TIMING2 and CONTROL two cycles after the write, so the host writes them only
while the channel is idle (STATUS[16] or [17]). WP# then meets tWW (100 ns) before the next WE#
falls, because the next descriptor takes at least 16 bytes, or 160 ns, to arrive. ``irq_n`` is low
while any of STATUS[5:3] is 1 with its IRQ_ENABLE bit set.

R/B# in STATUS
~~~~~~~~~~~~~~

In revision 2, STATUS[18] is the level of ``ch0_rb_n`` after channel 0's two-flop synchronizer
and STATUS[19] that of ``ch1_rb_n``, so a bit is 1 when every target on its channel is ready. Both
are read-only and writes to them are ignored. In release 1.0 both read 0.

STATUS[18] and [19] give the level that the channel's R/B# pin held 3 or more ``clk`` cycles
before the register is sampled. Within 3 cycles of a change either level may be read, because the
pin reaches the register through a two-flop synchronizer, two edges late, plus one edge for
metastability.

A REG_READ samples its register at a single rising edge of ``clk``. That edge is the third after
the edge at which the packet decoder takes the packet's last header byte, or a later one while an
earlier REG_DATA reply still occupies the reply slot, and it always comes before the REG_DATA
reply of the read starts to leave. The reply slot holds one reply and is free again once that
reply starts to leave. So when R/B# keeps one level from the time the last header byte of a
REG_READ of STATUS is at ``host_rx_data`` until the first byte of its REG_DATA is at
``host_tx_data``, the read returns that level.

When the decoder is not held by an earlier byte and the reply slot is free, the sampling edge is
the eighth or ninth rising edge of ``clk`` after the ``host_rx_clk`` edge at which the chip took
the last header byte (Receive). The read then returns the new level of an R/B# change made 3 or
more cycles before the eighth of these edges, and the old level of a change after the ninth.

Microcode loads
~~~~~~~~~~~~~~~

A UCODE packet writes its words from the start word address up into its channel's microcode
SRAM. A load is a run of accepted UCODE packets from one that starts at word 0 to the next one
with the commit flag. The channel's microcode becomes valid (STATUS[0] or [1]) at the last word of
the committing packet, and only if no invalidation and no rejected UCODE packet came since the
load's first packet began. Invalidations are every ``rst_n`` and every MBIST request. An accepted
UCODE packet clears the channel's valid bit when it is accepted, before its first word, and a
rejected one spoils the open load but keeps a valid bit that is already set. A UCODE packet that
is skipped for its length or word range writes no word and leaves the open load as it was, so the
load can still commit valid with old words where that packet was meant to go. A host that sees
protocol_error during a load therefore loads again from word 0.

A UCODE packet is rejected, its payload discarded, STATUS.ucode_rejected set and ``irq_n``
asserted if enabled, when MBIST is requested or running, or when its channel is not idle. A
descriptor for a channel whose microcode is invalid completes at once with status 0x03.

JTAG
----

The TAP follows IEEE 1149.1. TMS and TDI are sampled at the rising edge of TCK, TDO changes at the
falling edge and is driven only in Shift-IR and Shift-DR, and ``trst_n`` resets the TAP
asynchronously. The reset is released through two TCK stages, so after ``trst_n`` rises the TAP
stays in Test-Logic-Reset for two rising edges of TCK and follows TMS from the third. In test
mode the synchronizer is bypassed, and the TAP follows TMS from the first rising edge. The
instruction register has four bits and captures 0001.

============= ====== ================ ========================================================
Instruction   Code   Data register    Effect
============= ====== ================ ========================================================
EXTEST        0000   boundary, 85     output pads and DQ enables from the update stage
IDCODE        0001   ID, 32           after reset; version 1 or 2, see below
SAMPLE        0010   boundary, 85     SAMPLE/PRELOAD: captures pads and core outputs, no effect
MBIST         1000   MBIST, 12        status and start of the memory test
BYPASS        1111   bypass, 1        also every unused code
============= ====== ================ ========================================================

In release 1.0, IDCODE 0x14E53001 is version 1, part number 0x4E53, manufacturer field 0 and bit
0 set. In revision 2, IDCODE 0x24E53001 is version 2, with the same part number, manufacturer
field and bit 0. The speed grade has revision 2's IDCODE. In the 16 KB derivative, IDCODE 0x14E54001
is version 1, part number 0x4E54, manufacturer field 0 and bit 0 set. The chip has no HIGHZ,
CLAMP, INTEST or USERCODE instruction. The BSDL description of release 1.0 is
``doc/nandseq.bsd``, that of revision 2 and the speed grade ``doc/nandseq_rev2.bsd``, and that of
the 16 KB derivative ``doc/nandseq_16k.bsd``. All three have the same boundary register.

The MBIST data register captures {fail[9:0], running, done} in Capture-DR: bit 0 done, bit 1
running, and bits 2 to 11 the fail bits of channel 0's microcode SRAM, channel 0's banks 0 to 3,
channel 1's microcode SRAM and channel 1's banks 0 to 3. Update-DR with bit 0 set requests a
run. The request invalidates both channels' microcode at once and completes the queued,
unstarted descriptors of both channels with status 0x03. The request is taken three ``clk``
cycles after its synchronizer passes it, whether or not the channels are idle yet, and running
then rises and done and the fail bits clear. The run starts when both channels are idle. It runs
March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) with data background all
zeros, on all ten macros at once, each over its own depth, and takes 5,120 cycles of ``clk``
plus 13 from the synchronized request for the enables and the last compares (plus 11 in release
1.0). On the 16 KB derivative the banks hold 1,024 words, and a run takes 10,240 cycles plus 13.
Done rises three cycles after the last fail bit can change, and running falls one cycle after
done, so a capture that reads done 1 holds the final fail bits and may still read running 1.

Every capture after the Update-DR of a request, the first one included (Update-DR,
Select-DR-Scan, Capture-DR), reads running 1, done 0 and the fail bits clear until the run ends.
The flags reach the register through two rising edges of TCK, so a capture from the third rising
edge after the end reads done 1 and the run's fail bits. This holds also when TCK stops after
the Update-DR and starts again after the end. A request while a run is requested or running is
ignored, and so is a request within six TCK cycles of the previous one, while its handshake is
still crossing. An ignored request reads running 1 and done 0 only in the capture right after its
Update-DR.

Boundary register
~~~~~~~~~~~~~~~~~

Bit 0 is nearest TDO and is shifted out first. The cells follow the pad order, clockwise from the
southwest corner, without supplies and without ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``.
Each DQ byte has a control cell (1 drives the byte) before the cells of its bit 0, and each DQ bit
an input cell followed by an output cell. Outputs without enable are always driven in EXTEST.
In Capture-DR an input cell takes its pad, an output cell the core's value for its pad and a
control cell the channel's DQ enable. The cell of ``host_tx_clk`` captures ``host_rx_clk``. Output
and control cells have update latches that load at the falling edge of TCK in Update-DR and are
cleared by ``trst_n``. Input cells have no update stage, so the core always sees its pads. In test
mode the scan use of the DQ pads overrides the boundary register. The testbench and the BSDL
generator read this table from ``tb/nsq_boundary.txt``, and ``make bsdl`` writes neither
description while the two differ.

===== ================== ====================
Bit   Pad                Cell
===== ================== ====================
0     host_rx_ready      output
1     host_rx_valid      input
2     host_rx_data[0]    input
3     host_rx_data[1]    input
4     host_rx_data[2]    input
5     host_rx_data[3]    input
6     host_rx_clk        input, observe only
7     host_rx_data[4]    input
8     host_rx_data[5]    input
9     host_rx_data[6]    input
10    host_rx_data[7]    input
11    host_tx_data[0]    output
12    host_tx_data[1]    output
13    host_tx_data[2]    output
14    host_tx_data[3]    output
15    host_tx_clk        output
16    host_tx_data[4]    output
17    host_tx_data[5]    output
18    host_tx_data[6]    output
19    host_tx_data[7]    output
20    host_tx_valid      output
21    host_tx_ready      input
22    ch0_wp_n           output
23    ch0_rb_n           input
24    ch0_ce_n[0]        output
25    ch0_ce_n[1]        output
26    ch0_ce_n[2]        output
27    ch0_ce_n[3]        output
28    ch0_cle            output
29    ch0_ale            output
30    ch0_we_n           output
31    ch0_re_n           output
32    ch0_dq[7:0]        control
33    ch0_dq[0]          input
34    ch0_dq[0]          output
35    ch0_dq[1]          input
36    ch0_dq[1]          output
37    ch0_dq[2]          input
38    ch0_dq[2]          output
39    ch0_dq[3]          input
40    ch0_dq[3]          output
41    ch0_dq[4]          input
42    ch0_dq[4]          output
43    ch0_dq[5]          input
44    ch0_dq[5]          output
45    ch0_dq[6]          input
46    ch0_dq[6]          output
47    ch0_dq[7]          input
48    ch0_dq[7]          output
49    ch1_wp_n           output
50    ch1_rb_n           input
51    ch1_ce_n[0]        output
52    ch1_ce_n[1]        output
53    ch1_ce_n[2]        output
54    ch1_ce_n[3]        output
55    ch1_cle            output
56    ch1_ale            output
57    ch1_we_n           output
58    ch1_re_n           output
59    ch1_dq[7:0]        control
60    ch1_dq[0]          input
61    ch1_dq[0]          output
62    ch1_dq[1]          input
63    ch1_dq[1]          output
64    ch1_dq[2]          input
65    ch1_dq[2]          output
66    ch1_dq[3]          input
67    ch1_dq[3]          output
68    ch1_dq[4]          input
69    ch1_dq[4]          output
70    ch1_dq[5]          input
71    ch1_dq[5]          output
72    ch1_dq[6]          input
73    ch1_dq[6]          output
74    ch1_dq[7]          input
75    ch1_dq[7]          output
76    irq_n              output
77    slot_id[0]         input
78    slot_id[1]         input
79    slot_id[2]         input
80    test_mode          input
81    scan_en            input
82    host_rst_n         input
83    rst_n              input
84    clk                input, observe only
===== ================== ====================

Ordering and collisions
-----------------------

Normal ordering
~~~~~~~~~~~~~~~

A channel starts the descriptors of one LUN in the order they arrived, and completes them in that
order, with three exceptions: a READ that suspended an erase completes before the erase,
descriptors refused by the arrival checks complete at once, and a reset drops completions. Across LUNs, and across channels, the order of completions is free. Within a
channel, the READ_DATA packets of a read, its completion, and the data requests of a program
leave in the order the channel writes them.

Suspend and resume
~~~~~~~~~~~~~~~~~~

A READ (0x01) at the head of a LUN whose active operation is an ERASE suspends the erase, when the
erase's poll finds the LUN busy and the LUN has no suspended operation. The erase's poll may be on
the bus at that moment, or the erase may have yielded the bus to another LUN. The sequence is the
suspend, the READ's own sequence, its READ_DATA and its completion, then the resume, and the
erase's poll continues until RDY and ARDY, after which the erase completes. Only READ suspends an
erase, and a LUN has at most one suspended operation. A READ that arrives after the resume may
suspend the erase again. The host must not read the block that is being erased. The erase's
status comes from the status read that ends it after the last resume.

Cache operations
~~~~~~~~~~~~~~~~

A cache sequence on a LUN runs from a CACHE READ to the next CACHE READ of that LUN with flag [3]
set. A CACHE READ with flag [3] set and no open sequence is a sequence of one, which ends with 3Fh.
While a sequence is open, another opcode for the LUN, met as its head, completes with status 0x04
in its turn, once the LUN has neither an active nor a suspended operation, and is not executed.
A program (0x02, 0x09, 0x0C) refused this way has all its data requested like any other
program's, whatever its length, and the host answers these requests as usual. The data is
discarded, and the program completes only after its last byte has arrived, so its completion
follows all its DATA_REQ packets. The same holds while the microcode is invalid for a program
whose data was already requested.
A target-wide opcode (0x04 to 0x08) for the other LUN of the chip enable is refused the same way,
because its command would reach the LUN whose sequence is open.
The row address of a CACHE READ after the first serves only its polls, because the flash reads
the next page on its own. Every CACHE READ completes after its READ_DATA, with status 0x00.

A CACHE PROGRAM completes when the status after its 15h, or after its 10h for the last one, shows
RDY and ARDY, and its status takes bit 0 of that status read, which is the result of its own page.
FAILC is not read, and the next page's 80h follows the end of the previous page's array program.
The completions of a cache program sequence follow its descriptors in order.

Collisions
~~~~~~~~~~

=================================== ===========================================================================
Requests that meet                  Outcome
=================================== ===========================================================================
host and flash side on one buffer   The flash side goes first and the host side's word is written one cycle
bank in one cycle                   later. Not visible at the ports.
descriptor for a full queue         Completes at once with 0x02 and is not executed. Occupancy is taken two
                                    cycles after the decoder takes the descriptor's last byte, and a slot
                                    freed in that same cycle does not count. Operations that are active or
                                    suspended occupy their slots.
descriptor during an open cache     See Cache operations.
sequence of its LUN
four arrival completions waiting    The decoder holds that channel's next descriptor until one has left
on a channel                        (Opcodes and bus sequences). No completion is lost.
two open data requests              The host answers them in order, one DATA packet each. A mismatching
                                    DATA packet is skipped with protocol_error, and the request stays open.
data requests of two channels       Independent. Their order is free.
program data not yet answered       WE# stays high between bytes until the data arrives.
host stops taking transmit bytes    Segments fill, then RE# stays high between bytes. Data requests and
                                    completions wait. No data is lost.
completions within a LUN            Normal ordering, Suspend and resume, Cache operations.
completions across LUNs, channels   Free.
descriptor for the LUN of a         Waits. A target-wide opcode also waits for the other LUN of its chip
running operation                   enable, and blocks new operations on that chip enable while it waits.
RESET with other targets busy       Waits for R/B# high and keeps the bus meanwhile, so no other command
                                    goes out on the channel, and the wait ends when the array operations
                                    already started are done.
two REG_READ packets                REG_DATA in the same order.
REG_WRITE to TIMING0 to TIMING2     Applied two cycles later, even inside a transfer, so the host writes
or CONTROL while a channel runs     them only while the channel is idle.
UCODE packet while its channel      Rejected (ucode_rejected). The load is spoilt and must start again at
runs or MBIST is requested          word 0. An MBIST request during a UCODE payload rejects the rest of it
                                    the same way.
descriptor while microcode is       Completes at once with 0x03.
invalid
MBIST requested in mid-traffic      Microcode of both channels invalid at once, and new descriptors
                                    complete with 0x03. A queued descriptor completes with 0x03 in its
                                    turn, when its LUN has no active operation, unless its program data was
                                    already requested, in which case it runs, or, when an open cache
                                    sequence refuses it, completes with 0x04 and its data is discarded. A
                                    descriptor that reaches its channel as the request is taken completes
                                    with 0x03 in its turn or runs to its completion before the run starts.
                                    Started operations, suspended ones included, run to their completion
                                    with their data. The run starts when both channels are idle, and the
                                    host then reloads the microcode of both channels.
``trst_n`` or ``rst_n`` during a    The run stops, done stays 0, SRAM contents are undefined, and the
run or a request                    microcode stays invalid until a committed load. A request that waits for
                                    idle channels is dropped, with done 0 and the microcode invalid. A
                                    request that ``trst_n`` meets before it has crossed into ``clk`` is
                                    dropped with no effect: done, the fail bits and the microcode stay as
                                    they were. Whether a request still crossing into ``clk``, within four
                                    TCK cycles of its Update-DR, survives ``rst_n`` is free.
EXTEST while the core runs          The output pads follow the boundary register, and the core keeps
                                    running with its host receive, DQ and ``slot_id`` inputs held low,
                                    while the input cells sense the pads. Transfers in flight on the
                                    flash and host pins are lost. ``rst_n`` must be applied after EXTEST
                                    before functional use. SAMPLE/PRELOAD does not disturb the core.
``rst_n`` in mid-traffic            As Resets in the specification: every tag issued before gets no
                                    completion, all LUNs unknown, microcode invalid, timing mode 0.
                                    ``host_rx_ready`` stays low until both link sides are out of reset.
``host_rst_n`` in mid-traffic       The link restarts at a packet boundary on both sides. Unstarted
                                    descriptors are dropped. Each channel ends the WE# or RE# cycle under
                                    way, strobes nothing more of the running operation (a confirm command
                                    10h, 15h, 11h, 30h or D0h not yet sent is not sent) and raises CE#. No
                                    completion, data request or read data for an earlier tag follows. A
                                    suspended erase is left suspended in the flash, and the host resets
                                    that target with RESET.
``trst_n`` alone                    TAP only, plus an MBIST run or request as above.
=================================== ===========================================================================

Flash pin rules
---------------

These rules hold on both channels. The testbench checks them at the flash pins in every run,
and assertions in the RTL check the sampling and the poll loop, which the pins show only in part:

* CE#, CLE, ALE, WE#, RE#, DQ and the DQ enable change only at phase boundaries at least two
  cycles apart, and DQ, CLE and ALE only when WE# falls or while WE# and RE# are high.
* The DQ input register samples at most once in two cycles, at the capture edge set in TIMING0.
* In mode 3, every data byte takes exactly four cycles while the buffer is ready.
* After an RE# rise, WE# does not fall before tRHW, and DQ is not driven before tRHZ.
* Each wait of TIMING1 and TIMING2 is kept as the specification defines a wait, and a poll that
  repeats on one LUN because no other LUN has work waits for the poll gap.
* From a status byte in the DQ input register to the next command in the DQ output register
  takes at most six cycles.

