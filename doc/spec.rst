hahndorf-nandseq specification
==============================

hahndorf-nandseq is a two-channel ONFI NAND flash sequencer in a 96-pad IHP SG13G2 chip. It sits
beside a host FPGA that owns ECC and flash translation, so page data passes through unchanged. The
host sends die-operation descriptors, page data and configuration packets over an 8-bit
source-synchronous link. Each channel keeps its descriptors in a queue, expands them into ONFI
command, address and data cycles with a microcoded sequencer, and moves page data through a
four-bank buffer at one byte every four core cycles. Eight LUNs behind four chip enables are
interleaved on each channel by status polling.

The core clock runs at 115 MHz (8.695 ns), four times the flash transfer rate, so each channel
moves 28.75 MB/s at its peak and the chip 57.5 MB/s. The design is implemented flat as one
sign-off level, ``nandseq``. The RTL top ``nandseq`` holds the pad instances, the boundary-scan
register and the TAP, and instantiates the core ``nsq_core``. Everything seen at the ports and
registers is specified in the interface specification, and this document gives the plan behind
it. It describes two revisions of the chip: release 1.0, as taped out, and revision 2, the design
handed off now, which has release 1.0's package and pad ring and is laid out anew (Revisions). A
speed grade with revision 2's function runs the core clock at 125 MHz and is laid out anew (Speed
grade at 125 MHz), and so is a derivative with twice the page buffer (Derivative with 16 KB
buffers).

Data flow
---------

A descriptor enters on ``host_rx_data`` in the ``host_rx_clk`` domain, crosses into the core
clock through the receive FIFO, and is parsed by the packet decoder, which routes it to the
channel named in its header. The channel appends it to its descriptor queue. The LUN scheduler
picks queued descriptors whose LUN is free and hands them one at a time to the sequencer, which
owns the flash bus while it issues command and address cycles, and gives the bus back while the
LUN works on its array. Busy LUNs are polled with Read Status Enhanced (78h), and a parameter page
read with Read Status (70h). When a polled LUN is ready, the sequencer moves its page data, ends
the operation and writes a completion event.

Program data moves only on request. When a program approaches its data phase, the channel sends a
data request naming the tag and a 512-byte segment, the host answers with a DATA packet, and the
decoder writes the bytes into space already reserved in the channel's buffer. Read data goes the
other way: the flash side fills buffer segments, and each full segment leaves as a READ_DATA
packet ahead of the read's completion. The packet encoder takes whole packets round-robin from
channel 0, channel 1 and register replies, and the transmit FIFO carries them back into the
``host_rx_clk`` domain, where they leave with the forwarded clock ``host_tx_clk``.

Receive flow control
~~~~~~~~~~~~~~~~~~~~

``host_rx_ready`` is flow control that the host samples through a synchronizer of its own. The
chip takes every byte that arrives with ``host_rx_valid`` high while both sides of the link are
out of reset and the receive FIFO has room, so the host and the chip never have to agree on one
edge. The ready register is loaded at each ``host_rx_clk`` edge from the room that the FIFO has
left once the byte in the pad capture register is written, and holds ready high while that room
is ten or more. At the first edge at which the room is nine, ready falls. The byte taken at that
edge and the eight that the host may send after the fall at the pin fill at most those nine
entries. Reads only add room, and the write side sees them late through the synchronized read
pointer, so its count never overstates the room. A byte that arrives with no room left is
dropped, which a host that keeps the eight-byte rule never sees.

Units
-----

=========================== ============= ========================================================= ===========
Unit                        Clock         Contents                                                  Cells (est.)
=========================== ============= ========================================================= ===========
``nsq_host_rx``             host_rx_clk   pad capture registers, receive FIFO write, flow control   600
``nsq_host_tx``             host_rx_clk   transmit FIFO read, host_tx_valid, clock forwarding       600
``nsq_async_fifo`` (2)      both          16 x 8 bit FIFOs in flops with Gray pointers              in the above
``nsq_packet_decoder``      clk           header parse, routing of descriptors, data, registers     900
``nsq_packet_encoder``      clk           completions, data requests, read data, register replies   900
``nsq_config``              clk           registers, irq_n, microcode valid bits                    800
``nsq_channel`` (2)         clk           the six units below                                       8,000 each
``nsq_desc_queue``          clk           QUEUE_DEPTH descriptors of 96 bits and their tags         1,800 at 8
``nsq_lun_scheduler``       clk           eight LUN records, registered next choice                 1,500
``nsq_sequencer``           clk           microcode fetch and execute, status compare, timers       2,500
``nsq_timing_gen``          clk           strobe phases, DQ capture point, programmable waits       500
``nsq_flash_io``            clk           flash output and DQ input registers, R/B# synchronizer    300
``nsq_buffer``              clk           four 512x32 banks, program and read rings                 1,500
``nsq_mbist``               clk           March C- over all ten SRAMs, fail flag per macro          1,500
``nsq_tap``                 tck           1149.1 controller, instruction and data registers         500
``nsq_bsr``                 tck           85 boundary cells                                         700
wrappers                    any           synchronizers, reset synchronizers, clock gates, SRAMs    200
=========================== ============= ========================================================= ===========

The estimates add up to about 23,000 cells at a queue depth of 8. Synthesis gives more, chiefly
in the channels (the size section), and the table is kept as the plan's division of the logic.

Clocks and modes
----------------

================ ================= ======== ==================================================
Clock            Period            Pads     Domain
================ ================= ======== ==================================================
``clk``          8.695 ns          south    everything not listed below, MBIST included
``host_rx_clk``  10 ns, forwarded  west     host link receive and transmit, host side of FIFOs
``host_tx_clk``  generated         west     ``host_rx_clk`` forwarded through an output pad
``tck``          50 ns             south    TAP, instruction, boundary and test data registers
================ ================= ======== ==================================================

The three source clocks are asynchronous to each other. A signal crosses between them only
through a two-flop synchronizer (``nsq_sync``), a reset synchronizer (``nsq_reset_sync``), a
Gray-pointer FIFO (``nsq_async_fifo``) or a request and acknowledge handshake whose data is held
stable while the request crosses. The constraints on crossings are in the list of timing
exceptions. No clock groups are declared. No clock is divided.
The flash strobes are register outputs in the ``clk`` domain, so every flash port is timed on
``clk`` itself.

=========== ================================ ===================================================
Mode        Clocks                           Settings
=========== ================================ ===================================================
``func``    clk 8.695, host 10, tck 50 ns    test_mode 0, scan_en 0, boundary register passive
``shift``   clk and host_rx_clk 50, tck 50   test_mode 1, scan_en 1, scan shift at 20 MHz
``mbist``   as func                          BIST ports of all ten SRAMs active
``bscan``   as func                          EXTEST: boundary register drives the output pads
=========== ================================ ===================================================

The speed grade runs ``clk`` at 8.0 ns with a setup uncertainty of 0.24 ns in func, mbist and
bscan. Its other clocks and the shift mode are as above (Speed grade at 125 MHz).

Resets
------

Each reset pin asserts its flops asynchronously and is released through a reset synchronizer of
two stages in the clock of the logic it releases. Flash outputs, ``host_rx_ready``,
``host_tx_valid`` and ``irq_n`` come from flops with asynchronous reset or set to their idle
values, so they are idle while a reset is held, whether or not the clocks run.

The host link has a reset of its own on each side, held while either ``rst_n`` or ``host_rst_n``
is low. Each pin has a reset synchronizer of its own on each side, and the two synchronized
resets of a side are ANDed behind them, so no gate sits in front of a synchronizer. The core
side uses the core reset synchronizer for ``rst_n`` and one more ``clk`` synchronizer for
``host_rst_n``, and the host side has two ``host_rx_clk`` synchronizers. Both sides therefore
assert together, asynchronously, and both FIFO pointers clear at once. Each side sets a released
flag that crosses to the other side through ``nsq_sync``, and ``host_rx_ready`` and
``host_tx_valid`` stay low until both flags are seen. No port takes or sends a transfer while
the logic behind it is in reset.

