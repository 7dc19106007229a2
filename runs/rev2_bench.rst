Testbench of revision 2
=======================

Revision 2's testbench is release 1.0's with the patch ``eco/rev2_tb.patch`` applied, which
``make rev2-src`` does in a copy under ``build/rev2/src`` together with the RTL patch. Most of the
change is a new include file, ``tb/nsq_tb_rev2.svh``. The rest are hook lines in the top, the
scoreboard and the runs, and the ID and IDCODE expectations, which now read 0x4E530002 and
0x24E53001 in every place that release 1.0's testbench reads them.

Every STATUS reply of every run is judged against the R/B# pins. The bench records the rising
edge of ``host_rx_clk`` at which the chip took the last byte of each REG_READ of STATUS. A
channel's bit is judged only when that channel's R/B# and ``rst_n`` were steady from 3 ``clk``
periods before that edge until the reply was in, because the sampling edge lies somewhere in
that window. Bits [31:20] must read 0 in every reply. Judged reads are counted by channel, level
and phase. A phase is "during an operation" when a descriptor of the channel had started on the
bus at both ends of the window, and "after an operation" when the channel had nothing open or
held at both ends.

Two runs add reads. The interleave run sends STATUS reads back to back for its whole length,
some a few cycles after an R/B# edge and the rest at random. At its end, and at the end of the
powerup run, each channel's R/B# is held low at the chip's pin in turn with both channels idle,
as by a board fault, and ones are written to STATUS[31:18] while the pin is low and again while
both are high. The interleave run fails if any of the eight counts (two channels, two levels, two
phases) is 0, and the powerup run if any of the four counts after an operation is 0.

The powerup run then steps each channel's R/B# at set ``clk`` edges after the last header byte of
a STATUS read, which the section on R/B# steps below describes with its results.

Runs on the patched copy
------------------------

The bench was built with Verilator as ``tb/bench.mk`` builds it, on CPUs 8 and 9::

   make rev2-src
   taskset -c 8-9 make -f tb/bench.mk bench BENCH_BUILD=build/tb2/p3 BENCH_JOBS=2 \
     BENCH_RTL="$(ls build/rev2/src/rtl/*.sv | sort | tr '\n' ' ')" \
     BENCH_FILES="build/rev2/src/tb/nsq_tb_pkg.sv build/rev2/src/tb/nsq_tb_flash.sv \
       build/rev2/src/tb/nsq_tb_bus_check.sv build/rev2/src/tb/nsq_tb_host.sv \
       build/rev2/src/tb/nsq_tb_jtag.sv build/rev2/src/tb/nsq_tb.sv" \
     BENCH_VFLAGS=-Ibuild/rev2/src/tb

On the patch of ba189d1 and the patched RTL, all twelve runs passed with the workload's figure
unchanged (flash_mbps 57.38, MBIST start and end 348,226 and 391,926 ns). The judged reads were:

============ ========== ========== ========== ========== ============= ==========
Run          ch0 low    ch0 high   ch1 low    ch1 high   not judged    closest
                                                         (ch0 + ch1)   (cycles)
============ ========== ========== ========== ========== ============= ==========
interleave   2 / 252    406 / 281  2 / 357    107 / 430  7 + 3         5.6
powerup      2 / 0      8 / 0      2 / 0      8 / 0      0 + 0         9.2
resets_all   8 / 0      5 / 0      6 / 0      7 / 0      0 + 0         256.5
errors       0 / 0      11 / 0     0 / 1      10 / 0     0 + 0         87.6
============ ========== ========== ========== ========== ============= ==========

Each cell gives the reads after / during an operation. The interleave run also judged 55 reads
in neither phase. A read counts once for each channel on which it was judged. "Closest" is the
shortest time from an R/B# edge to the last byte of a judged REG_READ. The other runs judged 2 to
16 each, and bscan none.

In the four-state simulator, with the options of the ``bench4`` target of ``tools/sim.mk`` and
``+incdir+build/rev2/src/tb``, all twelve runs passed on the patch of fa88e3a, and powerup,
interleave and errors passed again on ba189d1, which changes only the probe's polling step. The
target itself could not run the patched copy then, because it put ``tb`` first on the include
path and took its cell models from ``tb/bench.mk`` only when ``BENCH_FILES`` was not given. It
now takes the copy with ``SIM4_SRC=build/rev2/src``, as the MBIST defect runs do, and all
twelve runs passed so on d7ef45f in 69 s on CPUs 8 to 11::

   taskset -c 8-11 make -f tools/sim.mk bench4 SIM4_SRC=build/rev2/src SIM4_BUILD=build/defects/bench4-rev2

