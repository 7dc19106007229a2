Testbench of the 16 KB derivative
=================================

The derivative's testbench is revision 2's with the patch ``buffer16k/b16k_tb.patch`` on top,
which ``make d16k-src`` applies to the copy under ``build/nandseq_16k/src`` after the RTL
patches. It reads the BUFFER register at start-up and takes every buffer size from it: the
segment and READ_DATA length, the open data requests, the slots of each ring and the read ring's
bytes. The March length is 10 accesses a word of the bank depth that BUFFER gives, 10,240 cycles
for 1,024 words, and 13 more from the Update-DR, as the specification's MBIST section states
them. A part that reads 0 at BUFFER has revision 2's buffer (8 KB, 512-byte slots, two open
requests, eight slots) and revision 2's ID and IDCODE. The derivative's value 0x0010_4910 selects
0x4E54_0001 and 0x14E5_4001, and any other value fails. The powerup run also writes BUFFER and
reads it back unchanged.

The patch also keeps the level of TDO before a rising TCK edge in four states in the JTAG
driver's edge check, so that a bit unknown on both sides of the edge is no change and one that
becomes known or unknown is. The change came from the bscan run on the final netlist, and
``make d16k-tdo-case`` shows the check failing on a TAP that launches TDO on the rising edge
(runs/nandseq_16k.rst, section TDO edge check on the final netlist).

Buffer runs
-----------

Four runs were added, each named by its ``+test``:

============== ===================================================================================
Run            Case and checks
============== ===================================================================================
rings          a program waits behind a 700 us erase of its LUN while the host fills every program
               slot, then the host holds the transmit side and a read of another LUN, one part
               segment longer than the read ring, fills every read slot and pauses; both rings
               must be full at once on both channels, which puts data in every slot and in the top
               row of every bank, and every byte is checked at the flash and at the host
open_requests  programs of 8,640 and 2,000 bytes on each channel, answered 20 us late; the requests
               open at once must reach the BUFFER register's limit and never pass it
late_host      a program of 8,640 bytes on channel 1 answered 60 us late, then one answered 100 us
               late; each keeps full rate or pauses as the open requests decide, and all 8,640
               bytes reach the flash as sent
read_held      with the host holding the transmit side, channel 1's read stops the encoder in its
               first packet, a SET FEATURES completion waits in channel 0, and a read of exactly
               the read ring on channel 0 closes every slot with none announced (design review D2);
               each completion must follow all of its READ_DATA packets
============== ===================================================================================

The open requests hide 4 x 512 bytes at 34.78 ns a byte less one DATA packet's 5.16 us on the
link, 66.1 us for the derivative and 30.5 us for revision 2. A late case within 3 us of that
figure is not judged. Below it the data phase must not pause and must run at 28.75 MB/s, and
above it the data phase must pause and carry at least 90% of what the open requests carry at
that delay. The interleave run keeps its own step with two programs answered 60 us late, judged
by the same rule, so on the derivative it now requires no pause there.

