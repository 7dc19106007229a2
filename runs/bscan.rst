Boundary scan on the final netlist
==================================

The testbench's bscan run used to check the TAP and the boundary register with two random
EXTEST patterns and their complement, with the register's order written into the run as bit
numbers. It now reads the order from one table, ``tb/nsq_boundary.txt``, walks a one and a zero
over the whole register under EXTEST, and measures the register's length. The chip's BSDL,
``doc/nandseq.bsd``, is written from the same table by ``scripts/bsdl.py`` (``make bsdl``). The run
passes on the RTL, on the synthesized netlist and on the final netlist of the latest layout.

What the run checks
-------------------

=============== ==========================================================================
Part            Check
=============== ==========================================================================
table           every bit from 0 up, a known kind, a pad of its own for every output and
                input cell, every control reference to a control cell, every signal pad
                but the TAP's with a cell
IDCODE          0x14E53001 in the first DR scan after ``trst_n`` and again after a TMS reset
                from SAMPLE, with 32 more bits shifted through to show the length, and
                through Pause-IR and Pause-DR
BYPASS          one bit that captures 0, for 1111 and each of the 11 unused codes, each
                with the IR capture of 0001
SAMPLE/PRELOAD  every input cell, the two-state output cells and the control cells against
                the pads while the core runs, a register read during the sample, and 40
                bits shifted through, which must leave after exactly 85
PRELOAD         the first walking pattern, loaded under SAMPLE, at the pads from the
                Update-IR of EXTEST, before any EXTEST scan
EXTEST          170 patterns: a one at each of the 85 bits, then a zero at each. After each
                Update-DR every output pad is compared with its cell, and the DQ pads again
                with the board's levels inverted, so that a driven bit keeps its level and
                a released one follows the board. The next scan captures every input pad,
                which the board drives with its cell's bit, or the DQ output cell's bit
                where the control cell drives the byte. The last scan shifts 40 bits
                through, as under SAMPLE
both levels     every cell seen at 0 and at 1 by a check that passed: an output cell at
                its pad, an input cell in its capture, a control cell by a DQ pad that was
                driven or released against the board
=============== ==========================================================================

Under EXTEST the testbench's board drives every input pad of the chip in place of the models,
clocks and resets included, and the DQ keepers take the board's levels. The flash models do not
drive DQ in that time. Two pins are exceptions to the plain walk. ``test_mode`` is held at 0
except in the step of the walking one on its own cell, as a board test holds a compliance pin.
In that step test mode hands DQ[7:4] of both channels to the scan outputs, so those 8 pads and
their input cells are not judged in it. The run ends with a TAP reset, the board released and
``rst_n`` pulsed, as the interface requires after EXTEST, then the test-mode reset checks that it
had before.

Results
-------

The gate-level runs were made by the sign-off's gatesim check, from a configuration outside the
repository that is the sign-off configuration with its files pointed at the latest layout in the
release build (synthesized netlist, ``eco/6_final.def``, GDS). Those were built before the ``tdo``
pad changed to sg13g2_IOPadTriOut30mA, so they hold the 16 mA pad, which the run does not tell
apart. A first run took bscan alone from a copy of ``design.json``, a second all twelve runs from
the committed one::

   PASS  gatesim      2 of 2 items passed, 296 s
           pass synth/test=bscan: passes from seed1, seed2, seed3, ones
           pass final/test=bscan: passes from seed1, seed2, seed3, ones

   PASS  gatesim      24 of 24 items passed, 1255 s

These lines come from the final netlist's run from the first random start, and the other starts
print the same counts::

   bscan: boundary register table of 85 cells, 67 pads
   bscan: IDCODE 14e53001, 32 bits, after trst_n and after a TMS reset
   bscan: BYPASS one bit for 12 codes
   bscan: SAMPLE/PRELOAD register of 85 bits
   bscan: EXTEST walk of 170 patterns over 85 bits, 10524 pad checks, 6282 capture checks
   errors: bench 0, flash 0 + 0, bus 0 + 0, host 0, jtag 0
   BENCH PASS