Since 043d385 the patch applies without offsets to the testbench with the idle-flag check of
the errors run, and the release 1.1 run on 356caae passed all twelve runs of that copy on the
patched RTL and on both netlists (release 1.1 record).

The twelve runs took 30.4 and 30.8 s in two passes, against 35.3 and 34.1 s for release 1.0's
bench on release 1.0's RTL, run back to back on CPU 8 while the machine carried a load of about
10. Repeats of one run varied by up to a factor of 1.9 under that load, so the difference says
only that the added reads cost little.

Bad inputs
----------

Each new check was seen to fail. The bad copies lie under ``build/tb2/bad`` and are not
committed. The first five are RTL, run with the patched testbench. The last two are testbench
copies, run on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Input
     - Runs and result
     - First lines
   * - release 1.0 RTL (``rtl/``)
     - powerup, interleave, reset_tap and bscan all fail
     - ``ID: register 00 is 4e530001, 4e530002 expected``, ``STATUS 00030500: bit 18 is 0, ch0 R/B#
       has been 1 for 74.3 cycles``, ``IDCODE 14e53001 after power-up``
   * - patched RTL with IDCODE 0x14E53001
     - bscan and reset_tap fail
     - ``IDCODE 14e53001 after trst_n, then 00000000`` (5 and 17 errors)
   * - STATUS[18] and [19] swapped
     - powerup and interleave fail
     - ``STATUS 00070503: bit 18 is 1, ch0 R/B# has been 0 for 9.2 cycles``, ``R/B# bits 01, 10
       expected``
   * - STATUS[20] tied to 1
     - powerup fails
     - ``STATUS 001f0500: bits 31 to 20 are not 0``
   * - a written one kept in STATUS[18] and [19]
     - powerup fails
     - ``STATUS 000f0503 after a write of ones to bits 31 to 18 with ch0 R/B# low, 000b0503 before``
   * - testbench without the interleave run's probe
     - interleave fails
     - ``no STATUS read judged with ch0 R/B# low during an operation`` (all four during-cases)
   * - testbench whose send time is never reached
     - powerup fails
     - ``REG_DATA of STATUS before the host had sent its REG_READ``, then all four after-cases

On release 1.0's RTL the bscan run stops at the ID check, as it does after any error before its
own steps, so its IDCODE checks were seen to fail only on the copy with the old IDCODE.

R/B# steps around a STATUS read
-------------------------------

The reads above cannot tell a synchronizer somewhat slower than the 3-cycle bound. The bench sees
only the REG_READ's last byte at the pins, and the chip's receive path adds several cycles before
the sampling edge. On the patch of ba189d1, copies with extra flops after the two-flop
synchronizer gave these interleave results:

=============== ========================= ===========
Extra flops     R/B# to STATUS (cycles)   interleave
=============== ========================= ===========
1               3 to 4                    pass
4               6 to 7                    pass
8               10 to 11                  pass
16              18 to 19                  fail
=============== ========================= ===========

The interface specification now gives the receive latency (Receive): the packet decoder takes a
byte at the fifth or sixth rising edge of ``clk`` after the ``host_rx_clk`` edge at which the
chip took it from ``host_rx_data``, when no earlier byte waits. With the third edge after that
from R/B# in STATUS, a REG_READ sent after the reply of the host's previous REG_READ samples at
the eighth or ninth edge.

Receive latency
~~~~~~~~~~~~~~~

The range follows from the RTL. Edges are counted from the ``host_rx_clk`` edge at which the
pad capture register of ``nsq_host_rx`` takes the byte.

=============== =========================================================================
clk edge        Step
=============== =========================================================================
0 (host edge)   the capture register takes the byte
10 ns later     the next ``host_rx_clk`` edge writes it into the receive FIFO and advances
                the Gray write pointer
2 or 3          first flop of the pointer's synchronizer, at the first ``clk`` edge after
                that write
3 or 4          second flop, so the FIFO is no longer empty and the decoder reads it
4 or 5          the decoder's input register loads the byte
5 or 6          the decoder takes it, as the header state takes a byte in every cycle
6 or 7          header check
7 or 8          the REG_READ state raises the read when the reply slot is free
8 or 9          the reply register samples STATUS
=============== =========================================================================

The first ``clk`` edge after the write is the second after the capture when the first ``clk``
edge comes more than 1.305 ns (10 - 8.695 ns) after the capture, and the third otherwise. With
evenly spread phases that is 85% and 15% of bytes. The channel's synchronizer lets a read return
an R/B# change made before the edge two ahead of the sampling edge.

