Release 1.1 sign-off run
========================

One ``make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8`` ran on a clean checkout of commit
356caae with build/ empty. In 100 minutes it built release 1.0's sealed, filled GDS, the
revision 2 sources (eco/ patches on a copy), their synthesis, the ECO on release 1.0's final
database and revision 2's GDS; it ran the sign-off command on ``signoff/nandseq.toml`` (35
minutes) and on ``signoff/nandseq_rev2.toml`` (36 minutes), the project's own checks on both
final databases, the BSDL check of both revisions, and revision 2's hand-off views with their
check. ``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote for both
configurations. The make target exits non-zero, since the own checks fail as listed below.

Verdicts::

   SIGNOFF OPEN nandseq (not signed off): 27 passed; open: slack, electrical; not applicable:
     frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN nandseq_rev2 (not signed off): 28 passed; open: slack, electrical; not
     applicable: rebuilt, levels, faults, record

Lines from revision 2's report::

   PASS  bench        17 of 17 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  frozen       11 of 11 items passed, 251 s
   OPEN  electrical   25 of 37 items passed, 389 s
   OPEN  slack        70 of 78 items passed, 397 s
   PASS  rtl          6 of 6 items passed, 1019 s
   PASS  power        5 of 5 items passed, 1041 s
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  lvs          24 of 24 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 2067 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 20, with no bound
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20

The open items of both configurations are the rows of ``signoff/pending``: ``tdo`` misses by
2.516 ns at slow and 0.264 ns at typical in every mode, and the inout ports' electrical row
(``tool:``, 10.42 pF, 33 pins). Release 1.0's figures equal those of its own release run
(runs/signoff_release.rst) to the last digit.

Own checks::

   release 1.0 (eco/6_final.odb)
   PASS scan shift: 8 chains, 6980 flops, each output after exactly its length (longest 970)
   PASS reset outputs: 12705 control output samples known
   PASS clock tree: insertion 1.904 ns (limit 3.50), skew 0.138 ns (limit 0.60)
   PASS spare cells: largest distance 166.3 um (limit 250), unused spare area 2.12% (at least 2.0%)
   PASS decap: decap 60.0% of the free row space (at least 50%)
   FAIL electrical: 0 slew, capacitance and fanout violations (fanout limit 8), 16 inout pad
        pins outside their tables, tightest u_pad_ch0_dq_0/pad (sg13g2_IOPadInOut16mA) 11.620 pF of 10
   revision 2 (rev2/6_final.odb)
   PASS scan shift: 8 chains, 6980 flops, each output after exactly its length (longest 970)
   PASS reset outputs: 12705 control output samples known
   PASS clock tree: insertion 1.904 ns (limit 3.50), skew 0.138 ns (limit 0.60)
   FAIL spare cells: largest distance 265.8 um (limit 250), unused spare area 2.11% (at least
        2.0%), 5 used spares in 2 groups, 0 incomplete groups
   PASS decap: decap 60.0% of the free row space (at least 50%)
   FAIL electrical: ... 16 inout pad pins outside their tables, tightest
        u_pad_ch0_dq_0/pad (sg13g2_IOPadInOut16mA) 11.620 pF of 10
   PASS bsdl: revision 1, IDCODE 0x14E53001, 85 cells agree with doc/interface.rst, doc/spec.rst
        and the RTL top in rtl
   PASS bsdl: revision 2, IDCODE 0x24E53001, 85 cells agree with doc/interface.rst, doc/spec.rst
        and the RTL top in build/rev2/src/rtl
   PASS bsdl: doc/nandseq.bsd read by the BSDL parser
   PASS bsdl: doc/nandseq_rev2.bsd read by the BSDL parser
   PASS hand-off: 26 checks
   PASS case pad_swap: seen to fail
   PASS case pin_moved: seen to fail

The three own misses were rows of ``signoff/pending`` at 356caae: ``dq_pad_load`` (both
databases) and ``spare_cells_rev2``. Release 1.2 chooses revision 2's spare groups by rule, and
its run passed the spare check on revision 2 (release 1.2 record), so the second row is gone.

Timing of revision 2 against release 1.0, same run
--------------------------------------------------

=================================  ===================  ===================
Figure                             release 1.0          revision 2
=================================  ===================  ===================
worst setup, every mode, slow      -2.5155 (tdo)        -2.5155 (tdo)
registers, setup, slow             +0.3815              +0.3815
worst hold, fast                   +0.045817            +0.045814
worst hold, slow                   +0.303884            +0.303883
clk arrival at slow (ns)           2.0742               2.0735
wire length (um)                   2,827,894            2,829,858
vias                               342,639              342,701
power at MBIST (mW)                77.435               77.438
IR drop, VDD                       0.403% (4.837 mV)    0.403% (4.837 mV)
DRC (591 rules with density)       0 markers            0 markers
LVS                                24 of 24             24 of 24
=================================  ===================  ===================

The port groups' worst slacks of ``scripts/port_slack.py`` differ by at most 1 ps between the
two, on the DQ pins, from the coupling of the rerouted nets.