Both were made with the testbench of this record on 0ca18cd. After it was moved onto e5c04a6,
whose testbench adds the MBIST defect runs, the sign-off's bench check passed all twelve runs on
the RTL again (``rtl_simulation_s`` 21.316) and gatesim passed bscan alone on both netlists again,
in 0.85 to 1.06 s (synthesized) and 3.79 to 5.33 s (final). The twelve runs on both netlists were
not repeated on that tree.

The pad checks are 170 pad states (the preloaded one and 169 after a scan) of 46 output pads and
16 DQ pads inverted, less 16 in the test-mode step. The capture checks are 170 captures of 37
input cells, less 8 in that step. The sign-off's bench check on the RTL passed all twelve runs
(``rtl_simulation_s`` 19.565). Wall times on one pinned core:

=========== ================= ================= ===================
Netlist     bscan before (s)  bscan now (s)     simulated, now
=========== ================= ================= ===================
RTL         0.1               1.3               834 us (39 us before)
synthesized 0.16 to 0.28      0.75 to 0.83      834 us
final       0.11 to 0.28      3.12 to 3.27      834 us
=========== ================= ================= ===================

The figures before are those of the second whole sign-off run's gate-level step, the RTL's that
of this change's parent on the same core.

The other eleven runs took 34.9 s together on the RTL before the change and 38.0 s after it, on a
machine shared with other jobs. The workload alone took 7.8 and 8.0 s before and 7.7 and 7.9 s
after, so the difference lies in the load of the machine, and bscan adds 1.2 s.

Faults that the run finds
-------------------------

Each change below was made to a copy of the RTL outside the repository, and the bscan run was
built and run on it. The swaps also exchange the core's values, so that function is unchanged and
only the register's order differs. The run from before this change (9914772) was repeated on four
of them.

================================== ======== ======== ==================================================
Change                             Before   Now      First line of the run now
================================== ======== ======== ==================================================
input cells 2 and 3 exchanged      not run  fails    SAMPLE: cell 2 (host_rx_data[0]) captured 0, pad
                                                     at 1
output cells 11 and 12 exchanged   not run  fails    EXTEST walking one at 11: pad host_tx_data[0] at
                                                     0, 1 expected (cell 11)
update stage of cell 51 at 0       not run  fails    EXTEST walking one at 51: pad ch1_ce_n[0] at 0, 1
                                                     expected (cell 51)
TDO from cell 1 (84 cells)         fails    fails    SAMPLE: bits shifted in do not leave the boundary
                                                     register after 85 bits
the two DQ control cells exchanged not run  fails    EXTEST walking one at 32: pad ch0_dq[0] at 1, 0
                                                     expected (cell 34, board inverted)
cell 68 (ch1_dq[4] in) at 0        passes   fails    EXTEST walking one at 68: cell 68 (ch1_dq[4])
                                                     captured 0, pad at 1
cell 33 takes ch0_dq[1]            not run  fails    SAMPLE: cell 33 (ch0_dq[0]) captured 0, pad at 1
cell 83 (rst_n) at 1               passes   fails    EXTEST walking one at 0: cell 83 (rst_n) captured
                                                     1, pad at 0
cell 80 (test_mode) at 0           passes   fails    EXTEST walking one at 80: cell 80 (test_mode)
                                                     captured 0, pad at 1
================================== ======== ======== ==================================================

The run before this change sampled ``rst_n``, ``test_mode`` and the DQ inputs at one level only, so
a stuck capture there went unseen.

Length and order against the interface
--------------------------------------