The simulation agrees. ``tb/nsq_tb_rx_latency.sv`` is bound into the core and counts, for every
byte, the ``clk`` edges from its capture to the edge at which the decoder takes it, and for each
REG_READ the edges to its sampling edge. Its build is kept apart from the bench because it
reaches inside the design. It ran at 69468d5 on the patched copy, on CPUs 12 to 14, with
``make -f tb/bench.mk bench-rx-latency BENCH_BUILD=build/tb2/lat BENCH_JOBS=3`` and the
``BENCH_RTL``, ``BENCH_FILES`` and ``BENCH_VFLAGS`` of the command above. All twelve runs passed:

=============================== ========== ========= ========= ========
Count over the twelve runs      5 edges    6 edges   later     in all
=============================== ========== ========= ========= ========
every received byte             227,230    43,755    416       271,401
last header byte of a REG_READ  1,079      196       31        1,306
=============================== ========== ========= ========= ========

No byte took fewer than 5 edges. The later ones are bytes that waited behind earlier ones, in the
interleave, reset_tap and mbist runs. The sampling edges (1,071 at edge 8, 196 at edge 9, 31
later) are the REG_READ counts moved by three edges, with 8 reads that a reset dropped.

The range holds at the pins only while the insertion delay of ``host_rx_clk`` and the pointer's
clock-to-output, less the insertion delay of ``clk``, lie between -1.3 and 7.4 ns, so that the
synchronizer's first edge stays the second or third. This was derived, not read from the layout's
timing.

The check
~~~~~~~~~

At the end of the powerup run, with both channels idle, each channel's R/B# is held at one level
at the chip's pin, a STATUS read is sent alone, and the pin changes a quarter period before
``clk`` edge n after the capture of the read's last header byte, for n from 4 to 10, both ways.
That is 28 reads, in two passes. A random delay of up to 10 ns before each read spreads the
phase between the clocks. The bench records the ``clk`` edges at the pin and judges each reply
against the bound plus the range. A change 3 or more cycles before the eighth edge must be read,
a change after the ninth must not be, and the changes in between are only counted. In this
sequence a change at edge 4 or 5 is judged as read, one at edge 10 as not read. Channel 0 stays
low through channel 1's steps of each pass, where its level is judged by the reads of the first
kind. The run fails if any of the eight counts (two channels, two directions, read and not read)
is 0.

On the patched RTL of f6de176 all twelve runs passed, built and run as above on CPUs 12 to 14
(``BENCH_BUILD=build/tb2/new BENCH_JOBS=3``), with the workload's and MBIST figures unchanged
(flash_mbps 57.38, MBIST start and end 348,226 and 391,926 ns). The powerup run printed::

   checks: R/B# steps judged ch0 fall 4/2 rise 4/2, ch1 fall 4/2 rise 4/2 (read/not read), new level read by clk edge 4:8/8 5:8/8 6:8/8 7:3/8 8:0/8 9:0/8 10:0/8
   checks: STATUS R/B# judged ch0 low 30/0/0 high 8/0/0, ch1 low 2/0/0 high 36/0/0 (after/during/other), not judged 28 + 28, closest 9.2 cycles after an edge

The RTL reads a change made before the edge two ahead of the sampling edge, so every step at edge
6 or earlier was read, and a step at edge 7 only when the read sampled at edge 9 (3 of 8). The
steps add 56 judged reads of the first kind and 56 unjudged ones, as each step falls inside that
check's window on its own channel.

Bad and boundary copies
~~~~~~~~~~~~~~~~~~~~~~~

``make check-rb-steps`` makes two copies of revision 2 with ``scripts/rev2_source.py``, each with
the patches of ``eco/`` and one of ``tests/cases/rev2_rb_*.patch``, and runs the powerup run on
each. Both patches add flops between the channel's synchronizer and STATUS. With one flop the
pin must hold its level up to 3 cycles before the sampling edge, which meets the bound, so the
run must pass. With two flops it is 4 cycles, one more than the bound and the least slowdown that
the check claims to see, so the run must fail at the steps. The target ran on CPUs 12 to 14
(``make check-rb-steps CPUS=12-14 THREADS=3``, 2 min 22 s with both builds):

=========== ==================================================== =================================
Copy        New level read by clk edge (4 to 10)                 Result
=========== ==================================================== =================================
patched     8/8, 8/8, 8/8, 3/8, 0/8, 0/8, 0/8                    pass
one late    8/8, 8/8, 1/8, 0/8, 0/8, 0/8, 0/8                    pass (boundary)
two late    8/8, 0/8, 0/8, 0/8, 0/8, 0/8, 0/8                    fail, 8 errors, all at edge 5
=========== ==================================================== =================================

The first lines of the failing copy::

   ERROR 1199609.8 ns: STATUS 000b0503: bit 18 is 0, ch0 R/B# went 1 3.25 cycles before the earliest sampling edge
   ERROR 1201664.3 ns: STATUS 000f0503: bit 18 is 1, ch0 R/B# went 0 3.25 cycles before the earliest sampling edge