================ ==================================================================================
Reset alone      Effect
================ ==================================================================================
``rst_n``        Every ``clk`` flop and both sides of the host link. Flash outputs idle (CE#, WE#,
                 RE# high, CLE and ALE low, WP# low, DQ released). Timing registers return to
                 mode 0, microcode of both channels becomes invalid, queues, LUN records,
                 buffer pointers and events clear, and every LUN becomes unknown. Buffer and
                 microcode SRAM contents are undefined afterwards. A running MBIST run stops.
``host_rst_n``   Both sides of the host link, the decoder and the encoder. Each channel gets a
                 flush. It ends the WE# or RE# cycle under way, strobes nothing more of a running
                 operation, so no confirm command follows, and raises CE#. Unstarted descriptors
                 are dropped without completion, pending completions, data requests and read data
                 are dropped, open data requests are cancelled, and every LUN becomes unknown.
                 The microcode, every register (the timing registers, IRQ_ENABLE, and the valid
                 bits and W1C flags of STATUS included) and the TAP are kept.
``trst_n``       The TAP goes to Test-Logic-Reset (IDCODE selected, boundary register passive).
                 A running MBIST run is stopped through a synchronizer, and the SRAM contents
                 are undefined afterwards. The core and the host link are not affected.
================ ==================================================================================

The channels see ``host_rst_n`` as a one-cycle flush, 3 to 4 ``clk`` cycles after the link reset
asserts. ``rst_n`` resets the channels instead of flushing them.

A LUN that is unknown may still be busy with an operation from before the reset. The first
operation that the scheduler starts on an unknown LUN therefore begins with a 78h poll until the
LUN is ready, and only then issues its own commands. RESET is the exception: it starts at its own
entry without the poll, because ONFI wants FFh as the first command after power-on, and a 78h
may meet a LUN still in its power-on initialization. Its FFh is loaded into the output registers
at once and strobed once the channel's R/B# pin is high, so that a RESET behind another target's
busy poll keeps the poll loop. A tag that was issued before a reset is never completed after it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Assertion is asynchronous, so a reset needs no clock edge to take effect. What sets the minimum
length are the flops that are cleared by clock edges rather than by the reset pin: pad capture
registers, SRAM output registers and datapath registers without reset, each of which is behind
a valid bit that is reset. Two edges of each clock that the reset clears flush them. The clocks
must run during a reset.

=============== ============================================ =============== ===============
Reset           Must clear                                   Need            Minimum
=============== ============================================ =============== ===============
``rst_n``       clk pipelines, host link on both sides       21 ns           200 ns
``host_rst_n``  host link on both sides, channel flush       35 ns           200 ns
``trst_n``      tck registers                                101 ns          200 ns
=============== ============================================ =============== ===============

The need is two periods of the slowest clock cleared plus 1 ns for the reset buffer tree. The
channel flush that ``host_rst_n`` causes is taken from the core side's released flag, which falls
with the link reset and is seen through a two-stage synchronizer, so it needs four ``clk`` cycles
(35 ns). The specified minimum is 200 ns for all three, which covers the ``trst_n`` need with
one TCK period to spare and gives the others a margin of more than sixteen ``clk`` periods.

After the later of ``rst_n`` and ``host_rst_n`` rises, ``host_rx_ready`` rises within ten
``host_rx_clk`` cycles: two for the host-side synchronizer, three for the core-side one at
``clk``, two for the released flag to cross, one for the ready register, and two for phase.

In test mode each reset pin reaches its flops directly through a multiplexer inside
``nsq_reset_sync``, so scan controls them.

Pads
----

The chip has 96 pads, 24 on each side, of which 72 are signal pads and 24 supply pads (six core
VDD, six core VSS, six IOVDD and six IOVSS). The host link is on the west edge, channel 0 on the
north, channel 1 on the east, and clock, reset, test and JTAG pads on the south. The clock pad is
the first pad from the southwest corner. Pads are numbered clockwise from the southwest corner:
the west side from south to north, the north side from west to east, the east side from north to
south and the south side from east to west. Instance names follow the RTL top.

The input pads have no pull-up, so the board must pull ``tms`` and ``tdi`` high and ``trst_n`` low.
The west side has no I/O supply pad of its own. Its 11 output drivers draw I/O supply through
the ring from the IOVDD and IOVSS pads nearest the northwest and southwest corners.

==== ====== ==== ================ ======================== ======================
No.  Side   Pos. Pad              Cell                     Instance
==== ====== ==== ================ ======================== ======================
1    west   1    host_rx_ready    sg13g2_IOPadOut16mA      u_pad_host_rx_ready
2    west   2    host_rx_valid    sg13g2_IOPadIn           u_pad_host_rx_valid
3    west   3    host_rx_data[0]  sg13g2_IOPadIn           u_pad_host_rx_data_0
4    west   4    host_rx_data[1]  sg13g2_IOPadIn           u_pad_host_rx_data_1
5    west   5    host_rx_data[2]  sg13g2_IOPadIn           u_pad_host_rx_data_2
6    west   6    host_rx_data[3]  sg13g2_IOPadIn           u_pad_host_rx_data_3
7    west   7    host_rx_clk      sg13g2_IOPadIn           u_pad_host_rx_clk
8    west   8    host_rx_data[4]  sg13g2_IOPadIn           u_pad_host_rx_data_4
9    west   9    host_rx_data[5]  sg13g2_IOPadIn           u_pad_host_rx_data_5
10   west   10   host_rx_data[6]  sg13g2_IOPadIn           u_pad_host_rx_data_6
11   west   11   host_rx_data[7]  sg13g2_IOPadIn           u_pad_host_rx_data_7
12   west   12   VDD              sg13g2_IOPadVdd          u_pad_vdd_w0
13   west   13   VSS              sg13g2_IOPadVss          u_pad_vss_w0
14   west   14   host_tx_data[0]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_0
15   west   15   host_tx_data[1]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_1
16   west   16   host_tx_data[2]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_2
17   west   17   host_tx_data[3]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_3
18   west   18   host_tx_clk      sg13g2_IOPadOut16mA      u_pad_host_tx_clk
19   west   19   host_tx_data[4]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_4
20   west   20   host_tx_data[5]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_5
21   west   21   host_tx_data[6]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_6
22   west   22   host_tx_data[7]  sg13g2_IOPadOut16mA      u_pad_host_tx_data_7
23   west   23   host_tx_valid    sg13g2_IOPadOut16mA      u_pad_host_tx_valid
24   west   24   host_tx_ready    sg13g2_IOPadIn           u_pad_host_tx_ready
25   north  1    IOVSS            sg13g2_IOPadIOVss        u_pad_iovss_n0
26   north  2    IOVDD            sg13g2_IOPadIOVdd        u_pad_iovdd_n0
27   north  3    ch0_wp_n         sg13g2_IOPadOut16mA      u_pad_ch0_wp_n
28   north  4    ch0_rb_n         sg13g2_IOPadIn           u_pad_ch0_rb_n
29   north  5    ch0_ce_n[0]      sg13g2_IOPadOut16mA      u_pad_ch0_ce_n_0
30   north  6    ch0_ce_n[1]      sg13g2_IOPadOut16mA      u_pad_ch0_ce_n_1
31   north  7    ch0_ce_n[2]      sg13g2_IOPadOut16mA      u_pad_ch0_ce_n_2
32   north  8    ch0_ce_n[3]      sg13g2_IOPadOut16mA      u_pad_ch0_ce_n_3
33   north  9    VDD              sg13g2_IOPadVdd          u_pad_vdd_n0
34   north  10   ch0_cle          sg13g2_IOPadOut16mA      u_pad_ch0_cle
35   north  11   ch0_ale          sg13g2_IOPadOut16mA      u_pad_ch0_ale
36   north  12   ch0_we_n         sg13g2_IOPadOut16mA      u_pad_ch0_we_n
37   north  13   ch0_re_n         sg13g2_IOPadOut16mA      u_pad_ch0_re_n
38   north  14   VSS              sg13g2_IOPadVss          u_pad_vss_n0
39   north  15   ch0_dq[0]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_0
40   north  16   ch0_dq[1]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_1
41   north  17   ch0_dq[2]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_2
42   north  18   ch0_dq[3]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_3
43   north  19   IOVDD            sg13g2_IOPadIOVdd        u_pad_iovdd_n1
44   north  20   IOVSS            sg13g2_IOPadIOVss        u_pad_iovss_n1
45   north  21   ch0_dq[4]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_4
46   north  22   ch0_dq[5]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_5
47   north  23   ch0_dq[6]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_6
48   north  24   ch0_dq[7]        sg13g2_IOPadInOut16mA    u_pad_ch0_dq_7
49   east   1    IOVSS            sg13g2_IOPadIOVss        u_pad_iovss_e0
50   east   2    IOVDD            sg13g2_IOPadIOVdd        u_pad_iovdd_e0
51   east   3    ch1_wp_n         sg13g2_IOPadOut16mA      u_pad_ch1_wp_n
52   east   4    ch1_rb_n         sg13g2_IOPadIn           u_pad_ch1_rb_n
53   east   5    ch1_ce_n[0]      sg13g2_IOPadOut16mA      u_pad_ch1_ce_n_0
54   east   6    ch1_ce_n[1]      sg13g2_IOPadOut16mA      u_pad_ch1_ce_n_1
55   east   7    ch1_ce_n[2]      sg13g2_IOPadOut16mA      u_pad_ch1_ce_n_2
56   east   8    ch1_ce_n[3]      sg13g2_IOPadOut16mA      u_pad_ch1_ce_n_3
57   east   9    VDD              sg13g2_IOPadVdd          u_pad_vdd_e0
58   east   10   ch1_cle          sg13g2_IOPadOut16mA      u_pad_ch1_cle
59   east   11   ch1_ale          sg13g2_IOPadOut16mA      u_pad_ch1_ale
60   east   12   ch1_we_n         sg13g2_IOPadOut16mA      u_pad_ch1_we_n
61   east   13   ch1_re_n         sg13g2_IOPadOut16mA      u_pad_ch1_re_n
62   east   14   VSS              sg13g2_IOPadVss          u_pad_vss_e0
63   east   15   ch1_dq[0]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_0
64   east   16   ch1_dq[1]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_1
65   east   17   ch1_dq[2]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_2
66   east   18   ch1_dq[3]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_3
67   east   19   IOVDD            sg13g2_IOPadIOVdd        u_pad_iovdd_e1
68   east   20   IOVSS            sg13g2_IOPadIOVss        u_pad_iovss_e1
69   east   21   ch1_dq[4]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_4
70   east   22   ch1_dq[5]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_5
71   east   23   ch1_dq[6]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_6
72   east   24   ch1_dq[7]        sg13g2_IOPadInOut16mA    u_pad_ch1_dq_7
73   south  1    IOVSS            sg13g2_IOPadIOVss        u_pad_iovss_s0
74   south  2    irq_n            sg13g2_IOPadOut16mA      u_pad_irq_n
75   south  3    slot_id[0]       sg13g2_IOPadIn           u_pad_slot_id_0
76   south  4    slot_id[1]       sg13g2_IOPadIn           u_pad_slot_id_1
77   south  5    slot_id[2]       sg13g2_IOPadIn           u_pad_slot_id_2
78   south  6    VDD              sg13g2_IOPadVdd          u_pad_vdd_s0
79   south  7    VSS              sg13g2_IOPadVss          u_pad_vss_s0
80   south  8    tdo              sg13g2_IOPadTriOut30mA   u_pad_tdo
81   south  9    tdi              sg13g2_IOPadIn           u_pad_tdi
82   south  10   tms              sg13g2_IOPadIn           u_pad_tms
83   south  11   tck              sg13g2_IOPadIn           u_pad_tck
84   south  12   trst_n           sg13g2_IOPadIn           u_pad_trst_n
85   south  13   IOVDD            sg13g2_IOPadIOVdd        u_pad_iovdd_s0
86   south  14   VDD              sg13g2_IOPadVdd          u_pad_vdd_s1
87   south  15   VSS              sg13g2_IOPadVss          u_pad_vss_s1
88   south  16   test_mode        sg13g2_IOPadIn           u_pad_test_mode
89   south  17   scan_en          sg13g2_IOPadIn           u_pad_scan_en
90   south  18   host_rst_n       sg13g2_IOPadIn           u_pad_host_rst_n
91   south  19   rst_n            sg13g2_IOPadIn           u_pad_rst_n
92   south  20   IOVSS            sg13g2_IOPadIOVss        u_pad_iovss_s1
93   south  21   IOVDD            sg13g2_IOPadIOVdd        u_pad_iovdd_s1
94   south  22   VDD              sg13g2_IOPadVdd          u_pad_vdd_s2
95   south  23   VSS              sg13g2_IOPadVss          u_pad_vss_s2
96   south  24   clk              sg13g2_IOPadIn           u_pad_clk
==== ====== ==== ================ ======================== ======================

Memories
--------

================================== ================================== ================ ===========================
Instance                           Macro                              Size (um)        Use
================================== ================================== ================ ===========================
``u_core.u_chN.u_seq.u_ucode``     RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78  microcode, 256 x 32 bits
``u_core.u_chN.u_buf.u_bank0..3``  RM_IHPSG13_1P_512x32_c2_bm_bist    416.64 x 191.34  page buffer, 8 KB a channel
================================== ================================== ================ ===========================

Each macro sits behind a wrapper (``nsq_ucode_ram``, ``nsq_buffer_bank``) whose only register on
the read data is ``dout_q``, one flop per bit next to the pins. At the slow corner the 512x32
read takes 6.45 ns and the 256x32 read 5.2 ns, so no logic may sit between A_DOUT and that
register. Read data is in ``dout_q`` two edges after the address is presented: the SRAM reads at
the first and ``dout_q`` captures at the second. A_CLK and A_BIST_CLK both take ``clk``, A_DLY is
tied to 1 and the bit masks to all ones.

The BIST enable of every macro comes from a ``clk`` register in ``nsq_mbist`` that changes only
while the functional and BIST memory enables are low in the cycle before and the cycle after.
An asynchronous reset in the middle of an access breaks that rule, and the contents are then
undefined. For that reason every ``rst_n`` invalidates the microcode, and buffer contents are
never relied on across a reset. Assertions in ``nsq_sequencer`` and ``nsq_buffer`` check the rule
at every macro outside reset.

Flash timing
------------

The timing generator makes the ONFI asynchronous strobes from ``clk``. Each transfer is a low
phase and a high phase of WE# or RE#, each a whole number of cycles of at least two, set by
TIMING0. CE#, CLE, ALE, DQ and the DQ enable change with the fall of WE#, so they are set up for
the whole low phase and held for the whole high phase. Flash output registers therefore change
only at phase boundaries at least two cycles apart, and the DQ input register samples at most
once in two cycles, which makes every flash port path a two-cycle path.

The waits of TIMING1 and TIMING2 are kept in two ways. tWB, tWHR, tADL, tCCS and tRR are counted
from the end of the previous transfer, after its high phase, so each is met with the high phase
as margin. tRHW and tRHZ are counted from the last rise of RE#, and tCS from the fall of CE#. A
command or address that must wait is loaded into its output registers early and strobed when the
wait has passed.

After ``rst_n`` every channel runs in timing mode 0. The host reads the parameter page, sets
timing mode 3 in the flash with SET FEATURES, and then loads the mode 3 words into TIMING0 to
TIMING2. The reset values are chosen to be safe for every ONFI revision: the later revisions
raise tWB in mode 0 to 200 ns and tADL to 400 ns in every mode.

Timing words from the clock period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every field is derived from the ``clk`` period T by one rule: its bound in ns, divided by T and
rounded up to whole cycles, within the field's range. The bound is the ONFI parameter of the mode
unless the table below names another. The design adds no cycles of its own. Waits count from the
end of the previous transfer's high phase, the capture edge from the fall of RE#, and tCS from the
fall of CE# to the first strobe's fall. Strobes, CE#, CLE, ALE and DQ all leave from ``clk``
registers through the same output pads, so only the capture edge counts pad and board delays.

=================== ========================================================================
Field               Bound
=================== ========================================================================
WE# and RE# low     tWP and tRP, at least 2 cycles
WE# and RE# high    tWH and tREH, or what tWC and tRC leave after the low phase, whichever is
                    longer, at least 2 cycles
DQ capture edge     tREA + 9.1 ns, a budget for the round trip and setup that the measured
                    figures of the next section exceed
tWB, tWHR, tRHW     the ONFI parameter
tRHZ, tRR           the ONFI parameter
tADL                70 ns in mode 3 for the earlier ONFI revisions, 400 ns otherwise
tCCS                500 ns, or the parameter page's value
tCS                 70 ns in mode 0, and 40 ns in mode 3, 15 ns above ONFI's 25 ns
poll gap            135 ns, which spaces the polls of one busy LUN in mode 3 at about 400 ns
=================== ========================================================================

The poll gap is no ONFI parameter. It keeps a busy LUN from taking the bus in every poll loop, and
as a time it spaces those polls alike at any clock.

=============== ============ ============================ ============================
Parameter       Kind         Mode 0                       Mode 3
=============== ============ ============================ ============================
tWP, tRP        min          50 ns, phase 6 = 52.2 ns     15 ns, phase 2 = 17.4 ns
tWH, tREH       min          30 ns, phase 6 = 52.2 ns     10 ns, phase 2 = 17.4 ns
tWC, tRC        min          100 ns, 12 cycles = 104.3    30 ns, 4 cycles = 34.8
tREA            max          40 ns, capture at cycle 6    20 ns, capture at cycle 4
tRHOH           min          0 ns                         15 ns
tWB             max          200 ns, 24 cycles = 208.7    100 ns, 12 cycles = 104.3
tWHR            min          120 ns, 14 cycles = 121.7    80 ns, 10 cycles = 87.0
tRHW            min          200 ns, 24 cycles = 208.7    100 ns, 12 cycles = 104.3
tRHZ            max          200 ns, 24 cycles = 208.7    100 ns, 12 cycles = 104.3
tADL            min          400 ns, 47 cycles = 408.7    70 ns, 9 cycles = 78.3 (400 ns: 47)
tCCS            min          500 ns, 58 cycles = 504.3    500 ns, 58 cycles
tCS             min          70 ns, 9 cycles = 78.3       40 ns, 5 cycles = 43.5
tRR             min          40 ns, 5 cycles = 43.5       20 ns, 3 cycles = 26.1
=============== ============ ============================ ============================

The cycle counts above are those of T = 8.695 ns. The rule gives these words, at 8.695 ns the
reset values and mode 3 words of the interface specification exactly, and at 8.0 ns (125 MHz)
those of a faster part. The testbench computes every word that it programs and expects from the
clock period of its run by this rule.

======== ============== ======================== ============== ========================
Register Mode 0, 8.695  Mode 3, 8.695            Mode 0, 8.0    Mode 3, 8.0
======== ============== ======================== ============== ========================
TIMING0  0x00066666     0x00042222               0x00076767     0x00042222
TIMING1  0x2F180E18     0x090C0A0C (0x2F0C0A0C)  0x32190F19     0x090D0A0D (0x320D0A0D)
TIMING2  0x0509183A     0x03050C3A               0x0509193F     0x03050D3F
CONTROL  0x00001000     0x00001000               0x00001100     0x00001100
======== ============== ======================== ============== ========================

The words in parentheses carry tADL 400 ns. CONTROL is shown with WP# low. The reset values meet
mode 0 at 8.695 ns and any longer period. A part with a shorter period needs its own reset values,
as the speed grade has.

tWB is a maximum in the flash and a wait here. The sequencer does not poll a LUN until tWB after
the confirm command, so a poll never sees the LUN ready before it has gone busy. tRHZ is the
flash's release of DQ after RE# rises, and the chip drives DQ no earlier than tRHZ after that
rise. tWHR is waited after every command that precedes data output (70h, 78h, 90h, EEh and the
00h that returns to data output), which also covers tRR. The mode 3 tADL of 70 ns is only valid
for flash of the earlier ONFI revisions, and the host loads 47 cycles for the later ones.

DQ capture point
~~~~~~~~~~~~~~~~

RE# falls at edge k. The data is valid at the flash tREA after RE# reaches it and is held until
tRHOH after RE# rises at the flash. The round trip from the RE# output register to the DQ input
register passes the register's clock-to-output, an inverter and the boundary multiplexer in front
of the RE# pad, the output pad into the 10 pF board load, the board both ways, the input pad, and
an isolation gate and the scan flop's multiplexer in front of the capture register, with a buffer
pair on some bits. The DQ inputs have no delay cells.

``make dq-capture`` times each part on the hand-off views of a database (netlist, functional
constraints with their 5% derates, and the parasitics of each corner), with the clock at the RE#
register and at each capture register, and gives back the part of the clock tree that both
registers share. The board is taken as 0 ns for hold and 1.0 ns each way for setup. The capture
edge c cycles after the RE# fall must satisfy

* setup: c x T >= tREA + 2.0 + R + P + d + s + u, with the RE# fall,
* hold: c x T <= low x T + tRHOH + R + P + d - s - u, with the RE# rise,

where R is the RE# path from the register's clock pin to the pad, P the input pad's arc, d the path
from the pad to the capture register, s the capture register's clock less the RE# register's (the
reverse for setup), u the register's setup or hold time with the clock uncertainty, and low the RE#
low phase. Every DQ bit is timed on both edges of its pad, at each corner, and the worst bit and
edge bind. At the fast corner the hold side binds and at the slow corner the setup side.

=================================== ============== ============== ============== ==============
Term (ns)                           Revision 2,    Revision 2,    125 MHz grade, 125 MHz grade,
                                    hold, fast     setup, slow    hold, fast     setup, slow
=================================== ============== ============== ============== ==============
R, clock pin to RE# pad output      2.368 (rise)   6.016 (fall)   2.292 (rise)   5.756 (fall)
of it the output pad                1.806          4.321          1.781          4.289
P, input pad                        0.055 (rise)   2.802 (fall)   0.065 (rise)   2.739 (fall)
d, pad to capture register          0.174          0.576          0.153          0.560
s, clock skew                       0.040          0.015          0.015          0.011
u, register and uncertainty         -0.049         0.594          -0.050         0.582
bit                                 ch0_dq[3]      ch1_dq[5]      ch0_dq[6]      ch1_dq[7]
=================================== ============== ============== ============== ==============

The input pad's rising arc is 0.05 to 0.09 ns at the fast corner and binds the hold side. Its
falling arc binds the setup side and grows with the edge at the pad. The functional constraints
drive every input from sg13g2_buf_8, whose edge into the 10 pF board load is 8.7 ns falling at
the slow corner, past the end of the pad's Liberty tables at 3.5 ns, where the timer extrapolates
a falling arc of 5.53 to 5.68 ns. tREA is specified at the flash pin with the flash's own driver
into that load, so the check drives DQ from the kit's 16 mA output pad (sg13g2_IOPadOut16mA), a
board-strength driver, which gives a 3.7 ns edge and the arcs above. ``DQ_DRIVER=constraints``
keeps the constraints' driver.

Left to the placer, the RE# register and its inverter followed the channel logic up to 720 um
from the pad, and the capture registers lay up to 1,000 um from the DQ pads. The layouts of
revision 2, the grade and the derivative therefore hold each channel's RE# register, the cells
between it and the pad, and each bit's isolation gate, multiplexer and capture register in boxes
by their pads (``flow/io_registers.tcl``), and their flow constraints time the two inner parts of
the round trip as path delays (``flow/dq_capture_flow.sdc``): the RE# register to the pad's input
at most 1.45 ns at the slow corner and at least 0.55 ns at the fast corner, and each pad's output
to its capture register at most 0.85 ns with the setup time and at least 0.28 ns with the hold
time. The grade takes floors of 0.50 and 0.25 ns, since its setup side at 8.0 ns has less room.

The margins of the mode 3 capture, RE# low 2 and c = 4, are these. Each row is the run
``make dq-capture DQ_VIEWS=V DQ_NAME=N DQ_PERIOD=T`` with the hand-off views V of release 1.0
(``build/nandseq/handoff_eco``), revision 2 (``build/rev2/handoff_eco``, the target's default),
the 125 MHz grade (``build/nandseq_125/handoff_eco``) and the 16 KB derivative
(``build/nandseq_16k/handoff_eco``).

=============================== ========== ============= ============= ============= ============
Views                           T          Hold, fast    Setup, slow   Verdict       Edge c
=============================== ========== ============= ============= ============= ============
release 1.0                     8.695 ns   +0.223 ns     +2.696 ns     passes        4 (34.78 ns)
release 1.0                     8.0 ns     +1.613 ns     -0.084 ns     fails         4 (32.0 ns)
revision 2                      8.695 ns   +0.180 ns     +3.103 ns     passes        4 (34.78 ns)
125 MHz grade                   8.0 ns     +1.485 ns     +0.523 ns     passes        4 (32.0 ns)
125 MHz grade                   8.695 ns   +0.095 ns     +3.303 ns     passes        4 (34.78 ns)
16 KB derivative                8.695 ns   +0.169 ns     +2.849 ns     passes        4 (34.78 ns)
=============================== ========== ============= ============= ============= ============

The typical corner meets both sides in every case. With the constraints' driver the setup side
misses at the slow corner by 0.175 ns for release 1.0 at 8.695 ns, by 2.347 ns for the grade at
8.0 ns and by 0.021 ns on the derivative, and keeps only +0.233 ns on revision 2, so the setup
margins rest on the flash driving DQ at least as hard as a 16 mA pad. Release 1.0's layout misses 8.0 ns by 0.084
ns. The hold side is met in every case, by 0.095 ns or more, and the flow's floors keep it so, so
the DQ inputs need no delay cells, which would only take from the setup margin. A longer RE# low phase is no remedy, since a mode 3 transfer
takes four cycles.

In mode 0, c is the end of the RE# low phase and tRHOH is 0, so the hold side keeps
R + P + d - s - u, and with tREA at 40 ns the setup side loses 2 x T - 20 ns against mode 3 at
the same c. ``make dq-capture`` judges mode 0 beside mode 3, with the RE# low phase and capture
edge of a TIMING0 word: by default the reset value in the database's RTL, or a word that a host
writes (``DQ_TIMING0``). Each mode prints its own summary and verdict. The margins of the reset
values are these, from the runs of the mode 3 table.

=============================== ========== ================ ============= ============= =========
Views                           T          TIMING0, c       Hold, fast    Setup, slow   Verdict
=============================== ========== ================ ============= ============= =========
release 1.0                     8.695 ns   0x00066666, 6    +2.613 ns     +0.086 ns     passes
revision 2                      8.695 ns   0x00066666, 6    +2.570 ns     +0.493 ns     passes
16 KB derivative                8.695 ns   0x00066666, 6    +2.559 ns     +0.239 ns     passes
125 MHz grade                   8.0 ns     0x00076767, 7    +2.485 ns     +4.523 ns     passes
125 MHz grade                   8.695 ns   0x00076767, 7    +2.485 ns     +9.388 ns     passes
release 1.0                     8.695 ns   0x00076766, 7    +2.613 ns     +8.781 ns     passes
revision 2                      8.695 ns   0x00076766, 7    +2.570 ns     +9.188 ns     passes
16 KB derivative                8.695 ns   0x00076766, 7    +2.559 ns     +8.934 ns     passes
=============================== ========== ================ ============= ============= =========

The reset values meet mode 0 on every part with the flash driving DQ as hard as a 16 mA pad. With
the constraints' driver the reset value misses setup by 2.785 ns on release 1.0, 2.377 ns on
revision 2 and 2.631 ns on the derivative, so a host whose flash drives DQ more weakly than a
16 mA pad writes TIMING0 = 0x00076766 (RE# low 7 cycles, capture at cycle 7) on those parts
before its first descriptor, as the interface specification says. That word keeps +8.781 ns or
more, and +5.910 ns or more with the constraints' driver. The grade's reset value captures at
cycle 7 and keeps +4.523 ns at 8.0 ns, and +1.653 ns with the constraints' driver.

The rule's 9.1 ns for the round trip and setup was a budget. Measured at the slow corner, the
round trip with setup, c x T - tREA less the setup margin, is 12.08 ns on release 1.0's views,
11.68 ns on revision 2's and 11.48 ns on the grade's, and 14.96 and 14.55 ns on release 1.0's and
revision 2's with the constraints' driver.
The rule's words stay as they are, and the testbench computes its words from them. The words of
the two supported periods, 8.695 ns and 8.0 ns, are judged by ``make dq-capture`` in both modes
and not by the rule. A host that runs a part at a longer period takes the capture edge as
(tREA + 12.2 ns) / T rounded up, makes the mode 0 RE# low phase no shorter than the capture edge,
and keeps (c - low) x T within tRHOH + 2.5 ns in mode 3.

Status-poll loop
~~~~~~~~~~~~~~~~

The loop from a status byte to the next command takes three core cycles, and five for the first
poll of an unknown LUN, whose ready status jumps to the operation's entry first. The limit is six.

===== ==============================================================================
Cycle Work
===== ==============================================================================
0     status byte in the DQ input register
1     mask and compare, next-address select into A_ADDR: the next word (ready), the
      completion and the next operation (ready at the end of an operation), the suspend
      entry (busy, suspendable, a READ waits at the head of this LUN), the scheduler's
      registered choice (busy, another LUN has work, this LUN yields), or the same poll
      after the poll gap (busy, no other work)
2     microcode SRAM read
3     the wrapper's ``dout_q`` is the instruction register: decode, command byte and CLE
      into the output registers
4, 5  the jump to the operation's entry after the first poll of an unknown LUN
===== ==============================================================================

The compare and select in cycle 1 reach the SRAM address pins in one cycle, and the SRAM output
goes straight into ``dout_q``. The loop ends with the command waiting in its output registers.
WE# then falls only when tRHW and tCS have passed, and DQ is driven only when tRHZ has passed.
A poll that repeats on the same LUN because no other LUN has work also waits for the poll gap
(CONTROL[15:8]), counted from the cycle after the status byte.

A poll round trip on the bus, from the fall of WE# for one 78h to the fall of WE# for the next,
in core cycles from that first fall:

================================================ =========== ===========
Event                                            Mode 3      Mode 0
================================================ =========== ===========
78h WE# falls                                    0           0
three row address cycles, the last one ends      16          48
RE# falls after tWHR                             26          62
RE# rises                                        28          68
status byte captured                             30          68
next command in the output registers             33          71
next 78h to another LUN, after tRHW              40          92
next 78h to the same LUN, after the poll gap     48          92
================================================ =========== ===========

The round trip is at least 40 cycles (348 ns) between LUNs in mode 3, because WE# falls only at a
phase boundary, and 48 cycles (417 ns) on one LUN with the reset poll gap of 16. In mode 0 tRHW
dominates both, at 92 cycles (800 ns).

Per-page overhead and the throughput ceiling
--------------------------------------------

In steady state every LUN's array time is hidden behind other LUNs' transfers: an 8 KB page takes
32,768 cycles (285 us) on the bus, longer than a typical tR, and with eight LUNs a program has
seven transfers (2 ms) to finish. What remains is the bus time of each page that is not page
data. The best case has exactly one poll per page, which finds its LUN ready, on LUNs that are
known. In mode 3:

================================================================ =========== ==============
Read page, from the previous page's last RE# rise                Cycle       Overhead
================================================================ =========== ==============
00h of the next read falls after tRHW                            12
00h, five address cycles, 30h; 30h ends                          40
78h to the LUN whose page is ready falls after tWB               52
three row address cycles end; RE# for status falls after tWHR    78
00h falls after tRHW from that RE# rise                          92
first data RE# falls after tWHR                                  106
last data RE# of 8,192 rises                                     32,872      104
================================================================ =========== ==============

================================================================ =========== ==============
Program page, from the previous page's 10h rise                  Cycle       Overhead
================================================================ =========== ==============
78h to the LUN programmed earlier falls after tWB                14
RE# for status falls after tWHR                                  40
80h falls after tRHW, five address cycles follow and end at      78
first data WE# falls after tADL (70 ns, 9 cycles)                87
10h after the last data byte rises                               32,857      89
same with tADL 400 ns (47 cycles)                                32,895      127
================================================================ =========== ==============

The ceiling is 57.5 MB/s x 32,768 / (32,768 + overhead): 57.32 MB/s for reads, 57.34 MB/s for
programs at tADL 70 ns and 57.28 MB/s at 400 ns, so about 57.3 MB/s for any mix. The goal for
``flash_mbps`` of 51.75 MB/s is 90% of the peak, which leaves 3,641 cycles per page, of which
about 100 are the overhead above. The rest may go to polls that find a LUN busy (30 cycles of bus
time and 10 more of tRHW each), to the leading poll of unknown LUNs, to host latency and to pauses
of the data phase. A testbench assertion holds every mode 3 data byte to exactly four cycles
while the buffer is ready.

The sequencer issues back-to-back command, address and data transfers without gaps, and a change
of LUN costs no more than the waits above, because the scheduler's choice is registered before
the status byte arrives.

Buffer and data requests
------------------------

Each channel has 8 KB of buffer in four 512x32 banks. Word w of the buffer is in bank w[1:0] at
row w[10:2]. Words 0 to 1023 form the program ring and words 1024 to 2047 the read ring, each of
eight slots of 512 bytes (slot s of ring r is words {r, s, 0..127}). The flash side moves one
word every 16 cycles in mode 3 and the host side at most one word every four, both rotating over
the banks. In one cycle the bank goes to, in order of priority, the flash side's read-data write,
the flash side's program-data read, the host side's program-data write and the drain of read
data to the encoder. The loser retries in the next cycle, so the host side loses at most one
cycle in 16 and ``data_ready`` drops at most one cycle in four.

Program data moves in jobs, one for each PROGRAM, MULTI-PLANE PROGRAM and CACHE PROGRAM, in the
order the descriptors arrived. The rules are:

* A job is cut into segments of 512 bytes over its whole data stream, the last one shorter. A data
  request is sent only when a program slot is free, and reserves it with its length.
* At most two requests are open per channel, counting from the DATA_REQ event until the slot is
  filled.
* The fill side starts a job only while the microcode is valid and when it is at most one job
  ahead of the flash side, so the next program's first segments are requested while the current
  program's data phase runs.
* A program starts its data phase only when its job is the oldest and at least one of its
  segments is full. Program data phases therefore run in the order of the program descriptors,
  and a program behind a busy LUN holds back later programs of other LUNs, but no read or erase.
* A refused program's job keeps its place in the job order, marked, and its segments are still
  requested. When the marked job is the oldest and the data phase before it has ended, the buffer
  takes its bytes itself as they arrive and discards them. The program's completion waits until
  the last of them is gone, so its queue slot stays in use and no two jobs hold one slot, and the
  channel is not idle until then.
* A read fills read slots in order. Each slot is announced to the encoder as READ_DATA when its
  last word is written and is freed when its last byte has left. A completion is released only
  after every read segment closed before it has been announced.
* When no program byte or no read space is available, the timing generator pauses between bytes
  with WE# or RE# high. The pause never splits a transfer.

Because programs and reads have rings of their own, a read on the bus always finds its ring
drained by the host in the end, and program data can never take the space it needs. The host can
never overflow the buffer, because it only sends data into reserved slots. Two open requests of
512 bytes hide 1,024 bytes, or 35.6 us, of host latency at 28.75 MB/s. The read ring of 4 KB
covers 142 us of a host that stops taking transmit bytes before the flash read pauses, which
costs throughput but never data.

Scheduling and ordering
-----------------------

Each LUN has an active record and a suspended record. The active record holds the operation's
queue slot, its resume address and three flags: waiting (the LUN yielded the bus), suspendable
(it yielded in an erase's poll) and data wait (it yielded because its program data was not ready).
The suspended record holds a slot and a resume address. Each LUN also has a known bit and a cache
read open bit. Descriptors stay in their queue slot until their completion has left the channel,
so QUEUE_DEPTH bounds active, suspended and waiting operations together.

A LUN's descriptors start in arrival order: the queue keeps a list of pending descriptors for each
LUN, and only its head can start. Every cycle the scheduler looks at the LUNs other than the one
the sequencer is working for, round robin from the LUN after it, and finds for each the first of
these kinds that applies:

=========== ==========================================================================================
Kind        Condition
=========== ==========================================================================================
suspend     the active record is an erase waiting in its poll, there is no suspended record, the head
            is a READ, and the microcode is valid
resume      the active record is waiting, and if it waits for data, its job is the oldest and a
            segment is full
dispatch    there is no active record and a head, the microcode is valid or the head's data was
            already requested, a program-type head has the oldest job with a segment full, and the
            head is in its turn and not refused (both below)
=========== ==========================================================================================

The choice (LUN, kind, slot and microcode address) is registered, so it is one cycle old when the
sequencer takes it. The sequencer takes it when an operation ends, when a poll finds its LUN busy,
when it is idle, or when a program waits for data. Every switch is followed by a fetch cycle, and
the choice is dropped in the cycle after a switch, so a switch never acts on a choice made before
the previous switch. The LUN that the sequencer works for is never a candidate, so no choice can
name a LUN whose record the sequencer is changing.

When an operation ends, the sequencer continues with the resume entry of the same LUN if it has a
suspended record, else with the registered choice, else with the same LUN's next pending
descriptor, else it goes idle and raises CE#. When the poll of an erase finds the LUN busy while
a READ is the head of that LUN, the erase is suspended at once: the suspended record takes the
erase with its poll as resume address and the READ becomes active. A READ that arrives after the
resume may suspend the erase again.

Target-wide operations (opcodes 0x04 to 0x08: RESET, READ ID, READ PARAMETER PAGE, SET FEATURES,
GET FEATURES) start only when both LUNs of their chip enable have no active or suspended
operation and every earlier descriptor of that chip enable has started, and no later descriptor
of that chip enable starts until they end. The queue stores with every entry a 4-bit generation
of the target-wide descriptors of its chip enable, and from it keeps one registered blocked flag
per entry, set while an earlier target-wide descriptor of that chip enable is open. The scheduler
reads only the flags of the LUN heads. A RESET that ends clears the known bits of both LUNs of
its target.

While a CACHE READ sequence is open on a LUN, a descriptor of another opcode that reaches the head
of that LUN is refused, and so is a target-wide descriptor whose partner LUN has a sequence open.
A refused descriptor completes with status 0x04 in its turn, once its LUN has neither an active
nor a suspended operation, and is not executed. A program is refused only once the request
generator has started its job, because a job that has not started is removed when the microcode
becomes invalid, and its program then completes with 0x03. Its remaining segments are requested
after the refusal, whatever its length, and its data is discarded (Buffer and data requests).

While the microcode is invalid, the head of a LUN without an active operation completes with
status 0x03, unless its program data has already been requested, in which case it runs, or is
refused as above when a cache sequence is open. It can run because the microcode is still intact
until an MBIST run starts, and a run needs both channels idle.

The sequencer owns the bus for one operation at a time, from its first command to the end of its
last transfer, except while the LUN works on its array, when the operation yields and the bus goes
to another LUN. The sequence from a ready poll through 00h to the last data byte is never
interrupted, because the 00h returns data from the LUN that the last 78h selected.

Microcode
---------

Each channel's sequencer runs microcode from its own 256 x 32 SRAM, loaded by UCODE packets. The
source is assembled into the committed image by the project's assembler, which refuses an image
in which a status compare that does not end the operation is followed by anything but a command
or a jump to one, or in which a busy target is not a command. The image uses 170 of 256 words.

A word holds an opcode in [31:28], flags in [27:24], a target or alternate byte in [23:16], B in
[15:8] and A in [7:0].

===== ====== ==========================================================================================
Op    Name   Action
===== ====== ==========================================================================================
0x0   NOP    next word
0x1   CMD    one command cycle with byte A, then continue at B. Flag 0 sends the alternate byte
             when the descriptor's last flag is set. Flag 1 waits for data: the command goes out
             only when the operation's job is the oldest and a segment is full, and otherwise the
             LUN yields with this word as its resume address. Flag 2 waits for R/B#: the command
             is offered to the timing generator only while the synchronized R/B# is high, and the
             operation keeps the bus meanwhile
0x2   ADDR   address cycles from source flags[2:0]: 0 column and row (bytes 2 to 6), 1 row (4 to 6),
             2 column and second row (2, 3, 7, 8, 9), 3 second row (7 to 9), 4 column byte 0 (2),
             5 the immediate A
0x3   WAIT   bus idle for timer flags[2:0]: 0 A cycles, 1 tWB, 2 tWHR, 3 tADL, 4 tCCS, 5 tRR
0x4   DOUT   data cycles from the program ring for the byte count, or with flag 0 the four
             parameters P1 to P4. Flag 1 ends the operation's data job
0x5   DIN    data cycles into the read ring for the byte count, or four bytes with flag 0.
             Flag 1 opens a read stream of twice the byte count, which the next DIN continues,
             so its READ_DATA segments run on across the plane boundary. Flag 2 continues the
             open stream instead of starting one
0x6   STAT   one status read, ready when (status AND A) = B. Ready: next word, or with flag 1 the
             operation completes, with status 0x01 if flag 0 is set and status bit 0 is 1. Busy:
             the poll loop continues at the busy target [23:16]. Flag 2 marks an erase's
             suspendable poll
0x7   JUMP   to [23:16] on condition flags[2:0], inverted by flag 3: 0 always, 1 the descriptor's
             last flag, 2 cache read open on this LUN, 3 R/B# high, 4 a suspended operation on this
             LUN, 7 to this operation's entry for a known LUN
0x8   END    waits until the bus and the read ring are idle, then completes with 0x00. Flag 0 keeps
             the LUN's cache read sequence open unless the last flag is set
0x9   RET    continue at the active record's resume address
0xA-F        act as NOP
===== ====== ==========================================================================================

Fixed addresses: 0x00 is the first poll of an unknown LUN, 0x11 to 0x1C the entry of each opcode on
a known LUN (0x10 + opcode), 0x1D the erase suspend, 0x1E the erase resume and 0x2B a CACHE READ
that continues an open sequence, which polls its LUN before 31h or 3Fh. Each entry is a CMD. RESET
enters at 0x14 whether its LUN is known or not, with ``CMD FFh`` and flag 2 set. MULTI-PLANE READ
reads its first plane with DIN flag 1 and its second with flag 2, because the interface cuts the
two planes as one data stream. Every poll is ``CMD 78h; ADDR row; WAIT tWHR; STAT``, except that
of READ PARAMETER PAGE, which is ``CMD 70h; WAIT tWHR; STAT``. The final polls of program, erase,
reset, cache program and the second plane of a multi-plane read wait for RDY and ARDY (mask 0x60),
and every other poll for RDY (mask 0x40).

Microcode becomes valid only through a committed load that began after the last invalidation
(every ``rst_n`` and every MBIST request), and a load is refused while MBIST is requested or
running or while its channel is not idle. The interface specification gives the load rules.

Size
----

QUEUE_DEPTH (4 to 16, planned 8) is the only sizing parameter. The rule was to set it, at the
first synthesis, to the value in that range that brings the synthesis count nearest the planned
31,000, and never to add logic to reach that figure. A depth of 16 gives every LUN an active and
a suspended entry, and at a depth of 4 only half the LUNs can overlap. The counts below are
synthesis instance counts, which include the 96 pads and the ten SRAMs.

The first synthesis gave 31,474 instances at a depth of 8, 1.5% from the planned figure and
closer than synthesis settings alone move the count, so the depth was set to 8. The count then
grew through the fixes that the design review called for (target-wide order, cache refusal, the
reset and test-mode changes) and to a lesser part through the timing work, not through the depth.
The depth therefore stays at 8, and the planned size is now the measured one: 33,925 instances
after synthesis, from the second whole sign-off run (RTL of commit 71f551c).

On the RTL of commit e2b95b8, before the last of those fixes, synthesis gave these counts by
depth:

=========== ============ ==========
QUEUE_DEPTH Instances    Registers
=========== ============ ==========
4           29,687       5,869
5           31,104       6,239
6           32,181       6,471
7           32,839       6,703
8           33,243       6,935
=========== ============ ==========

The host reads the depth in CONFIG[4:0].

Floorplan
---------

The die is square and set by the pad ring. The IO cells are 80 um wide and 180 um deep, the
corner cells 180 um square, and the bond pads (70 um) and seal ring take 140 um outside the IO
cells on every side.

=============================================== =======================================
Item                                            Size
=============================================== =======================================
24 pads per side                                24 x 80 = 1,920 um
corners                                         2 x 180 = 360 um
bond pad and seal ring offset                   2 x 140 = 280 um
smallest die side                               2,560 um
filler per side (even pad pitch of 83.3 um)     80 um
die side                                        2,640 um (6.97 mm2)
IO ring inner edge from the die edge            140 + 180 = 320 um
core ring space on each side                    25 um
core side                                       2,640 - 2 x 345 = 1,950 um (3.80 mm2)
=============================================== =======================================

The plan estimated about 0.60 mm2 of standard cells after scan (31,000 cells) and 0.737 mm2 of
SRAMs (two 256x32 at 0.0495 mm2 and eight 512x32 at 0.0797 mm2), 1.34 mm2 in all. At 52%
utilization the core would be 2.57 mm2, or 1.60 mm square, so the pad ring sets the core, and the
starting utilization is 35%. The pad ring stays the larger until the cell area passes 1.98 mm2.

The placement follows the data flow from the host on the west to the flash channels on the north
and east:

* The host link's pad registers (``nsq_host_rx``, ``nsq_host_tx``) are held in a band 100 um
  deep along the west edge, beside their pads, with the ``host_rx_clk`` tree local to it. The
  FIFOs, decoder and encoder are left to the placer.
* Channel 0's four banks form a 2 x 2 block of about 873 x 463 um toward the west end of the
  north edge, set about 100 um in from the core edge. Both rows are R0 (pins facing south), with
  an 80 um datapath channel between them. Channel 0's microcode SRAM (R0) sits east of the
  block, next to the sequencer and the DQ pads. The band between block and pads holds the
  channel's boundary cells. The flash I/O registers are left to the placer, because in the band
  their one-cycle paths from the timing generator lost about 0.7 ns.
* Channel 1 is the same, rotated: banks R270 (pins facing west) in a 2 x 2 block toward the south
  end of the east edge, its microcode SRAM (R270) north of the block toward its DQ pads.
* No macro or halo reaches into the square of about 500 um at the northeast corner, where the two
  sequencers sit.
* MBIST collars lie next to each block, the TAP in the south band near its pads, and every
  boundary cell in the band of its own side.
* Soft blockages keep the placer out of the channels between banks, except for each bank's own
  capture registers.

The speed grade keeps this placement and the macro positions, and holds each SRAM's capture
registers in a strip at its pins (Speed grade at 125 MHz).

Spare-cell groups (nand2, nor2, inv, buf, mux2 and one scan flop, inputs tied) take at least 2%
of the cell area, on a 250 um grid with extra groups along each SRAM block and in the
pad bands, so every cell is within 250 um of a group. A group is a set of cells named
``spare_*`` whose centres lie within 25 um of each other and that holds every one of the six
kinds. The distance runs from each standard cell's centre (fill, decap and spares left out) to
the nearest group's outline, and the share is the spare area over the area of the other standard
cells. A spare counts as used when its output has a load or one of its inputs has left its
group's tie nets, and a tie cell when it drives a pin outside its own group. Used spares count
among the other cells, and a group with a used cell no longer counts as a group. Decap fills at least half of the free row space after repair, inserted before detailed
routing, where the free space is the row area less every placed core cell other than decap and
fill. The fill after routing holds plain fill cells only, because decap cells used as fill break
the Metal1 rule M1.b. The GDS gets the kit's fill on TopMetal1 and TopMetal2 only. Metal1 to
Metal5 get the project's own fill, squares 0.6 um from all metal and from each other, each piece
of free room on a grid of its own, since one grid over the chip left the core's centre Metal2
window below 25% between the router's short wires. Activ
and GatPoly get fill outside every cell outline, all 3 um off the seal ring. The kit's metal fill
keeps its squares 1.5 to 2 um apart, which left the core's 800 um windows at 23.2% to 23.6%
against 25%, and it adds no Activ, which stood at 32.0% against 35%.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed from the six VDD and six VSS pads, a mesh of
TopMetal2 and TopMetal1 stripes covers the core, and Metal1 rails feed the rows. The ring has one
8 um line a net on each layer, 2 um inside the core edge, and the two lines stand 5 um apart: the
kit's main rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a parallel run of
more than 50 um, and the lines run the whole core side. The outer line ends 2.6 um short of the IO
cells, whose TopMetal2 stays 47.5 um off their core edge. ``make tm2-space`` holds the sealed GDS
to that rule, which the sign-off command's DRC does not show. The SRAMs' supply
pins run on Metal4 along the macro height. Channel 0's macros (R0) are joined by horizontal
Metal5 straps, and channel 1's rotated macros, whose pins then run east to west, by vertical
TopMetal1 straps with stacked vias down to Metal4. Signals route on Metal2 to Metal5.

The static IR-drop limit is 2% per rail at 1.25 times the heavier load. Drop scales with current,
so the limit is 1.6% at the heavier load itself, 17.3 mV of 1.08 V at the slow corner. The
design is flat, so the whole limit belongs to this level. The heavier load is expected to be
MBIST on all ten SRAMs (about 55 mW in the SRAMs and 15 mW of logic and clock, estimates from an
abstract SRAM model) against about 35 mW of full two-channel traffic. Both are measured, and the
power and drop analysis runs on the heavier one.

=========================================== ============
Share of the 17.3 mV                        Budget
=========================================== ============
pads, bond wires and core ring              4 mV
TopMetal mesh                               8 mV
stacked vias and Metal1 rails               5 mV
=========================================== ============

Clock structure
---------------

The ``clk`` pad is the first pad from the southwest corner. It drives a pre-placed trunk of
sg13g2_buf_16 on a non-default rule of double width and spacing from the pad to the core centre,
about 1.96 mm of Manhattan wire, where the tree builder takes over for the flops and SRAM clock
pins. The far ends of the tree are the channel 1 banks and the northeast corner, about 1.95 mm
from the centre.

=========================================== ========= =========
Insertion delay, slow corner                Budget    Limit
=========================================== ========= =========
input pad                                   1.0 ns
trunk to the core centre                    0.8 ns
tree to the farthest sink                   1.0 ns
total                                       2.8 ns    3.5 ns
skew                                        0.4 ns    0.6 ns
=========================================== ========= =========

The 0.7 ns of insertion margin is margin in the flash output budget as well, since every nanosecond
of insertion comes out of it. The ``host_rx_clk`` tree is local to the west band and the ``tck``
tree to the TAP and boundary cells. Clock gates are sg13g2_slgcp_1 behind ``nsq_clock_gate``, with
the scan enable on SCE.

Insertion delay is the late arrival of the rising edge at a sink (slow corner, 5% late derate,
propagated clock) less its arrival at the ``clk`` pad's input pin, so the pad cell counts, and skew
is the largest less the smallest over all sinks. The sinks are the register clock pins and both
clock pins (A_CLK, A_BIST_CLK) of every SRAM. Parasitics are placement estimates until the
database is routed, and extracted after.

Timing budgets
--------------

Budgets are at the slow corner with 5% OCV. Every port delay counts from its clock's edge at the
clock pad, so the tree's insertion falls inside each port budget, as the sign-off limits time
pads. Setup uncertainty is 3% of the
period (0.261 ns for ``clk``, 0.24 ns in the speed grade, 0.3 ns for ``host_rx_clk``, 1.5 ns
for ``tck``) and hold uncertainty 50 ps.

The SRAM and capture register figures are read from the slow-corner Liberty views of both macros
(1.08 V, 125 C) and of the standard cells, at a clock transition of 0.107 ns. A_DOUT drives
0.01 pF, the scan flop's D pin (0.0026 pF) and the wire to it. Every capture register becomes a
scan flop (sg13g2_sdfrbpq_1), so its setup is that flop's, taken at A_DOUT's own transitions
(0.082 ns rising, 0.066 ns falling). The macro input setups are taken at an input transition of
0.107 ns and are the same for both macros. Delays are derated by 5%, setups are not.

======================================= ================== =========
Slow corner, clock transition 0.107 ns  Rising             Falling
======================================= ================== =========
512x32 A_CLK to A_DOUT                  6.45 ns (6.77 ns)  6.33 ns
256x32 A_CLK to A_DOUT                  5.19 ns (5.45 ns)  5.08 ns
sg13g2_sdfrbpq_1 D setup                0.32 ns            0.33 ns
A_MEN setup                             0.32 ns            0.45 ns
A_WEN setup                             0.31 ns            0.44 ns
A_REN setup                             -0.07 ns           0.12 ns
A_ADDR setup                            -0.73 ns           -0.60 ns
======================================= ================== =========

The derated read is in parentheses. Every setup grows as the clock edge gets sharper, so a
clock transition below 0.107 ns costs margin: at the sharpest edge of its table the flop's setup
is 0.36 ns and that of A_MEN 0.54 ns.

=============================== ==================================================================
Path                            Budget
=============================== ==================================================================
512x32 A_DOUT to ``dout_q``     8.695 - 0.261 - 6.77 - 0.33 = 1.33 ns for wire and skew
256x32 A_DOUT to ``dout_q``     8.695 - 0.261 - 5.45 - 0.33 = 2.65 ns for wire and skew
poll loop cycle 1               DQ input register, compare, select and A_ADDR setup within 8.43 ns
flash outputs (two cycles)      17.39 - 0.261 - 3.9 = 13.2 ns for 3.5 ns insertion, clock to
                                output and a 4.3 ns pad at 10 pF
flash inputs (two cycles)       17.39 - 0.261 - 4.3 = 12.8 ns for the input pad and wire
flash input hold                input delay 0 against the fast-corner insertion, met by the
                                input pad and the path to the register, with no delay cells
DQ capture in mode 3            measured on the views (DQ capture point): +3.103 ns setup at the
                                slow corner and +0.180 ns hold at the fast corner at 8.695 ns on
                                revision 2, +2.696 and +0.223 ns on release 1.0
DQ capture in mode 0            measured on the views: +0.493 ns setup with the reset value on
                                revision 2, +9.188 ns with the host's word 0x00076766, +2.570 ns
                                hold
host receive                    10 - 0.3 - 4.5 = 5.2 ns plus the local ``host_rx_clk`` insertion.
                                The hold check, input delay 0 against that insertion, is met by
                                repair
``host_rx_ready``               asynchronous output, 8 ns from its register to the pin, because
                                the pad alone takes 4.4 to 4.9 ns into 10 pF and a 4.5 ns output
                                delay on ``host_rx_clk`` cannot be met
host transmit                   10 - 0.3 - 4.5 = 5.2 ns for clock to output and the difference
                                between the data and forwarded clock paths, which share the
                                tree and pad type
JTAG inputs                     TMS and TDI change at TCK's fall and are captured at its rise:
                                25 - 20 - 1.5 = 3.5 ns plus the ``tck`` insertion
JTAG TDO                        launched at TCK's fall, captured at the next rise: 25 - 20 - 1.5
                                = 3.5 ns for insertion, clock to output and the pad, which takes
                                4.52 ns into 10 pF (sg13g2_IOPadTriOut30mA, slow corner). Its two
                                registers sit at the pad and take ``tck`` from its pad through
                                one inverter of their own, and it still misses by 2.52 ns at the
                                slow corner and 0.26 ns at typical. It meets at a TCK of at most
                                18.1 MHz.
=============================== ==================================================================

The speed grade has these budgets at 8.0 ns:

=============================== ==================================================================
Path                            Budget at 8.0 ns
=============================== ==================================================================
512x32 A_DOUT to ``dout_q``     8.0 - 0.24 - 6.77 - 0.33 = 0.66 ns for wire and skew
256x32 A_DOUT to ``dout_q``     8.0 - 0.24 - 5.45 - 0.33 = 1.98 ns for wire and skew
bank inputs                     8.0 - 0.24 - 0.45 = 7.31 ns from the clock of the launching
                                register to A_MEN and A_WEN, and 8.0 - 0.24 - 0.12 = 7.64 ns to
                                A_REN, for the register, the bank's arbitration and the wire
poll loop cycle 1               DQ input register, compare and select within 7.76 + 0.60 =
                                8.36 ns to A_ADDR, whose setup is negative, and the fetch
                                decision within 7.76 - 0.45 = 7.31 ns to A_MEN
flash outputs (two cycles)      16.0 - 0.24 - 3.9 = 11.86 ns for 3.5 ns insertion, clock to
                                output and a 4.3 ns pad at 10 pF
flash inputs (two cycles)       16.0 - 0.24 - 4.3 = 11.46 ns for the input pad and wire
flash input hold                as at 8.695 ns
DQ capture, modes 3 and 0       DQ capture point gives the margins at 8.0 ns, which must be met,
                                and at 8.695 ns, at which a grade part may also run
host link and JTAG              as at 8.695 ns, since ``host_rx_clk`` and ``tck`` are unchanged.
                                TDO stays limited by its pad at a 20 MHz TCK
=============================== ==================================================================

Skew between a bank's A_CLK and its own registers moves margin from one side of the macro to the
other. An A_CLK that arrives early adds to the read budget and takes as much from the inputs,
and a late one does the reverse. The read budget is the smaller, but the inputs pay for any help
it gets, so each bank's clock skew is planned against both rows.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every multicycle path, false path and bound that the constraints set is listed here with the
proof or the assertion that allows it. Bounds of 8 ns are taken without clock latency.

=============================== ============================== ====================================
Paths                           Constraint                     Proof or assertion
=============================== ============================== ====================================
``clk`` to the flash outputs    setup 2, hold 1 (func, mbist)  assertions in ``nsq_flash_io``: the
and DQ                                                         output registers change only at
                                                               phase boundaries at least two
                                                               cycles apart
                                                               (``outputs_hold_two_cycles``), and
                                                               WP# on its own
                                                               (``write_protect_holds_two_cycles``)
DQ pads' p2c pins to ``clk``    setup 2, hold 1 (func, mbist)  assertion
                                                               ``capture_every_other_cycle``: the
                                                               DQ input register samples at most
                                                               once in two cycles.
                                                               Taken at p2c, so that the loop from
                                                               the chip's own DQ drivers through
                                                               the pad is timed as well
``tck`` to the pads under       setup 2, hold 1 (bscan)        IEEE 1149.1 state order: the update
EXTEST                                                         stage changes at the fall in
                                                               Update-DR, and Select-DR-Scan and
                                                               Capture-DR come before the next
                                                               capture, in this chip and across
                                                               the board. Assertion
                                                               ``update_then_no_capture`` in
                                                               ``nsq_tap`` for this chip's TAP
pad inputs under EXTEST,        setup 2, hold 1 (bscan), with  the same state order: the driving
launched at TCK's fall          20 ns outside                  chip updates at the fall in
                                                               Update-DR, and the capture cells
                                                               take the pads at the rise that
                                                               leaves Capture-DR, at least 1.5
                                                               TCK periods later. The core sees
                                                               these inputs low under EXTEST
between ``clk``,                8 ns, no hold (every mode)     every crossing passes ``nsq_sync``,
``host_rx_clk`` and ``tck``                                    a Gray pointer or data held under a
                                                               synchronized request. In bscan the
                                                               boundary capture cells also take the
                                                               core's pad drivers and the pins
                                                               timed on ``clk`` or
                                                               ``host_rx_clk``, snapshots that IEEE
                                                               1149.1 leaves untimed
``host_tx_ready``, both         input delay 0, 8 ns, no hold   two-flop synchronizers, and reset
``chN_rb_n``, ``rst_n``,                                       synchronizers that release the
``host_rst_n``, ``trst_n``                                     asynchronous resets. In bscan the
                                                               boundary register also captures the
                                                               five inputs among them, a snapshot
                                                               that IEEE 1149.1 leaves untimed
``irq_n``, ``host_rx_ready``    8 ns, no hold                  ``irq_n`` is a level that the host
                                                               samples at will, and
                                                               ``host_rx_ready`` is flow control
                                                               that the host synchronizes (Receive
                                                               flow control)
``ch0_dq[0]`` and ``[4]`` into  CLK to D disabled (shift)      in shift every flop takes SCD, and
their DQ input registers                                       these pads are chain 0's scan
                                                               input and output on
                                                               ``host_rx_clk``
scan input buffers              held at 0 (every mode but      with ``scan_en`` at 0 the flops
(``u_scan_in*``)                shift)                         ignore SCD. The scan outputs need no
                                                               case, since the kit multiplexer at
                                                               each DQ pad turns them away with
                                                               ``test_mode`` at 0
``rst_n`` and ``host_rst_n`` at held (shift)                   in test mode each reset pin reaches
1, ``trst_n`` at 0                                             its flops directly, and the tester
                                                               holds the resets through shift, as
                                                               the scan shift check drives them
=============================== ============================== ====================================

The modes are set by case analysis: ``test_mode`` and ``scan_en`` at 1 in shift and 0 otherwise,
``rst_n`` and ``host_rst_n`` at 1 and ``trst_n`` at 0 in shift, ``slot_id`` at 0 outside bscan, the
EXTEST decode at 1 in bscan and 0 otherwise, the boundary capture enable at 0 outside bscan, and the
MBIST enable registers at 1 in mbist. The layout's own constraints add a setup false path through
the scan multiplexers, with ``test_mode`` and ``scan_en`` left free, so that repair also sees the
shift paths' hold. Sign-off does not use it.

Test structures
---------------

Scan uses mux-D flops (sg13g2_sdfrbpq_1) swapped in after the floorplan and stitched by location
after global placement into eight chains. In test mode ``chN_dq[3:0]`` are the scan inputs and
``chN_dq[7:4]`` the scan outputs of chains 4N to 4N+3, and the DQ output enables are forced to
match. Chain 0 holds the ``host_rx_clk`` domain and chains 1 to 7 the ``clk`` domain, which they
share to within one flop of each other. The ``tck`` domain is not scanned. No chain ends on the
first stage of a synchronizer. Shift runs at 20 MHz on ``clk`` and ``host_rx_clk``.

The boundary register has a cell at every signal pad except ``tck``, ``tms``, ``tdi``, ``tdo``
and ``trst_n``: 67 pads and 85 cells. Each DQ bit has an input and an output cell, each DQ byte
one control cell, and the clock inputs observe-only cells. EXTEST drives the output pads and DQ
enables from the update stage. Under EXTEST the core sees its data inputs (host receive,
DQ and ``slot_id``) low, while the input cells still sense the pads, so that values that the board
test drives on TCK timing never reach the core's registers. The clock, reset, R/B# and
``host_tx_ready`` inputs always reach the core. The isolation gates, the test-mode DQ output
selection and the reset synchronizers' test-mode bypass are kit cells instantiated in the RTL, so
that case analysis on ``extest`` and ``test_mode`` cuts the unused input. ``tdo`` changes at the
falling edge of TCK and is driven only in Shift-IR and Shift-DR. The cell list is in the
interface specification.

The MBIST instruction runs March C- on all ten SRAMs at once from ``clk`` through their BIST
ports, each over its own depth: 10 operations a word, 5,120 cycles for the 512-word banks, with the
256-word microcode SRAM selected only for addresses below 256. Every MBIST request invalidates
both channels' microcode, because the run overwrites it. The request is taken two cycles after the
invalidation, once the valid bits have cleared and a choice that a scheduler registered with
valid microcode has been dispatched, so that the wait for idle channels sees every descriptor
taken while the microcode was valid. A run starts when both channels are idle and no microcode
word is being written. The BIST enable rises two cycles before the first access and falls four
cycles after the last access, two after the last compare, so it is high for 5,126 cycles. A run
takes 5,133 cycles (44.6 us) from the synchronized request to done, 5,135 from the Update-DR
(5,131 and 5,133 in release 1.0, which takes the request with the invalidation).

Each macro has its read data registered once and compared in the next cycle, with a fail bit that
is sticky over the run. Its test data register returns a done bit, a running bit and one fail bit
per macro. The TAP reads them through a two-flop synchronizer, which can still hold the previous
run just after a request, so from the Update-DR of a request until its acknowledge is seen
Capture-DR takes running 1, done 0 and no fail bit instead. ``nsq_mbist`` sends the acknowledge
from a register, a cycle after a request that it takes has raised running and cleared done and
the fail bits, and two cycles after the synchronized request for one that it ignores. The
synchronized flags therefore show the request when the TAP sees the acknowledge, however long TCK
stood still in between. The two channels' compare registers are identical and must be kept
apart in synthesis, so that each collar is placed next to its block.

Protocol models
---------------

The LUN protocol is model-checked in Murphi with rumur, in two models that ``make model`` runs
outside CI on two threads, with the generated C compiled at -O2 -mcx16. The message model covers
the host, one channel and one flash target of two LUNs, one bus step per rule, and treats a
message that a state does not expect as an error in the flash, the channel or the host. The
scheduler model follows the LUN scheduler's tables, its registered choice and the sequencer's
context changes cycle by cycle, with only the stalls this specification states: the fetch cycle
after every switch, the choice dropped in the cycle after a switch, and the current LUN left out
of the candidates. Fields that are idle are undefined, so that they do not multiply the states.

=========== ================================================================================
Property    Checked as
=========== ================================================================================
ownership   one operation holds the bus; a LUN has at most one active and one suspended
            operation, in different slots; a slot is active on one LUN only; no command
            reaches a flash LUN that is busy, suspended under it or in an open cache sequence
data        read data comes from the page register that its own tag loaded, of the LUN that
            the last 78h selected; program data taken by the flash belongs to its own tag
order       per-LUN completion order with the suspend exception; a read completes after its
            data; no completion for a tag that was completed or dropped by a reset
deadlock    no stuck state in the message model, and from every state a state with every
            descriptor completed can be reached (liveness)
=========== ================================================================================

The sizes are the smallest at which requests collide: two LUNs on one chip enable, so that
target commands, suspend and cache sequences meet, and a queue of two or three, so that a full
queue meets a suspend. The results below are those of ``make model`` on the committed models.

============================ ====================================================== ============ ======
Configuration                Size                                                   States       Time
============================ ====================================================== ============ ======
messages                     queue 2, 3 descriptors, one host link reset            541,322      11 s
messages, queue 3            queue 3, 3 descriptors, one host link reset            685,912      15 s
messages, 4 descriptors      queue 2, no reset, without the liveness proof          15,104,514   116 s
scheduler                    queue 2, 3 descriptors                                 74,429       6 s
scheduler, queue 3           queue 3, 3 descriptors                                 122,103      10 s
scheduler, 4 descriptors     queue 2, 4 descriptors                                 1,330,911    118 s
============================ ====================================================== ============ ======

No error was found in these configurations. The message model with four descriptors and a reset
ran past five minutes and was cut down to the two configurations above, and the liveness proof
of that size alone did not finish, so the four-descriptor run checks safety and stuck states
only. A run of the scheduler model with a queue of three and four descriptors explored about 3.1
million states in two minutes, but its liveness proof did not finish within five, so that size
is not part of ``make model``.

The models leave out MBIST, microcode loads, multi-plane and cache program operations, FAIL
status, timing and the rest of the link. The message model has pages of one segment, two
segments of buffer, an event queue of three and one chip enable. The scheduler model has READ,
PROGRAM and ERASE with suspend and resume only, microcode abstracted to polls and bus steps of
any length, no resets and no target commands, and frees a queue slot at the completion, one
event earlier than the channel does.

Each rule that the models showed to be needed is also taken out once, and ``make model`` requires
the counterexample to appear:

================================ ======================================= =================================================
Mutant                           Rule taken out                          Counterexample
================================ ======================================= =================================================
messages_no_bus_hold             bus held from the ready poll to the     a busy poll of the other LUN between the ready
                                 data                                    poll and 00h makes the data come from it
messages_no_leading_poll         poll of an unknown LUN                  a PROGRAM reaches a LUN still busy after FFh
messages_prefetch_all            total limit on the segments of future   two future programs hold both segments while a
                                 programs                                read on the bus waits for one: deadlock
messages_lun_reset               RESET waits for both LUNs of its chip   FFh reaches the other LUN in mid-operation
                                 enable
messages_reset_one_lun           both LUNs unknown after RESET           the other LUN's next command reaches it while
                                                                         it is busy after FFh
scheduler_any_read_suspends      only the head READ suspends             a READ behind a PROGRAM completes before it
================================ ======================================= =================================================

The models forced these decisions, which the sections above and the interface specification
record:

* Target commands wait for both LUNs of their chip enable and keep arrival order with every
  descriptor of it. Without the order, a READ of the other LUN that arrived after a RESET started
  first, after a host link reset, on a LUN whose cache sequence the chip had forgotten.
* After a RESET both LUNs of the target are unknown, and after a reset of the chip the host's
  first descriptor to each target is RESET.
* A descriptor refused because of an open cache sequence completes only when its LUN has neither
  an active nor a suspended operation. Refusing it when only the active record was empty let its
  completion pass a suspended erase of the same LUN.
* Future programs hold a bounded share of the buffer in all, not each, which the channel meets by
  keeping separate program and read rings and requesting at most one job ahead.
* A suspend may find the erase already finished, when the array ends between the last busy poll
  and 61h. The models take 61h and D2h on an idle LUN as ignored by the flash, and the erase then
  completes after the READ with the status of its final poll.
* In the message model a host link reset is allowed only while a descriptor is still to come,
  because a reset that drops every tag would otherwise satisfy the liveness property from a
  deadlocked state.

A first version of the scheduler model, written before the RTL, used a pick stage and a claim
stage. It showed that a claim taken in the cycle after the pick, without checking the LUN record
again, can suspend an erase that the poll on the bus has just ended. The channel avoids this
because it decides a suspend of the current LUN in the poll loop itself, from the status byte,
and never chooses the current LUN as a candidate.

Revisions
---------

Release 1.0 is the chip as taped out. Its RTL, testbench and flow are kept as they are, so that
the flow still builds its database and GDS, and every figure in this document comes from release
1.0 unless it names revision 2, the speed grade or the 16 KB derivative.

Revision 2 lets the host read each channel's R/B# and tells itself apart from release 1.0:

================= ================================ ================================================
Item              Release 1.0                      Revision 2
================= ================================ ================================================
STATUS[18], [19]  read 0                           synchronized ``ch0_rb_n`` and ``ch1_rb_n``
ID register       version 1                        version 2
IDCODE            version 1                        version 2
BSDL description  ``doc/nandseq.bsd``              ``doc/nandseq_rev2.bsd``
================= ================================ ================================================

The values and the sampling rules are in the interface specification. Release 1.0's RTL is
taped out, so its silicon keeps four faults that revision 2 mends. A host or tester of release
1.0 avoids them as the table gives.

============================================== ==================================================
Fault of release 1.0                           What a host or tester of release 1.0 does
============================================== ==================================================
A program refused by an open cache sequence    It sends no program for a LUN whose cache sequence
keeps its data job. The channel's next program is open, that is, until the CACHE READ with flag
never starts, or one placed in the freed slot  [3] set has completed with 0x00, and answers every
is written with the refused program's data.    DATA_REQ.
Under an MBIST request such a program can
stay for good, and the run never starts.
A completion from the arrival checks is        It keeps at most QUEUE_DEPTH + 4 descriptors
dropped while four others of its channel wait. without completion on a channel, and sends none
                                               that is refused as bad (0x04) and none while the
                                               microcode is invalid.
A descriptor that reaches its channel as an    It lets both channels go idle (STATUS[16] and [17])
MBIST request is taken can be dispatched on    before an MBIST request, and sends no descriptor
the March test's data. It never completes, and until the run has ended and the microcode is
its channel runs nothing more until ``rst_n``. loaded again.
The first capture after an MBIST request       The tester reads the MBIST register until running
(Update-DR, Select-DR-Scan, Capture-DR) can    reads 1, and only then trusts done and the fail
read the previous run's done and fail bits.    bits.
============================================== ==================================================

Everything else in this document holds for both revisions. The bus sequences of both come from
the microcode that the host loads, so release 1.0's silicon with the committed image runs those of
the interface specification, including the poll that selects the LUN before the 31h or 3Fh of a
continued CACHE READ, the RDY and ARDY poll of every CACHE PROGRAM page and the 70h poll of READ
PARAMETER PAGE.

The RTL of revision 2 is that of release 1.0 with the patch in ``eco/`` applied to a copy under
``build/``, and its testbench is patched the same way. STATUS[18] and [19] add no register.
Each channel's R/B# synchronizer in ``nsq_flash_io``, which already gives the sequencer its R/B#
wait, also drives a bit of the register read multiplexer in ``nsq_config``, and the ID and IDCODE
constants change. The paths added run inside the ``clk`` domain, from the synchronizer's second
flop through the read multiplexer to the reply register of ``nsq_packet_encoder``.

The bound on STATUS[18] and [19] follows from the two-flop synchronizer. At the edge that samples
the register, the second flop holds the pin's level from two edges before, and one more cycle
covers a first flop that goes metastable and settles to the old level. A REG_READ is sampled at
the third edge after the decoder takes the packet's last header byte. The decoder checks the
header at the first edge and raises the read at the second if the reply slot is free, and the
reply register loads at the third.

The fixes of the four faults add a few registers. ``nsq_desc_queue`` marks each job FIFO entry
of a refused program, holds the program's completion until its job has left the FIFO, and
registers the room of its arrival completion queue, on which the packet decoder holds a
descriptor's last byte. Each entry of its completion FIFO keeps a bit that is set once the count
of announced read segments has reached the entry's mark. A completion held behind a refused
program can see a read of another LUN announce more segments than the five-bit difference can
count, and the bit keeps that entry released. ``nsq_buffer`` keeps a last-segment bit for each program slot and a flag
for the open data phase, and ``nsq_mbist`` a take stage two cycles behind the invalidation and a
registered acknowledge. The TAP's MBIST capture gains a selection and no register.

Revision 2 is laid out anew from synthesis at 8.695 ns with release 1.0's flow, floorplan,
package, pad ring and die, so every mask is new.

Speed grade at 125 MHz
----------------------

The speed grade ``nandseq_125`` has revision 2's function with ``clk`` at 125 MHz (8.0 ns), so
each channel moves 31.25 MB/s at its peak and the chip 62.5 MB/s. It has release 1.0's package,
pads, pad order, die of 2,640 um square and pad ring, and fits the same board. The host link
stays at 100 MHz, and TCK and scan shift at 20 MHz. Its layout is made anew from synthesis at
8.0 ns with every mask new, and is not an ECO.

========================= =================== ======================== =========================
Item                      Release 1.0         Revision 2               Speed grade
========================= =================== ======================== =========================
sign-off configuration    ``nandseq``         ``nandseq_rev2``         ``nandseq_125``
``clk`` period            8.695 ns            8.695 ns                 8.0 ns
``clk`` setup uncertainty 0.261 ns            0.261 ns                 0.24 ns
TIMING0 reset             0x00066666          0x00066666               0x00076767
TIMING1 reset             0x2F180E18          0x2F180E18               0x32190F19
TIMING2 reset             0x0509183A          0x0509183A               0x0509193F
CONTROL reset             0x00001000          0x00001000               0x00001100
program length entries    not reset           not reset                reset to 0
STATUS[18], [19]          read 0              R/B#                     R/B#
ID register               0x4E530001          0x4E530002               0x4E530002
IDCODE                    0x14E53001          0x24E53001               0x24E53001
BSDL description          ``doc/nandseq.bsd`` ``doc/nandseq_rev2.bsd`` ``doc/nandseq_rev2.bsd``
layout                    from synthesis at   from synthesis at        from synthesis at 8.0 ns,
                          8.695 ns            8.695 ns, every mask new every mask new
SRAM capture registers    left to the placer  as release 1.0           in a strip at the pins
RE#, DQ capture registers left to the placer  in boxes by their pads   in boxes by their pads
========================= =================== ======================== =========================

The RTL is release 1.0's with revision 2's patch in ``eco/`` and the grade's patch in
``grade125/``, applied to a copy under ``build/`` by ``make g125-src``. The copy's design
description gives ``clk`` a period and target of 8.0 ns, so the testbench runs the grade at
8.0 ns and takes its timing words from the rule. The grade's patch makes two changes:

* The reset values of TIMING0 to TIMING2 and CONTROL in ``nsq_config`` become the mode 0 words of
  the timing rule at 8.0 ns (Timing words from the clock period), and the reset copies in
  ``nsq_timing_gen`` follow them: strobe phases of 7 cycles low and 6 high, capture at cycle 7,
  tRHW and tRHZ of 25, tCS of 9 and a poll gap of 17.
* Every program length entry of ``nsq_buffer`` is reset to 0. An entry not yet written since
  reset can be read while no slot is open, and in four-state simulation it left ``data_ready``
  unknown there.

No register is added, so the cycle counts of this document hold for the grade, those of the
status-poll loop included. The reset words meet mode 0 at 8.0 ns and at any longer period, so a
grade part can also run at 115 MHz. The grade keeps revision 2's ID and IDCODE, which the
testbench expects, and revision 2's BSDL description. A host tells the grades apart by the reset
value of TIMING0, read before its first write to TIMING0.

The goal for the workload's sustained throughput is at least 56.25 MB/s, 90% of the peak. The
workload run of the grade's bench step at 8.0 ns (``signoff run signoff/nandseq_125.toml --only
lock,design,bench``) gives ``bench_flash_mbps`` 62.34 MB/s.

The grade's constraints set ``clk`` to 8.0 ns with 0.24 ns (3%) of setup uncertainty and take
everything else from release 1.0's, so the flash ports keep their windows of two cycles, 16 ns
at 8.0 ns. The budgets at 8.0 ns are in Timing budgets, and the DQ capture margins at both
periods in DQ capture point.

The floorplan and macro positions are release 1.0's, so each microcode SRAM sits beside its
sequencer as there. The grade's flow configuration adds one placement region per SRAM, which
holds the macro's 32 capture registers (``dout_q``) in a strip 30 um deep along its pin edge, one
halo (20 um) away from the macro: south of channel 0's macros (R0) and west of channel 1's
(R270). Where a strip lies in a bank block's channel, that channel's soft blockage is removed.
The read path of a 512x32 bank, with 0.66 ns for wire and skew, then runs no farther than the
halo and the strip. The clock structure, power grid, spare cells, decap, scan and MBIST are as
for release 1.0.

Derivative with 16 KB buffers
-----------------------------

The derivative ``nandseq_16k`` has revision 2's function at 115 MHz with each channel's page
buffer doubled to 16 KB, for hosts that answer a data request late. Each channel's four banks are
RM_IHPSG13_1P_1024x32_c2_bm_bist macros (416.64 x 336.46 um) in place of the 512x32 ones, and
the microcode SRAMs stay 256x32. It has release 1.0's package, pads, pad order, die and pad ring,
and the same throughput goal of 51.75 MB/s. Its layout is made anew from synthesis at 8.695 ns,
with every mask new.

Word w of a channel's buffer has 12 bits and is in bank w[1:0] at row w[11:2]. Words 0 to 2047
form the program ring and words 2048 to 4095 the read ring, each of sixteen slots of 512 bytes
(slot s of ring r is words {r, s, 0..127}). Segments stay 512 bytes, so every packet keeps its
length fields, and the bank arbitration and word rates are those of Buffer and data requests. The
rules given there hold with two numbers changed: at most four requests are open per channel, and
each ring holds sixteen segments. The packet decoder keeps the four open requests of each channel
in arrival order, and a DATA packet must match the oldest. The fill side still runs at most one
job ahead of the flash side.

Four open requests hold 2,048 bytes, which the flash side moves in 71.2 us at 28.75 MB/s. The
request for a segment leaves when the segment four places before it is full, and the DATA packet
that answers it spends about 5 us on the link (516 bytes at 100 MHz), so a host that answers
within about 66 us of each request never pauses the bus. A later answer pauses the data phase
between bytes and loses nothing. The read ring of 8 KB covers 285 us of a host that stops taking
transmit bytes before the flash read pauses.

Each ring's pointers count slots modulo twice the ring's size, so the program pointers have five
bits and the read pointers six. A completion is queued with the count of read segments closed at
that moment as its mark, and is released when the count of announced segments has reached the
mark, judged by the sign of the six-bit difference. Up to sixteen segments can be closed and not
yet announced, for example when a read fills the whole read ring while the host holds the
transmit side and the event register is taken by another event. A five-bit difference reads
sixteen ahead as behind and releases the read's completion before its READ_DATA packets, so the
marks and both counts have six bits. As in revision 2, each entry keeps a bit once its mark has been
reached, so a completion held behind a refused program stays released while a long read of
another LUN announces more than 32 segments.

MBIST runs March C- over 1,024 addresses with a 10-bit counter: 10 operations a word, 10,240
cycles for the banks, with each microcode SRAM selected only for addresses below 256. The BIST
enable is high for 10,246 cycles, and a run takes 10,253 cycles (89.1 us) from the synchronized
request to done, 10,255 from the Update-DR.

The RTL is release 1.0's with revision 2's patch in ``eco/`` and the derivative's patch in
``buffer16k/``, applied to a copy under ``build/`` by ``make d16k-src``. Beside the wider buffer
addresses, ring pointers, length and tag tables, open-request entries and MBIST counter, the patch
resets every program length entry of ``nsq_buffer`` to 0, as in the speed grade, and sets the
constants of the ID, IDCODE and BUFFER registers. The speed grade's reset words are not carried,
so the timing registers reset as in revision 2. No register is added on the microcode fetch path,
so the cycle counts of the status-poll loop hold. The boundary register's selection between the
functional drive and the update stage is a kit multiplexer in the derivative, like the other
test selections (Test structures), because synthesis of its sources built five of these
selections with a consensus term of both inputs. Case analysis on ``extest`` then left a path
from the update stage on ``tck`` through the DQ pads to the DQ input registers on ``clk`` in
the functional and MBIST modes, about 10 ns against the 8 ns bound on crossings.

The derivative has its own ID (0x4E540001, part number 0x4E54, version 1) and IDCODE
(0x14E54001), and its own BSDL description with revision 2's boundary register. A host reads the
buffer geometry in the BUFFER register at 0x04, which the other parts leave undefined, so that one
driver serves every part. The values are in the interface specification.

================================= ============================ ===================================
Item                              Revision 2                   16 KB derivative
================================= ============================ ===================================
sign-off configuration            ``nandseq_rev2``             ``nandseq_16k``
buffer banks a channel            four 512x32, 8 KB            four 1024x32, 16 KB
buffer word, bank row             11 bits, w[10:2]             12 bits, w[11:2]
slots in each ring                8                            16
open data requests a channel      2                            4
read ring covers                  142 us                       285 us
completion marks, closed and      5 bits                       6 bits
announced counts
MBIST addresses                   512, 5,120 cycles            1,024, 10,240 cycles
MBIST run to done                 5,133 cycles                 10,253 cycles
program length entries            not reset                    reset to 0
BUFFER (0x04)                     reads 0                      0x00104910
ID register                       0x4E530002                   0x4E540001
IDCODE                            0x24E53001                   0x14E54001
BSDL description                  ``doc/nandseq_rev2.bsd``     ``doc/nandseq_16k.bsd``
layout                            from synthesis at 8.695 ns   from synthesis at 8.695 ns, every
                                  with release 1.0's flow      mask new
bank read budget                  1.33 ns                      0.41 ns
================================= ============================ ===================================

At the slow corner the 1024x32 read takes 7.32 ns rising (7.69 ns derated) and 7.20 ns falling
under the conditions of Timing budgets, and its output transitions are the 512x32's, so the
capture register's setup stays 0.33 ns. The read leaves 8.695 - 0.261 - 7.69 - 0.33 = 0.41 ns for
wire and skew, 0.25 ns less than the speed grade's 512x32 reads at 8.0 ns, and the capture
registers therefore sit in a strip at each macro's pins, as in the speed grade. A second read
cycle would change the bank arbitration and is not used.

The floorplan keeps the data flow of release 1.0: host west, channel 0 north, channel 1 east and
test south. Each channel's banks form a 2 x 2 block of 873.6 x 752.9 um, two rows 80 um apart and
two columns 40 um apart. Channel 0's block is R0 with its pins facing south, 30 um below the north
pad edge and 80 um from the west edge. Channel 1's block is R270 with its pins facing west, 30 um
inside the east pad edge and 80 um above the south edge. The blocks' near corners are 212.2 x
210.5 um apart, where release 1.0's insets of 100 um would leave about 143 x 141 um for the clock
trunk and every path between the south-west and the north-east. The west and south pad bands
stay as built. The north and east bands lie beside the blocks and hold the boundary cells and
flash I/O registers of their channel, and the 10 um between each block and its pads holds no
cell. Both sequencers and the microcode SRAMs sit in the north-east square. Every SRAM's capture
registers are held in a strip at its pins, and the banks take their clock one tree stage before
their capture registers, paid from the bank inputs' margin. The floorplan check holds the
derivative to 20 to 45 um from the pad edges and 70 to 100 um from the side edges and to a
corridor of at least 200 um. Each spare group carries a second scan flop in the row beside it,
since the blocks leave fewer places for groups than release 1.0's floorplan.

The derivative keeps revision 2's reset values of TIMING0 to TIMING2, whose mode 0 capture meets
the DQ capture check on its layout (DQ capture point).

Synthesis of the derivative (``make d16k-synth``) gives 37,548 instances with 7,762 registers,
against 34,001 and 7,189 for revision 2 by the same synthesis (``make rev2-synth``). Without pads,
SRAMs, buffers and tie cells the counts are 35,318 and 32,039. The size check of the derivative's
sign-off (``signoff run signoff/nandseq_16k.toml --only lock,design,size``) counts 37,514 cells and
35,335 without buffers and ties, against revision 2's 33,967 in the figures of its sign-off runs.
The growth is the sixteen-entry length and tag tables of both rings in each channel, the four
open-request entries of each channel and the wider pointers.