The table holds bit, pad, cell kind and control cell for the 85 cells, and agrees with the
interface specification's cell list in every row. ``scripts/bsdl.py`` checks it against that list,
against the RTL top (the CELLS and DRIVE_MASK of ``nsq_bsr``, the input and output cell assignments
of ``nandseq``), against the pad order of the specification, whose pads it must follow, and it
checks the TAP's codes, capture value and IDCODE against the interface. It writes nothing when
any of them differs. Seen to fail on copies outside the repository::

   FAIL bsdl: doc/interface.rst: bit 2 is 'host_rx_data[0], input', the table has 'host_rx_data[1], input' at bit 2
   FAIL bsdl: /tmp/bscan/interface_swap.rst: bit 2 is 'host_rx_data[1], input', the table has 'host_rx_data[0], input' at bit 2
   FAIL bsdl: rtl/nandseq.sv: bit 2 is host_rx_data[0] in the RTL, host_rx_data[1] (input) in the table
   FAIL bsdl: table: cell 75 (ch1_dq[7]) is controlled by ch0_dq[7:0]

The first is ``make case-bsdl``, with bits 2 and 3 of the table exchanged, the second a copy of the
interface changed the same way. In the third both were changed, so only the RTL disagreed.

The BSDL
--------

``doc/nandseq.bsd`` uses STD_1149_1_2001, the package of IEEE Std 1149.1-2001 (IEEE Standard Test
Access Port and Boundary-Scan Architecture). The cell types follow ``nsq_bsr``:

============================ ======================================================================
Cells                        BSDL
============================ ======================================================================
two-state outputs            BC_1, output2: capture the core's value in SAMPLE and EXTEST, update
                             latch at the falling edge of TCK in Update-DR
DQ outputs                   BC_1, output3, controlled by cell 32 or 59, disable value 0, result Z
DQ control cells             BC_1, control, safe value 0
inputs and DQ inputs         BC_4, input: capture only, no update stage
``clk``, ``host_rx_clk``     BC_4, clock
============================ ======================================================================

The instructions are EXTEST 0000, IDCODE 0001, SAMPLE and PRELOAD 0010, MBIST 1000 with
REGISTER_ACCESS MBIST_STATUS[12], and BYPASS at 1111 and every unused code. INSTRUCTION_CAPTURE is
0001. The pin map numbers the 96 pads as the specification's pad order does, with the supply pads
as linkage. ``test_mode`` is the compliance pin at 0. TAP_SCAN_CLOCK is 18.1 MHz, the highest TCK at
which ``tdo`` meets the rising edge at the slow corner by the integration notes, and TAP_SCAN_RESET
is ``trst_n``. DESIGN_WARNING gives the missing power-on reset of the TAP, ``rst_n`` after EXTEST,
and that MBIST overwrites the microcode. The interface gives no HIGHZ, CLAMP, INTEST or USERCODE
instruction, and the chip has none.

``make check-bsdl`` compares the committed file with a fresh one and has the BSDL parser of the
Debian package urjtag (2021.03-5) read it back. The parser accepts it with one warning for each
instruction that has several codes, that it uses the first. It checks the syntax, not the cells'
meaning: a BOUNDARY_LENGTH of 86 and a wrong control cell passed it, while a missing semicolon did
not. The parser exits with 0 on an error too, so the target judges its lines.

One description per revision
----------------------------

Revision 2 has IDCODE 0x24E53001 and release 1.0 keeps 0x14E53001, so one description can no
longer match both the interface and the RTL. ``make bsdl`` now writes ``doc/nandseq.bsd`` from
``rtl/`` and ``doc/nandseq_rev2.bsd`` from the patched copy in ``build/rev2/src/rtl`` (``make
rev2-src``). Each takes its IDCODE from the interface's sentence of its version, which must agree
with the value's bits [31:28] and with its own TAP RTL. The two files differ in their three header
lines and the four version bits. ``make check-bsdl`` checks both descriptions (``check-bsdl-rev1``
and ``check-bsdl-rev2``) and now runs inside ``make signoff``. Where the parser is missing, the
target installs the Debian package urjtag with apt-get, and it fails if the parser is still
missing.

Runs on this machine, with the tree of 7c65aa9:

=============================================== ======= ============================================
Run                                             Result  Line
=============================================== ======= ============================================
``make check-bsdl BSDL_PARSER_PACKAGE=``,       fails   FAIL bsdl: no BSDL parser jtag, so no
parser not installed                                    description was checked
``make check-bsdl``, parser not installed       passes  installed urjtag 2021.03-5, then the four
                                                        PASS lines below
``make check-bsdl``, rev2 copy removed          passes  the copy is made again, then the same
``make case-bsdl`` (boundary_swap)              fails   bit 2 is 'host_rx_data[0], input', the
                                                        table has 'host_rx_data[1], input'
``make case-bsdl-idcode``, release 1.0's        fails   doc/nandseq.bsd gives IDCODE 0x14E53001,
description in the revision 2 check                     revision 2 has 0x24E53001
``make case-bsdl-rtl``, release 1.0's RTL in    fails   rtl/nsq_tap.sv: IDCODE differs from the
the revision 2 check                                    interface's 24E53001
``make case-bsdl-parser``, a parser that is     fails   no BSDL parser
not there and no install                                build/checks/cases/no_parser/jtag
=============================================== ======= ============================================

Every case printed "seen to fail" for its expected reason. The passing run printed::

   PASS bsdl: revision 1, IDCODE 0x14E53001, 85 cells agree with doc/interface.rst, doc/spec.rst and the RTL top in rtl
   PASS bsdl: doc/nandseq.bsd read by the BSDL parser
   PASS bsdl: revision 2, IDCODE 0x24E53001, 85 cells agree with doc/interface.rst, doc/spec.rst and the RTL top in build/rev2/src/rtl
   PASS bsdl: doc/nandseq_rev2.bsd read by the BSDL parser

The parser's log for revision 2 reads ``Got IDCODE: 00100100111001010011000000000001``
(0x24E53001). Three more inputs were given to the generator by hand, on copies outside the
repository. Each failed::

   FAIL bsdl: /tmp/wt-bsdl-adhoc/no_rev2.rst: 0 IDCODE sentences of version 2, one expected
   FAIL bsdl: /tmp/wt-bsdl-adhoc/wrong_rev2.rst: IDCODE 0x14E53001 is given as version 2, its bits [31:28] are 1
   FAIL bsdl: /tmp/wt-bsdl-adhoc/length.bsd differs from the BSDL written from tb/nsq_boundary.txt at line 126

Open and unchecked
------------------

* The BSDL was checked by no semantic BSDL checker. ``test_mode`` is both the compliance pin and an
  input cell, which no tool here judged.
* TAP_SCAN_CLOCK is the 18.1 MHz at which the 30 mA ``tdo`` pad meets the rising edge, from the
  release run on d1550cb (TDO record). The pad misses at 20 MHz.
* Under EXTEST the output and control cells capture the core's values, which the run does not judge.
  Under SAMPLE the cells on the three clock pads and the DQ output cells of a released byte are not
  judged.
* In the test-mode step DQ[7:4] are not judged, and ``test_mode`` is never 1 in the walking zero.
* The faults were made in the RTL only. No fault was put into a netlist.
* bscan now holds ``rst_n`` low for most of the walking one. The bench check's reset figure reads
  "low for 0.00926 to 46.4% of a run", the 46.4% being bscan, against its bar of under half.
* Coverage and the mutants step first ran on this testbench in the release run on d1550cb
  (release record): 98.4% of lines, and 26 of 30 and 18 of 20 mutants.
* The release 1.1 run on 356caae (release 1.1 record) ran bscan with the patched testbench on
  revision 2's RTL and on both its netlists, so IDCODE 0x24E53001 passed through the TAP in each.
* The target does not judge the IDCODE that the parser reports. It was read in the log once.
* The release 1.1 run on 356caae ran ``make signoff`` in full with ``check-bsdl`` in it, and both
  descriptions passed (release 1.1 record).
* The hand-off views take ``doc/nandseq_rev2.bsd`` by default, and ``doc/nandseq.bsd`` with
  ``HANDOFF_VARIANT=eco``. The release 1.1 run built and checked revision 2's views.