The two-late copy fails only in reads that sample at edge 8. In a read that samples at edge 9 it
reads the step at edge 5 in time, and there only a copy three cycles late fails. All 8 steps at
edge 5 sampled at edge 8 in this run.

The four-state simulator, with the options of the ``bench4`` target and
``+incdir+build/rev2/src/tb`` (or the case's copy), gave the same step counts on the powerup run
for all three copies, with BENCH PASS, PASS and FAIL (8 errors). In each of them, and on release
1.0's RTL and testbench alike, it also reported 4 failures of the ``data_ready_registered``
assertion of ``nsq_buffer`` (at 139, 222, 229 and 521 us) and exited with status 1, which the
bench's own verdict does not show. The two-state build with assertions on raised none on the
patched copy's powerup run.

Four-state assertion failures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/sim.mk`` now fails a four-state run whose simulator exits with a status other than 0,
as well as one whose last line is not BENCH PASS. All twelve runs were then made with
``make -f tools/sim.mk bench4`` on CPUs 12 to 14 (60 s), once on release 1.0's RTL and testbench
and once on the patched copy (``SIM4_SRC=build/rev2/src``). Every run ends with BENCH PASS, and
six exit with status 1 on failures of ``data_ready_registered`` alone:

============ ================ ==================
Run          release 1.0      patched copy
============ ================ ==================
powerup      4                4
interleave   3                3
errors       2                2
reset_core   2                2
reset_tap    4                4
resets_all   1                2
============ ================ ==================

The other six runs exit with status 0. A copy of ``nsq_buffer.sv`` whose assertion prints its
sampled operands on failure (not committed) gave the same state in all 16 failures of the six
runs on release 1.0's RTL: ``hw_valid`` 1, ``pack_pos`` 0, ``pack_open`` 0, and the length
of the packing slot in ``prog_length`` unknown, so ``pack_word_end`` and ``data_ready`` are X.
The slot's length has not been written since reset, and the two-state simulator starts it at
0, where the assertion holds. While ``pack_open`` is 0, ``pack_take`` is 0 whatever
``data_ready`` holds, and the X reached no checked output in any run, since every run still
passes every check of the bench. In silicon the entry holds some value, so the assertion can
fail there too. The RTL is release 1.0's and stays as it is. ``bench4`` therefore fails on
these six runs, a listed miss of the four-state bench, which is part of neither CI nor
``make signoff``. The MBIST defect runs, which are in ``make signoff``, exit with status 0.

Sign-off steps
~~~~~~~~~~~~~~

The sign-off's bench, coverage and mutants steps ran on revision 2 with the patch before this
change (288a6e8) and after it (f6de176), each with
``taskset -c 12-14 signoff run signoff/nandseq_rev2.toml --only bench,coverage,mutants -j 3``,
the three steps sharing the three CPUs. The bench time is the step's ``rtl_simulation_s`` figure:

======================= ============= ============= ======
Item                    288a6e8       f6de176       Bar
======================= ============= ============= ======
bench items             17 of 17      17 of 17
bench time figure       34.7 s        34.3 s        40 s
mutants caught          26 of 30      26 of 30      26
control mutants caught  19 of 20      19 of 20      14
line coverage           98.41%        98.41%        90%
branch coverage         96.91%        96.91%        90%
======================= ============= ============= ======

Both runs left the same survivors as release 1.0's record, mutants 4, 19, 21 and 30 in the main
draw and 110 in the control draw, and the same 27 lines and 25 branches uncovered. The steps
touch no RTL line or branch that other reads did not reach. They lengthen the powerup run from
1,206 to 1,232 us of simulated time, and it took 3.1 and 3.0 s in the two runs. The totals of
the twelve runs differ by less than single runs varied between the two, for example errors with
4.8 and 2.1 s.

Open and unchecked
------------------

The bench can now tell a synchronizer one cycle slower than the bound, in reads that sample at
the eighth edge after the capture. It cannot tell which edge a read samples at, so in the reads
that sample at the ninth a slowdown of one cycle passes. A synchronizer that meets the bound but
is slower than the RTL's passes, as the interface allows. The steps are made only with both
channels idle, a quarter period before a ``clk`` edge and with no pad delay, and never while the
decoder is held by earlier bytes or the reply slot is busy. A sampling edge later than the ninth
in those cases is not checked. The pin-level range rests on the derived limits of the clock
insertion delays above. The sign-off's bench, coverage and mutants steps on release 1.0 were
not run for this change, which does not touch release 1.0's testbench, until the release 1.2
run. ``make check-rb-steps`` runs in continuous integration and in ``make signoff``, and the
release 1.2 run ran it there, as well as the patched bench on both netlists (release 1.2
record).
