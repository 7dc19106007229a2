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

The patch also applies, with offsets and no fuzz, to the testbench at 9c0d519, whose errors run
has a new check of the idle flags, and that copy's errors and interleave runs passed on the
patched RTL.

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

Open and unchecked
------------------

The check cannot tell a synchronizer somewhat slower than the 3-cycle bound. Copies with extra
flops after the two-flop synchronizer gave these interleave results:

=============== ========================= ===========
Extra flops     R/B# to STATUS (cycles)   interleave
=============== ========================= ===========
1               3 to 4                    pass
4               6 to 7                    pass
8               10 to 11                  pass
16              18 to 19                  fail
=============== ========================= ===========

The bench sees only the REG_READ's last byte at the pins. The chip's receive path adds several
cycles before the sampling edge, and the specification allows sampling anywhere up to the reply,
so a read that follows an edge closely still samples well after it. Gate-level runs of the
patched bench and the sign-off's bench, mutant and coverage steps on revision 2 were not run.