The sign-off takes twelve runs at most (the design check failed ``bench/runs: 13 runs (at most
12)`` on a copy of revision 2's description with one more), and the description already holds
twelve. The derivative's testbench therefore also runs the late host at the end of interleave,
rings and open_requests at the end of multiplane, and read_held at the end of errors, and
``D16K_TESTS`` stays empty.

Results
-------

``make d16k-bench`` and ``make d16k-bench-rev2`` build the bench in Verilator and run the twelve
runs and the four buffer runs, on the derivative's copy and on a copy of revision 2 with only the
patches of ``eco/`` and the derivative's testbench patch. All sixteen pass on both at 8.695 ns,
on CPUs 11 and 12 at 539987e, and on the derivative again at 4ef7227, whose RTL patch also puts
the boundary register's EXTEST drive selection on a kit multiplexer:

=============== ========== ==========================================================
Run             Derivative Revision 2 with the derivative's testbench
=============== ========== ==========================================================
the twelve runs pass       pass, workload 57.38 MB/s and MBIST 348,476 to 392,176 ns
rings           pass       pass, 4,096 read bytes and 8 program segments held
open_requests   pass       pass, at most 2 requests open
late_host       pass       pass
read_held       pass       pass, 4,096 bytes held
=============== ========== ==========================================================

On the derivative the workload gives 57.38 MB/s, the MBIST run goes from 348,776 to 436,676 ns
(87.9 us, against 43.7 us for revision 2), each rings channel holds 8,192 read bytes and 16
program segments at once, and at most 4 requests are open on each channel. The twelve sign-off
runs took 34.4 s of the 40.2 s of all sixteen at 539987e, and 48.0 s of 56.0 s at 4ef7227 with
the machine more loaded. ``make d16k-bench4`` passed all sixteen on the
derivative in the four-state simulator, with no failed assertion.

Late host
~~~~~~~~~

From the late_host run of each copy (interleave repeats it with the same figures to 0.4 us):

============ ============ ========= ====== ============ ============= =========================
Copy         Answers late MB/s      Pauses Paused (us)  Longest (us)  Verdict of the rule
============ ============ ========= ====== ============ ============= =========================
revision 2   60 us        16.09     8      236.5        29.73         must pause: passes
derivative   60 us        28.75     0      0.0          0.00          full rate: passes
revision 2   100 us       10.08     8      556.5        69.73         must pause: passes
derivative   100 us       19.83     4      135.1        34.11         must pause: passes
============ ============ ========= ====== ============ ============= =========================

At 60 us the derivative's fifth segment is full before the flash needs it, as design review D1
expects. At 100 us four requests carry 2,048 bytes each 105 us (19.5 MB/s), and the measured
19.83 MB/s includes the first four segments at full rate.

Sign-off function checks
------------------------

``signoff run signoff/nandseq_16k.toml --only design,bench --out build/so/d16k_bench -j 2``
passed design (14 of 14) and bench (17 of 17, the twelve runs with the figures above and
bench_late60_mbps 28.75 and bench_late100_mbps 19.82). With coverage and mutants as well
(``--out build/so/d16k_function``), on 42bcbbb, 539987e and 4ef7227, with the same survivors
each time and these figures at 4ef7227:

======================= ============ ======
Item                    Derivative   Bar
======================= ============ ======
mutants caught          27 of 30     26
control mutants caught  20 of 20     14
line coverage           98.41%       90%
branch coverage         96.91%       90%
======================= ============ ======

The three survivors change no output. ``send_left[3]`` stuck at 0 in ``nsq_packet_encoder``
turns the load of 8 into 0, which counts down through 15 (read as 7) and sends eight bytes as
before. ``u_sync_host_up.q`` without reset holds a stale 1 only while the encoder is in the same
reset and until the first edge after it, and after either link reset no event source of the
encoder has anything to send before a packet has come in through the host side. The BIST read
enable of channel 0's collar stuck at 1 adds write-through reads during BIST writes, which no
compare takes. Each draw also had one mutant proved equivalent and replaced.

Bad copies
----------

``make d16k-bench-cases`` builds copies of the derivative with patches of ``tests/cases`` on top
and runs the buffer run that each must fail::

   PASS case cpl_first: passes
     ERROR 427521.3 ns: ch0 tag 10 completes with 0 of 8192 read bytes
   PASS case mark_5bit: seen to fail
     ERROR 503006.3 ns: ch0 had at most 3 data requests open at once, 4 expected
     ERROR 516006.3 ns: late host 60 us: 5 pauses and 24.03 MB/s, where 4 open requests hide 66.1 us
   PASS case open_3: seen to fail
     ERROR 1035550.1 ns: ch0 tag 10 (opcode 02): data byte 8 on the bus is 35, host sent 67
   PASS case row9_low: seen to fail

A completion mark cut to five bits alone does not fail read_held. A monitor on that copy in the
four-state simulator showed the review's state reached in channel 0 (16 segments closed, none
announced, the mark's difference 16 and the completion eligible at 422,056 ns), but after a
completion the channel's event register takes a READ_DATA ahead of a completion, and the
completion is then held back again. So in the derivative the arbitration, and not the wider
mark, keeps that completion behind its data. The case therefore pairs the five-bit mark with
completions taken first after a completion (``d16k_cpl_first.patch``): that copy passes with the
derivative's mark and fails with five bits. Three open requests (``d16k_open_3.patch``) fail
open_requests and the late host at 60 us, and bank row bit 9 held low (``d16k_row9_low.patch``)
fails rings on the program data that the read ring overwrote.

MBIST defect runs
-----------------

``make d16k-defects`` runs revision 2's four defect runs and two new ones, an alias of words
0x0C3 and 0x2C3 in channel 1's bank 1 (across address bit 9) and bit 5 of word 0x3A7 stuck at 1
in channel 0's bank 0 (above row 511), on the synthesized netlist of ``make d16k-synth`` and the
final netlist, each from X, a random start and all ones. On the synthesized netlist all 18
passed at 539987e and again at 4ef7227, each with 10,240 accesses to its macro (2,560 for a
microcode SRAM), the enable 2 cycles before the first access and 4 after the last, and done read
10,365 cycles after the request. The final
netlist (``6_final.v`` of the derivative's layout) did not exist, so its nine cases failed with
``no netlist``, and the target failed.

``make d16k-defect-case`` applies ``tests/cases/d16k_mbist_9bit.patch``, a 9-bit March counter
with address bit 9 low at every bank, and the two new runs must fail on the RTL with the missing
fail bit and half the March::

   ERROR 48760.3 ns: MBIST with words 0x0C3 and 0x2C3 as one in ch1 bank 1: status 001, 201 expected (fail bit of the ch1 bank 1 only, done)
   ERROR 48760.3 ns: MBIST with words 0x0C3 and 0x2C3 as one in ch1 bank 1: 5120 accesses over 5120 cycles, 10240 over 10240 expected
   ERROR 48760.3 ns: MBIST with bit 5 of word 0x3A7 stuck at 1 in ch0 bank 0: status 001, 009 expected (fail bit of the ch0 bank 0 only, done)
   PASS case mbist_9bit: seen to fail on the rows above 511

Open and unchecked
------------------

The defect runs on the final netlist wait for the derivative's layout. Gate-level simulation of
the sixteen runs was not run. The bench cannot see which
slot or bank row a byte used, so the rings run rests on the specification's rings: both full at
once means every slot holds a whole segment. The twelve sign-off runs took 34.4 s and 48.0 s in
two passes here, one after another. The sign-off, run with -j 2, counted 41 s in
its first run on 42bcbbb against its 40 s guide, a note that fails nothing, and 23.2 s at 4ef7227.
