# hahndorf-nandseq

hahndorf-nandseq is a two-channel ONFI NAND flash sequencer in IHP SG13G2, for solid-state
recorders that sit beside a host FPGA. The host sends die-operation descriptors, page data and
configuration packets over an 8-bit source-synchronous link. Each channel queues descriptors,
expands them into ONFI command, address and data cycles with a microcoded sequencer, interleaves
eight LUNs behind four chip enables by status polling, and moves page data through a four-bank
SRAM buffer at one byte every four core cycles. The core clock is 115 MHz. The chip has about
34,000 cells, ten SRAMs and 96 pads, with an IEEE 1149.1 TAP and boundary scan, MBIST on every
SRAM and eight scan chains. It is implemented flat, as one sign-off level `nandseq`.

<img src="doc/images/routed.png" width="320" alt="routed nandseq: pad ring, channel 0 banks at the north-west, channel 1 banks at the south-east">

**The design is not signed off.** The last whole sign-off run ended SIGNOFF FAIL. Every open
item stands in `signoff/pending` with its figure and cause. RTL freeze has not been declared.

## Targets and results

The runs named in the last column are these:

- `full`: one whole `signoff run` on the sealed, filled GDS built from the RTL of commit 8990d81
  (the RTL has not changed since) with the flow of commit 83f8be0, timed with the constraints
  of commit feb902e. The slow corner is 1.08 V and 125 C with 5% OCV.
- `bench`: the testbench's twelve runs and the mutant and coverage runs at commit 4af56f7.
- `checks`: the project's own scripts (`make checks`) on the same layout as `full`.

runs/ holds the table of runs and a record of each one that decided something.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Core clock, register to register | 8.695 ns | setup met in func and mbist, worst +0.45 ns | met | full |
| Hold, every mode and corner | 50 ps uncertainty | -0.38 ns (slow) and -0.20 ns (fast) on 9 host receive inputs | open | full |
| Host receive input delay | 4.5 ns | setup met, hold as above | open | full |
| Host transmit output delay on `host_tx_clk` | 4.5 ns | met | met | full |
| Flash outputs over two core cycles | 3.9 ns | met | met | full |
| Flash inputs over two core cycles | 4.3 ns | met | met | full |
| JTAG input and output delay | 20 ns | `tdo` -3.41 ns (pad into 10 pF plus the tck tree) | open | full |
| Scan shift timing at 20 MHz | 20 ns port budgets | chain 0's scan output `ch0_dq[4]` -19.1 ns | open | full |
| Boundary-scan pad inputs | 8 ns bound | 41 inputs -4.37 ns | open | full |
| Core clock insertion, pad to sink | at most 3.5 ns | 1.295 ns | met | checks |
| Core clock skew, SRAM pins included | at most 0.6 ns | 0.172 ns | met | checks |
| Static IR drop at the heavier load (MBIST) | 1.6% per rail | VDD 0.24%, VSS 0.21% (an estimate: the activity is the whole MBIST run's average, not its window) | open | full |
| Sustained page data, both channels | at least 51.75 MB/s | 57.38 MB/s | met | bench |
| Spare-cell groups | 2% of cell area, every cell within 250 um | 2.12%, 166.4 um | met | checks |
| Decap after repair | at least half the free row space | 60.0% | met | checks |
| Seal ring, metal fill, DRC without waiver | no marker | front end and wells 0, back end only the kit's bond pad against its I/O cell (Pad.fR, which the check does not count); the density rules stopped at their time-out | open | full |
| LVS on the final GDS | clean | 24 of 24 items pass | met | full |
| Routing, antennas, grid, power | clean | pass | met | full |
| Testbench on RTL, mutants, coverage | every run; 26 of 30 and 14 of 20 mutants; 90% | 12 runs pass; 26 of 30 and 18 of 20; 98.4% lines, 95.8% branches | met | bench |
| Scan shift through all eight chains | every chain | pass, 6,980 flops | met | checks |
| No unknown control output after reset | none | pass | met | checks |

The electrical check fails on the inout pads' board driver, a fault of the check that
`signoff/pending` explains. The own script `make check-electrical` stands in for it, holding every
other pin to its slew, capacitance and fanout limits and each DQ pad's load to the pad's delay
tables, and it fails as well, since those tables end at the board's 10 pF. The raw `rst_n` still reaches two core registers outside a reset
synchronizer. A clean `make gds` stops in the setup ECO, where the router's repair crashes, so
the layout behind `full` is the one built before the port budgets moved to the pin edge.
Gate-level simulation failed in `full` on a testbench fault that commit b25c8bb corrects. The
`rtl` check failed because that layout was synthesized from a working tree whose channel
registers differed from the committed RTL, and because it ran before the scan entry was added.

Flat timing across a hierarchy does not apply: the chip is one level, and sign-off times it
flat.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design description, testbench and mutants; synthesis through global placement; the floorplan, layout and scan checks; equivalence of the placed netlist with the RTL and the check's bad inputs; every mode's constraints on the placed design |
| `make gds` | the whole flow to the sealed, filled GDS |
| `make handoff` | the hand-off views: GDS, netlist, SPEF, constraints, LEF and a Liberty view per corner |
| `make signoff` | the flow, the sign-off command and the project's own checks |
| `make model` | the protocol models, outside continuous integration (Debian package rumur) |

The sign-off command `signoff` is a tool that the project needs, and only SIGNOFF PASS counts
as signed off. tools/ names the synthesis, layout, simulation and equivalence tools, their
versions and the step each runs. The specification is doc/spec.rst, with the pad order and the
floorplan, the interface is doc/interface.rst, the integration notes doc/integration.rst, and the design
review doc/design_review.rst.
