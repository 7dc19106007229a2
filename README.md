# hahndorf-nandseq

hahndorf-nandseq is a two-channel ONFI NAND flash sequencer in IHP SG13G2, for solid-state
recorders that sit beside a host FPGA. The host sends die-operation descriptors, page data and
configuration packets over an 8-bit source-synchronous link. Each channel queues descriptors,
expands them into ONFI command, address and data cycles with a microcoded sequencer, interleaves
eight LUNs behind four chip enables by status polling, and moves page data through a four-bank
SRAM buffer at one byte every four core cycles. The core clock is 115 MHz. The chip has about
34,000 cells, ten SRAMs and 96 pads, with an IEEE 1149.1 TAP and boundary scan, MBIST on every
SRAM and eight scan chains. It is implemented flat, as one sign-off level `nandseq`. A speed
grade with revision 2's function runs the core clock at 125 MHz and is laid out anew
(`nandseq_125`, below), and so is a derivative with 16 KB of page buffer a channel
(`nandseq_16k`, below).

<img src="doc/images/routed_rev2.png" width="320" alt="routed nandseq revision 2: pad ring, channel 0 banks at the north-west, channel 1 banks at the south-east"> <img src="doc/images/routed_125.png" width="320" alt="routed nandseq_125, the 125 MHz grade, with the same floorplan"> <img src="doc/images/routed_16k.png" width="320" alt="routed nandseq_16k, the 16 KB derivative: 1024x32 bank blocks at the north-west and south-east, microcode SRAMs at the north-east">

**The design is not signed off.** Release 1.8's run ended SIGNOFF OPEN for release 1.0
(`nandseq`, 27 checks pass), revision 2 (`nandseq_rev2`, 28), the 125 MHz grade (`nandseq_125`,
27) and the 16 KB derivative (`nandseq_16k`, 27), where slack and electrical fail only on items
that `signoff/pending` lists with their figures and causes (`tdo` and the inout ports' `tool:`
row). It ran on clean checkouts (runs/signoff_release18.rst). The project's own checks fail only
on the listed DQ pad load. Every configuration's sealed GDS passes the kit's TopMetal2 space
beside a wide line (TM2.bR), which the sign-off command's DRC does not show; the project's own
check `make tm2-space` holds each GDS to it (runs/corrections_release18.rst).

Revision 2 is the hand-off design. It adds two read-only bits to STATUS, [18] and [19], each
channel's R/B# after its synchronizer, reads ID 0x4E530002 and IDCODE 0x24E53001, and corrects
four faults of release 1.0's logic: a program refused by an open cache sequence now drops its
data, whatever its length, and completes after its last byte, a descriptor refused at arrival
always gets its completion, a descriptor that meets an MBIST request is never dispatched on the
March test's data, and the first MBIST capture after a request reads the request, also when TCK
stood still through the run. A completion that waits behind a refused program is released
however many read segments other LUNs announce meanwhile (runs/corrections_release17.rst). The
grade and the derivative share these corrections. Their layouts
hold each channel's RE# register and DQ capture registers in boxes by their pads
(flow/io_registers.tcl, runs/corrections_release16.rst). Revision 2 is
laid out anew from synthesis with release 1.0's flow, floorplan, package, pad ring and die, and
its sign-off keeps release 1.0's ports, pad pins, pin order and outline (the frozen check). The
metal-only ECO that made revision 2 on release 1.0's database before (flow/eco_rev2.tcl and its
parts, runs/eco_rev2.rst) is no longer built; it runs at commit d570968. The microcode image
(ucode/nsq_ucode.hex) was corrected for three bus sequences (a continued CACHE READ selects its
LUN, every CACHE PROGRAM page is polled for RDY and ARDY, READ PARAMETER PAGE is polled with
70h), which cures release 1.0's silicon too once the host loads it (runs/corrections_rev2.rst).
Release 1.0 stays described and buildable: `make gds` builds it exactly.

RTL freeze is declared at commit 71f551c. The outline is fixed from then on: a 2,640 um square
die (die_area_um2 6,969,600, the locked goal) with a 1,948.8 x 1,946.7 um core, both set by the
pad ring, which needs more room than 52% utilization would. Later RTL changes name the report
or test that called for them: the `tdo` pad (sg13g2_IOPadTriOut30mA) and two assertions for
multicycle paths. Revision 2's corrections are patches on this RTL (runs/corrections_rev2.rst).

## Derivative with 16 KB buffers

`nandseq_16k` is revision 2's function at 115 MHz with each channel's four banks made of
RM_IHPSG13_1P_1024x32_c2_bm_bist, 16 KB of page buffer a channel. Four program data requests may
be open per channel and each ring holds sixteen 512-byte slots, so a host that answers a data
request within about 66 us keeps the bus at full rate, and the read ring covers 285 us of a
stalled host. It reads ID 0x4E540001, IDCODE 0x14E54001 and BUFFER (0x04) 0x00104910, and its
MBIST runs 10,240 cycles over the banks. It keeps release 1.0's package, pads, pad order, die and
pad ring. Its RTL and testbench are revision 2's with buffer16k/b16k_rtl.patch and b16k_tb.patch
(`make d16k-src`), its layout is new from synthesis at 8.695 ns with flow/config_16k.mk, and its
BSDL description is doc/nandseq_16k.bsd. The specification's section on the derivative gives the
differences from revision 2 and the floorplan, and the interface specification what a host sees.

The layout places each channel's banks in a 2 x 2 block 30 um from its pad edge and 80 um from
the side edge (runs/floorplan_16k.rst). Four fixes of the derivative's own flow were needed to
close it (runs/nandseq_16k.rst): a second scan flop in each spare group, decap held in place
while the ECO legalizes, the router's extraction scaled by 1.10 so that the ECO reads what the
sign-off reads (runs/flow_timer.rst), and a fill with more GatPoly and with Metal5 over the banks.
Like revision 2 and the grade, it repairs after global routing with 1.0 ns of setup margin and
without `tdo` (runs/corrections_release17.rst).

The table gives the derivative's figures from release 1.8's run on a clean checkout
(runs/signoff_release18.rst): its sign-off command (`release`) and its own checks in that run
(`checks`). The slow corner is 1.08 V and 125 C with 5% OCV and 0.261 ns of setup uncertainty.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Core clock, register to register | 8.695 ns | met in every mode and corner, worst +0.488 ns (slow, a read of `u_ch1.u_buf.u_bank2` into its capture register) | met | release |
| Hold, every mode and corner | 50 ps uncertainty | met, worst +0.026 ns (fast) | met | release |
| Host link | 4.5 ns | receive setup +1.899, hold +0.128 ns; transmit setup +1.625, hold +0.485 ns | met | release |
| JTAG output delay (`tdo`) | 20 ns | -2.520 ns (slow), -0.265 ns (typical), as release 1.0 | open | release |
| 1024x32 reads into their capture registers | 0.41 ns for wire and skew | +0.484 to +0.587 ns setup at slow on the eight banks, +2.54 ns on the microcode SRAMs; inputs +2.676 ns or more, input hold +0.049 ns or more on the banks and +0.022 ns on the microcode SRAMs (fast) | met | checks (`make d16k-banks`) |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 1.961 ns, 0.257 ns | met | checks |
| Static IR drop at the heavier load (MBIST) | 1.6% per rail | 0.51% on the worse rail; workload 0.29% | met | release |
| Power at typical | - | MBIST 90.87 mW; workload 88.10 mW | - | release |
| Sustained page data, both channels | at least 51.75 MB/s | 57.38 MB/s | met | release |
| Late host, 60 us and 100 us answers | full rate, and a pause with no loss | 28.75 MB/s with no pause; 19.82 MB/s with 135.5 us paused | met | release |
| Cells | the size check's ceiling 93,000 (62,000 planned) | 38,296 synthesized | met | release |
| Outline | die_area_um2 at most 6,969,600 | 6,969,600, pad order equal to release 1.0's | met | release, checks |
| Spare cells, decap | 2%, 250 um; half the free rows | 2.25%, 166.3 um; 60.0% | met | checks |
| DRC with the kit's extra rules, LVS | no marker; clean | 0 markers; 24 of 24 items | met | release |
| TopMetal2 space beside a line wider than 5 um (TM2.bR) | 5 um over more than 50 um | 0 markers (`make d16k-tm2-space`) | met | checks |
| Testbench, gate simulation, mutants, coverage | every run | 17 of 17 and `mbist_race`; 24 of 24; 27 of 30 and 20 of 20; 3 of 3 items | met | release, checks |
| DQ capture, modes 3 and 0 | at least 0 | mode 3 hold +0.169, setup +2.849 ns; mode 0 at the reset word +0.239 ns setup, +2.559 ns hold | met | checks |
| Electrical limits; DQ pad load | Liberty's; 10 pF | 33 inout-port pins at 10.42 pF; 11.62 pF extracted | open, `tool:`; open | release, checks |
| Scan, reset outputs, equivalence, crossings, floorplan | clean | 7,627 flops in eight chains; pass; 6 of 6; 13 of 13; 72 of 72 and its failing case | met | release, checks |
| Status-poll loop | at most 6 cycles | at most 6 in every run at 8.695 ns | met | checks (`make d16k-poll`) |

Release 1.8's run recorded the derivative's figures in runs/signoff.csv.

## Release 1.8

Release 1.8 is the commit that carries this section. It corrects one fault of the layout that
all four configurations share and one of release 1.0's clock tree that the new layout showed,
and lays the four out anew (runs/corrections_release18.rst). Their
sign-off ran in clean checkouts with build/ empty and 8 threads for every layout
(runs/signoff_release18.rst): revision 2 and the derivative at commit 1a3fd0b (`make
signoff-releases` and `make signoff-d16k`), the grade at aad8d3d (`make signoff-g125`) and
release 1.0 at b5c3b56 (`make gds`, its sign-off command and its own checks), each with
`--record`. The commits between them change only release 1.0's and the grade's post-tree step and
the grade's configuration text; the final DEFs of revision 2, the derivative and the grade,
rebuilt from a clean checkout of b5c3b56, equal the run's in every line. The commits after
b5c3b56 change documents, run records and one comment of release 1.0's post-tree step, and
release 1.0's final DEF rebuilt after them equals the run's in every line.

| Fault | Where it was | Correction | Check |
|---|---|---|---|
| the core ring's two 8 um lines stood 2 um apart along the whole south and north core sides, against the kit's 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (`nandseq:drc:rule/TM2.bR`, 2 markers on the GDS of release 1.0, revision 2 and the grade, at (1320.00, 336.76) and (1320.00, 2305.46); the derivative drew the same ring) | flow/pdn.tcl, shared by every configuration | the ring's lines stand 5 um apart; the outer one ends 2.6 um short of the IO cells, whose TopMetal2 stops 47.5 um off their core edge | `make tm2-space` on every sealed GDS, and its case from release 1.7's ring (`make tm2-space-case`, in CI) |
| with the new ring, release 1.0's sign-off failed the clock check: 179.31 ps of slew at typical on twelve boundary cells in the north pad band, against 150 ps | release 1.0's post-tree step: inv_2 leaves of the inverted tck tree under the channel 0 block, about 170 um from the cells they drive | release 1.0 takes revision 2's sizing of the leaf buffers to buf_4, and its leaf inverters below inv_4 take inv_4 (flow/cts_post_leaves.tcl); the worst clock slew is now 104.4 ps; the grade takes revision 2's sizing as well | the sign-off's clock check, 38 of 38 |

The kit's own deck did not stand in for the rule: its topmetal2 table, run by the kit's script on
the TopMetal2 of release 1.7's floorplan, executed TM2.bR and reported no marker on these lines.

| Configuration | Verdict | Register setup, hold | `tdo` (slow) | Cells | Power (MBIST) | IR (MBIST) | Page data |
|---|---|---|---|---|---|---|---|
| release 1.0 `nandseq` | OPEN, 27 passed | +0.505, +0.041 ns | -2.513 ns | 33,925 | 77.75 mW | 0.43% | 57.38 MB/s |
| revision 2 `nandseq_rev2` | OPEN, 28 passed | +0.798, +0.033 ns | -2.499 ns | 34,793 | 77.87 mW | 0.44% | 57.38 MB/s |
| 125 MHz grade `nandseq_125` | OPEN, 27 passed | +0.496, +0.038 ns | -2.504 ns | 34,739 | 83.28 mW | 0.45% | 62.34 MB/s |
| 16 KB derivative `nandseq_16k` | OPEN, 27 passed | +0.488, +0.026 ns | -2.520 ns | 38,296 | 90.87 mW | 0.51% | 57.38 MB/s |

The DQ capture check passes on every new database: release 1.0 in mode 0 at TIMING0's reset word
by 0.086 ns (mode 3 hold +0.223 ns), revision 2 by 0.493 ns (+0.180 ns), the derivative by
0.239 ns (+0.169 ns), and the grade in mode 3 at 8.0 ns by 0.523 ns (hold at 8.695 ns +0.095 ns,
the smallest DQ margin of the four). With the constraints' board driver in place of a 16 mA pad
the derivative's mode 3 setup now misses by 0.021 ns, where release 1.7's layout kept +0.020 ns;
the specification's DQ capture tables give these figures. Beyond the listed DQ pad load and the
`tool:` row, every own check and case passed. The kit's extra DRC rules passed on every new GDS
but release 1.0's, where they were not run: in the run on the derivative, and with `--only drc`
on revision 2's and the grade's GDS of the run. Continuous integration (.ci/run with an empty
environment on a clean clone of b5c3b56) passed 23 of 23 steps in 2,052 s on three CPUs.

## Release 1.7

Release 1.7 is commit 6489445. It corrects one fault of the logic that
revision 2, the grade and the derivative share (runs/corrections_release17.rst), and lays the
three out anew. Their sign-off ran in one clean checkout of commit d156ff5 with build/ empty
(runs/signoff_release17.rst): `make rev2-gds`, revision 2's sign-off command with `--record` and
the steps of `signoff-releases` that concern revision 2, then `make signoff-g125`, and beside
them `make signoff-d16k`, each with `SIGNOFF_ARGS=--record` and 8 threads. Release 1.0 was not
signed off again, since no input of it changed. The commits after d156ff5 change documents and
run records only.

| Fault | Where it was | Correction | Test |
|---|---|---|---|
| after a program refused by an open cache sequence and held behind an erase of another chip enable, a read of a third LUN of 17 segments or more (33 on the derivative) left the channel without any completion until `rst_n` | RTL | each completion FIFO entry keeps a bit once the announced read segments have reached its mark, so the wrapped difference no longer holds it (`nsq_desc_queue`) | errors (`refused_behind_erase`) |

On the new RTL the derivative's first layout missed register setup by 0.361 ns after its ECO,
because the repair after global routing aimed at zero on an estimate 0.9 to 1.4 ns more optimistic than
the routed timer and went by `tdo`, which it cannot reach. Revision 2, the grade and the
derivative now repair there with 1.0 ns of setup margin and without `tdo` (flow/timer_16k.mk,
flow/grt_pre.tcl), and the routed timer read +0.470 to +0.797 ns before their ECO, which had
nothing left to do.

| Configuration | Verdict | Register setup, hold | `tdo` (slow) | Cells | Power (MBIST) | IR (MBIST) | Page data |
|---|---|---|---|---|---|---|---|
| release 1.0 `nandseq` (release 1.6's run) | OPEN, 27 passed | +0.382, +0.046 ns | -2.515 ns | 33,925 | 77.44 mW | 0.40% | 57.38 MB/s |
| revision 2 `nandseq_rev2` | OPEN, 28 passed | +0.827, +0.044 ns | -2.493 ns | 34,793 | 78.40 mW | 0.41% | 57.38 MB/s |
| 125 MHz grade `nandseq_125` | OPEN, 27 passed | +0.508, +0.045 ns | -2.527 ns | 34,739 | 83.05 mW | 0.45% | 62.34 MB/s |
| 16 KB derivative `nandseq_16k` | OPEN, 27 passed | +0.462, +0.035 ns | -2.537 ns | 38,296 | 91.00 mW | 0.53% | 57.38 MB/s |

The DQ capture check passes on every new database: revision 2 in mode 0 at TIMING0's reset word
by 0.538 ns (mode 3 hold +0.151 ns), the derivative by 0.280 ns (+0.189 ns), and the grade in
mode 3 at 8.0 ns by 0.373 ns (hold at 8.695 ns +0.108 ns, the smallest DQ margin of the three).
Beyond the listed DQ pad load and the `tool:` row, every own check and case passed. The kit's
extra DRC rules passed on every new GDS: in the run on the derivative, and with `--only drc` on
revision 2's and the grade's GDS of the run. Continuous integration (.ci/run with an empty
environment on a clean clone of d156ff5) passed 22 of 22 steps in 1,367 s on three CPUs.

## Release 1.6

Release 1.6 is commit a86b8d4. It corrects two faults of the logic that
revision 2, the grade and the derivative share, and one fault of their new layouts
(runs/corrections_release16.rst). Its sign-off ran in one clean checkout with build/ empty
(runs/signoff_release16.rst): `make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8
D16K_CPUS=8-14` on commit f7a88fc signed off release 1.0 and the derivative, whose RTL, constraints and
flow no later commit changed, and stopped after revision 2's sign-off read -0.262 ns of register setup.
Revision 2 and the grade then took the derivative's routed timer and ECO (commits 054e307,
11bfa19, 623e225), and were laid out, signed off and checked again in the same checkout on commit
623e225: `make rev2-gds` and the steps of `signoff-releases` after release 1.0's sign-off
command, and `make signoff-g125`. The commits after 623e225 change documents and run records only.

| Fault | Where it was | Correction | Test |
|---|---|---|---|
| a program refused by an open cache sequence and longer than the program ring never completed; a short one could complete before its last data request | RTL | a program is refused once its data job has started, its segments are discarded as they arrive, and it completes after its last byte | errors (`refused_past_ring`, `refused_request_held`, `refused_late_data`) |
| after an MBIST request with TCK stopped until the run had ended, the first captures read running | RTL | the acknowledge returns from a register once the status shows the request, and the capture is forced only until the TAP sees it | mbist (`mbist_tck_stopped`) |
| the new layouts missed the DQ capture (grade mode 3 at 8.0 ns -0.678 ns, revision 2 and the derivative mode 0 at the reset word -0.210 and -0.089 ns) | layout | the RE# and DQ capture registers and the cells to their pads are held in boxes by the pads, and the flow times both inner parts of the round trip | `make dq-capture` |

| Configuration | Verdict | Register setup, hold | `tdo` (slow) | Cells | Power (MBIST) | IR (MBIST) | Page data |
|---|---|---|---|---|---|---|---|
| release 1.0 `nandseq` | OPEN, 27 passed | +0.382, +0.046 ns | -2.515 ns | 33,925 | 77.44 mW | 0.40% | 57.38 MB/s |
| revision 2 `nandseq_rev2` | OPEN, 28 passed | +0.036, +0.027 ns | -2.508 ns | 34,372 | 78.23 mW | 0.45% | 57.38 MB/s |
| 125 MHz grade `nandseq_125` | OPEN, 27 passed | +0.113, +0.046 ns | -2.501 ns | 34,411 | 83.08 mW | 0.44% | 62.34 MB/s |
| 16 KB derivative `nandseq_16k` | OPEN, 27 passed | +0.058, +0.032 ns | -2.504 ns | 37,913 | 91.87 mW | 0.51% | 57.38 MB/s |

The DQ capture check now passes on every database: revision 2 in mode 0 at TIMING0's reset word
by 0.167 ns (mode 3 hold +0.215 ns), the derivative by 0.262 ns (+0.169 ns), and the grade in mode
3 at 8.0 ns by 0.352 ns (hold at 8.695 ns +0.155 ns), so the pending rows
`g125_dq_capture_mode3` and `dq_capture_reset_word` are gone and hosts need not write TIMING0
before their first descriptor when the flash drives DQ as hard as a 16 mA pad. Beyond the listed
DQ pad load and the `tool:` row, every own check and case passed. Revision 2's register setup
margin is the smallest of the four (+0.036 ns at `lun_head` to `switch_addr`, slow corner).
The kit's extra DRC rules passed on every new GDS: in the run on the derivative, and with `--only
drc` on revision 2's and the grade's GDS of the run. Continuous integration (.ci/run with an empty
environment on a clean clone of cc52408) passed 22 of 22 steps in 1,569 s on three CPUs.

## Release 1.5

Release 1.5 is commit eb8f086. It corrects seven faults of revision 2,
which the grade and the derivative share (runs/corrections_rev2.rst), and lays out revision 2,
the grade and the derivative anew. Its design, patches, constraints, flow and testbench are those
of commit d7ffd68, on which one `make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8
D16K_CPUS=8-14` ran in a clean checkout with build/ empty, in 8,532 s
(runs/signoff_release15.rst). The commits after d7ffd68 change the derivative's MBIST counter
case (bd62fdd), whose bad copy no longer applied, the pending rows, documents and run records.

| Fault | Where it was | Correction | Test |
|---|---|---|---|
| a program refused by an open cache sequence kept its data job (hang, or another program written with its data) | RTL | the refusal waits for the last data request; the job is marked and its data discarded | errors (inputs A and B, eight refusals on channel 0), mbist (input C) |
| a completion due at arrival was lost with four waiting | RTL | the decoder holds the descriptor, and receive flow control stops the host | errors, mbist |
| a descriptor arriving as an MBIST request was taken ran on March data | RTL | the request is taken two cycles after the microcode invalidation | mbist_race (`make rev2-race`) |
| the first MBIST capture after a request read the previous run | RTL | the capture reads running until the acknowledge returns | mbist |
| a continued CACHE READ sent 31h/3Fh to the last selected LUN | microcode | it polls its LUN first | suspend |
| a failing CACHE PROGRAM page was never reported | microcode | each page is polled for RDY and ARDY | suspend |
| READ PARAMETER PAGE was polled with 78h | microcode | it is polled with 70h | powerup |

| Configuration | Verdict | Register setup, hold | `tdo` (slow) | Cells | Power (MBIST) | IR (MBIST) | Page data |
|---|---|---|---|---|---|---|---|
| release 1.0 `nandseq` | OPEN, 27 passed | +0.382, +0.046 ns | -2.515 ns | 33,925 | 77.44 mW | 0.403% | 57.38 MB/s |
| revision 2 `nandseq_rev2` | OPEN, 28 passed | +0.911, +0.081 ns | -2.494 ns | 34,479 | 78.40 mW | 0.421% | 57.38 MB/s |
| 125 MHz grade `nandseq_125` | OPEN, 27 passed | +0.053, +0.069 ns | -2.486 ns | 34,478 | 82.88 mW | 0.451% | 62.34 MB/s |
| 16 KB derivative `nandseq_16k` | OPEN, 27 passed | +0.078, +0.046 ns | -2.516 ns | 38,104 | 90.79 mW | 0.506% | 57.38 MB/s |

Every layout but release 1.0's is new, and each of the four GDS from the clean run equals the
working tree's apart from dates. The kit's extra DRC rules passed on every new GDS: in the run on
the derivative, and with `--only drc` on revision 2's and the grade's. Continuous integration
(.ci/run with an empty environment on a clean clone of f398c2e) passed 22 of 22 steps in 1,056 s. Beyond the listed DQ pad load, the
own checks fail on three DQ capture figures, each listed in `signoff/pending`: mode 0 at TIMING0's
reset word on revision 2 (-0.210 ns) and the derivative (-0.089 ns), which hosts replace before
their first descriptor, and mode 3 at 8.0 ns on the grade (-0.678 ns), where channel 0's RE#
register lies 720 um from its pad. The derivative's MBIST counter case failed in the run because
its bad copy no longer applied; bd62fdd regenerated it and it passed in the working tree.

## Release 1.4

Release 1.4 is the commit that carries this section. It adds the 16 KB derivative. Its design,
patches, constraints, flow and testbench are those of commit 00ebca1, on which one `make signoff
SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8 D16K_CPUS=8-14` ran in a clean checkout with build/
empty, in 6,977 s (runs/signoff_release14.rst). It built and signed off release 1.0 and revision
2 on CPUs 0 to 7, then the 125 MHz grade from its sources on the same CPUs, and beside them on
CPUs 8 to 14 the derivative from its sources. Each configuration gave the figures recorded
before: runs/signoff.csv came out of the run unchanged, and each of the four GDS equals the
working tree's apart from dates. The commits after 00ebca1 change only documents and run
records.

| Configuration | Verdict | Register setup, hold | `tdo` (slow) | Cells | Power (MBIST) | IR (MBIST) | Page data |
|---|---|---|---|---|---|---|---|
| release 1.0 `nandseq` | OPEN, 27 passed | +0.382, +0.046 ns | -2.515 ns | 33,925 | 77.44 mW | 0.403% | 57.38 MB/s |
| revision 2 `nandseq_rev2` | OPEN, 28 passed | +0.382, +0.046 ns | -2.515 ns | 33,967 | 77.44 mW | 0.403% | 57.38 MB/s |
| 125 MHz grade `nandseq_125` | OPEN, 27 passed | +0.078, +0.032 ns | -2.518 ns | 33,938 | 82.44 mW | 0.423% | 62.34 MB/s |
| 16 KB derivative `nandseq_16k` | OPEN, 27 passed | +0.079, +0.046 ns | -2.487 ns | 37,514 | 90.87 mW | 0.535% | 57.38 MB/s |

Closed in this release: the derivative's layout at 8.695 ns in every mode and corner but `tdo`,
its bank reads, clock tree, IR drop, spares, decap, scan, DRC with the kit's extra rules, LVS,
equivalence, four-state and MBIST defect runs, BSDL on its RTL and final netlist, hand-off views
and DQ capture in both modes; the testbench's TDO edge check, which read an unknown TDO level as
0 and failed the boundary-scan run on the derivative's final netlist (the pending row
`d16k_bsdl_netlist` is dropped). Open, as listed: `tdo` at a 20 MHz TCK and the electrical
`tool:` row on all four configurations, which read the same in this run with signoff 1.6d, and
the own `dq_pad_load` on all four databases. The derivative keeps revision 2's reset words, so
its hosts, like those of release 1.0 and revision 2, write the mode 0 word TIMING0 = 0x00076766
before the first read.

A first attempt ran the grade and the derivative both beside the releases; three sign-off runs
at once took all 47 GB of memory and the kernel ended the derivative's. `make signoff` therefore
runs at most one configuration beside the releases on this machine.

## Release 1.3.1

Release 1.3.1 is the commit that carries this section. It changes no layout, so the figures of
release 1.3's run stand for every configuration, and two checks join them.

The kit's extra DRC rules ran on the grade's GDS, the one that release 1.3 signed off, with
`signoff/nandseq_125_extra.toml` (the grade's configuration with `extra_rules = true`), `--only
drc` and a folder of its own. It passed with 0 markers in each of the six parts of the maximal
rule set, in 3,354 s (runs/grade125.rst, section Extra DRC rules). `make signoff` does not run the
extra rules on the grade, because they add about an hour on four CPUs and the grade's GDS from a
clean checkout has equalled the one checked. They run on every new mask set in that mask set's
own configuration.

`make dq-capture` now judges mode 0 beside mode 3, with the TIMING0 reset value of each
database's RTL, and `make signoff` runs it on all three databases (runs/dq_capture.rst, rows from
the runs on commit 9266d26 with the change). The reset values of release 1.0 and revision 2
capture at cycle 6 and keep +0.041 ns of setup at 8.695 ns only with the flash driving DQ as the
kit's 16 mA pad, and miss by 2.828 ns with the constraints' board driver. The interface
specification therefore has the host write TIMING0 = 0x00076766 (RE# low 7 cycles, capture at
cycle 7) before its first read on those parts, which keeps +8.736 ns, or +5.867 ns with the board
driver. The grade's reset value captures at cycle 7 and keeps +4.067 ns at 8.0 ns and +8.932 ns at
8.695 ns, so its words do not change. Hold is +2.584 ns or more in mode 0 on every database. A
capture one edge early fails mode 0 (`make dq-capture-case`). The specification now states the
measured round trip with setup, 12.13 ns on release 1.0 and revision 2 and 11.93 ns on the grade,
beside the rule's 9.1 ns, and the words that a host at another period must use. The rule's words
and the testbench stay as they are.

The electrical `tool:` row was tried again on revision 2 with `--only electrical` and gave the
same 33 pins at 10.42 pF. No clean-checkout `make signoff` ran for this release.

## Release 1.3

Release 1.3 is the commit that carries this section. It adds the 125 MHz speed grade. Its
design, patches, constraints, flow and testbench are those of commit 66fd8c6, on which one
`make signoff SIGNOFF_ARGS=--record CPUS=0-7 THREADS=8 G125_CPUS=8-14` ran in a clean checkout
with build/ empty, in 91 minutes (runs/signoff_release13.rst). It built and signed off release
1.0 and revision 2 on CPUs 0 to 7 and, beside them on CPUs 8 to 14, built the grade from its
sources and signed it off. Release 1.0 and revision 2 gave their released figures, their rows
of runs/signoff.csv are unchanged, and their GDS equal those built before the release's changes
to the shared constraints and make file, apart from dates. The grade's rows are new. The commits
after 66fd8c6 change only documents, run records and the figures file.

Closed in this release: the grade's layout at 8.0 ns in every mode and corner but `tdo`, its IR
drop, spares, decap, clock tree, scan, DRC, LVS, equivalence, four-state and defect runs and
hand-off; the four-state runs' unknown program length (fixed in the grade); the DQ capture,
now measured on each database's views and met by all three at their own clock (the row
`dq_capture_hold` is dropped). Open, as listed: `tdo` at a 20 MHz TCK, the electrical `tool:`
row, and the own `dq_pad_load` on all three databases. The grade's DQ capture setup margin at
8.0 ns is 0.067 ns with the flash driving DQ as a 16 mA pad, and misses with the constraints'
board driver (runs/dq_capture.rst).

## Speed grade at 125 MHz

`nandseq_125` is revision 2's function with the core clock at 125 MHz (8.0 ns), so each channel
moves 31.25 MB/s at its peak and the chip 62.5 MB/s. It keeps release 1.0's package, pads, pad
order, die and pad ring and drops into the same board, and the host link, TCK and scan shift are
unchanged. Its RTL is revision 2's with grade125/g125_rtl.patch: the timing rule's mode 0 reset
words at 8.0 ns in `nsq_config` and `nsq_timing_gen`, and every program length entry of
`nsq_buffer` reset to 0, which clears the unknown that failed six four-state runs of release 1.0
and revision 2. It keeps revision 2's ID, IDCODE and BSDL, and a host tells it apart by TIMING0's
reset value (0x00076767). It is laid out anew from synthesis at 8.0 ns with release 1.0's flow
and macro placement, and every SRAM's 32 capture registers held in a strip at its pins
(flow/regions_125.tcl), which took the 512x32 reads from +0.33 to +0.56 ns after the tree
(runs/grade125.rst), and each channel's RE# and DQ capture registers in boxes by their pads. No RTL change was needed for timing, so the status-poll loop keeps its
cycle counts. The specification's section on the grade gives the differences and the budgets at
8.0 ns.

The grade's deliverables are its sealed, filled GDS, its netlists and hand-off views (`make
g125-handoff`, in build/nandseq_125/handoff_eco, whose pad order the hand-off check holds to
release 1.0's table) and revision 2's BSDL description. The sign-off's gate simulation runs its
MBIST and boundary-scan runs on the final netlist at 8.0 ns, and `make g125-defects` the MBIST
defect runs on both netlists.

The table gives the grade's figures from release 1.8's run (`release`) and the project's own
checks in it (`checks`). The slow corner is 1.08 V and 125 C with 5% OCV and 0.24 ns of setup
uncertainty.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Core clock, register to register | 8.0 ns | met in every mode and corner, worst +0.496 ns (slow, `u_ch0.u_seq.cur_lun` to `u_ch0.u_sched.data_wait`) | met | release |
| Hold, every mode and corner | 50 ps uncertainty | met, worst +0.038 ns (fast) | met | release |
| Flash outputs and DQ over two core cycles (16 ns) | 3.9 and 4.3 ns | setup +1.575 ns slow, hold +2.432 ns fast (func) | met | release |
| Host link | 4.5 ns | receive setup +2.299, hold +0.123 ns; transmit setup +1.334, hold +0.426 ns | met | release |
| JTAG output delay (`tdo`) | 20 ns | -2.504 ns (slow), -0.255 ns (typical), as release 1.0: the pad alone takes 4.52 ns | open | release |
| SRAM reads into their capture registers | 0.66 ns for wire and skew on a 512x32 bank | +0.503 to +0.672 ns setup at slow on the eight banks, +1.95 ns on the microcode SRAMs; inputs +1.202 ns or more, input hold +0.038 ns or more (fast) | met | checks (`make g125-banks`) |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 2.039 ns, 0.235 ns | met | checks |
| Static IR drop at the heavier load (MBIST) | 1.6% per rail | 0.45% on the worse rail; workload 0.28% | met | release |
| Power at typical | - | MBIST 83.28 mW; workload 90.23 mW | - | release |
| Sustained page data, both channels | at least 56.25 MB/s | 62.34 MB/s | met | release |
| Cells | the size check's ceiling 93,000 | 34,739 synthesized | met | release |
| Outline | die_area_um2 at most 6,969,600 | 6,969,600, pad order equal to release 1.0's | met | release, checks |
| Spare cells, decap | 2%, 250 um; half the free rows | 2.07%, 166.6 um; 60.0% | met | checks |
| DRC, LVS | no marker; clean | 0 markers; 24 of 24 items | met | release |
| The kit's extra DRC rules | no marker | 0 markers on the release run's GDS, with `--only drc` in the same checkout, 3,907 s (runs/signoff_release18.rst) | met | own --only drc run |
| TopMetal2 space beside a line wider than 5 um (TM2.bR) | 5 um over more than 50 um | 0 markers (`make g125-tm2-space`); release 1.7's ring had 2 | met | checks |
| Testbench, gate simulation, mutants, coverage | every run at 8.0 ns | 17 of 17 and `mbist_race`; 24 of 24; 26 of 30 and 19 of 20; 3 of 3 items | met | release, checks |
| Four-state runs, MBIST defect runs | every run | 12 of 12 with no assertion failure; 24 of 24 on both netlists | met | checks |
| Status-poll loop | at most 6 cycles | at most 6 in eleven runs; a copy with one more fetch cycle fails | met | checks |
| DQ capture | at least 0 | 8.0 ns: mode 3 setup +0.523 ns (slow), hold +1.485 ns; mode 0 setup +4.523 ns; 8.695 ns: mode 3 hold +0.095, setup +3.303 ns, mode 0 setup +9.388 ns | met | checks |
| Electrical limits; DQ pad load | Liberty's; 10 pF | 33 inout-port pins, as release 1.0; 11.62 pF extracted | open, `tool:`; open | release, checks |
| Scan, reset outputs, equivalence, crossings, hand-off views, floorplan | clean | 7,038 flops in eight chains; pass; pass; 13 of 13; 26 checks; 63 of 63 and its failing case | met | release, checks |

## Release 1.2

Release 1.2 is commit 3339acf. Its design, patches, constraints, flow and
testbench are those of commit 76b989e, on which one `make signoff SIGNOFF_ARGS=--record
CPUS=0-7 THREADS=8` ran in a clean checkout with build/ empty, in 76 minutes
(runs/signoff_release12.rst). It built release 1.0 and the revision 2 ECO on it and ran the
sign-off command on both configurations. It then ran the project's own checks on both final
databases, revision 2's MBIST defect runs on its synthesized and final netlists, the R/B# step
cases, the spare hole case, revision 2's spare case, the BSDL check of both revisions, revision
2's hand-off views with their check, and the timing of the rewired registers at each corner. The
commits up to 3339acf change only documents, run records, the picture and the reason text of two
pending rows, and those after it the testbench and its checks, as below. runs/signoff.csv holds the figures of both configurations. The deliverables are revision 2's GDS, netlists, BSDL
description doc/nandseq_rev2.bsd and hand-off views. The release is not signed off, since its
verdicts are SIGNOFF OPEN and the own electrical check fails on both databases (`dq_pad_load`).

After the release run, commit 16fa284 changed the testbench so that it takes every flash timing
word from the clock period of its run, by a rule that the specification now states, and can
judge a part at another core clock (runs/bench_period.rst). The sign-off's function steps
(design, bench, gatesim, coverage, mutants) ran on both configurations with that testbench and
gave the release figures unchanged: flash_mbps 57.38, 115,008 cycles, the same MBIST window,
26 of 30 and 19 of 20 mutants, 98.41% of lines and 96.91% of branches. At 8.0 ns revision 2
fails on its reset values, and a test copy with the rule's reset values for 8.0 ns passes all
twelve runs (`make check-period`). Measuring the DQ input paths for the capture arithmetic showed
that the DQ inputs have no delay cells, so the mode 3 capture's hold side is 0.225 ns short of
the specification's budget at 8.695 ns. That own miss stood in `signoff/pending` as
`dq_capture_hold` until release 1.3 measured every term of the capture. The RTL, patches,
constraints and flow are those of the release.

Against release 1.1, revision 2 now takes its spare groups by rule (the spare check passes at
234.8 um, where it failed at 265.8 um), the MBIST defect runs and the R/B# step cases run on it
inside `make signoff`, and the interface states the receive latency that the R/B# check uses.

## Release 1.1

Release 1.1 is commit 288a6e8. Its design, patches, constraints, flow and testbench are those
of commit 356caae, on which one `make signoff SIGNOFF_ARGS=--record` ran in a clean checkout
with build/ empty (runs/signoff_release11.rst). Its revision 2 took spare_27 and spare_28 and
failed the spare check at 265.8 um. It is rebuilt from its own commit: check out 356caae and run
`make signoff` there. This checkout builds release 1.2's revision 2.

## Release 1.0

Release 1.0 is the chip as taped out: commit d1550cb, on which one `make signoff
SIGNOFF_ARGS=--record` ran in a clean checkout with build/ empty (runs/signoff_release.rst). Its
RTL, constraints and flow are unchanged since, and the later release runs rebuilt it and read
the same figures. Its testbench changed after release 1.2 to take its timing words from the clock
period, with the same results at 8.695 ns (runs/bench_period.rst), and runs the corrected
microcode with the flash model's program cache status and Read Parameter Page rules. Its BSDL
description is doc/nandseq.bsd, and `make handoff` writes its hand-off views. Its silicon keeps
the four logic faults that revision 2 corrects; the specification's Revisions section gives what
its host and tester do about each.

## Targets and results

The table gives revision 2 on its new layout. Every figure comes from release 1.8's run
(`release`) or from the project's own checks in it (`checks`), unless the last column names
another record. The 125 MHz grade's and the derivative's tables are in their sections above;
release 1.0's main figures from release 1.8's run are in the section Release 1.8. The slow
corner is 1.08 V and 125 C with 5% OCV.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Core clock, register to register | 8.695 ns | met in every mode and corner, worst +0.798 ns (slow, a read of `u_ch0.u_buf.u_bank1` into its capture register) | met | release |
| Hold, every mode and corner | 50 ps uncertainty | met, worst +0.033 ns (fast) | met | release |
| Host receive input delay | 4.5 ns | setup +2.355 ns slow, hold +0.196 ns fast (func) | met | release |
| Host transmit output delay on `host_tx_clk` | 4.5 ns | setup +1.399 ns slow, hold +0.435 ns fast (func) | met | release |
| Flash outputs and DQ over two core cycles | 3.9 and 4.3 ns | setup +2.889 ns slow, hold +2.349 ns fast (func) | met | release |
| JTAG inputs | 20 ns | met in every mode | met | release |
| JTAG output delay (`tdo`) | 20 ns | -2.499 ns (slow), -0.247 ns (typical); the pad alone takes 4.52 ns of 3.5; meets up to 18.1 MHz (runs/tdo.rst) | open | release |
| Scan shift timing at 20 MHz | 20 ns port budgets | met but for `tdo`; DQ hold +1.522 ns fast | met | release |
| Boundary-scan pads under EXTEST | 20 ns, 1.5 TCK periods | setup +2.424 ns slow | met | release |
| Crossings and resets | listed schemes | 13 of 13 items pass | met | release |
| Core clock insertion, pad to sink | at most 3.5 ns | 2.052 ns | met | checks |
| Core clock skew, SRAM pins included | at most 0.6 ns | 0.213 ns | met | checks |
| Clock slew, every clock | 150 ps at typical | met (the tck tree's leaf buffers sized to buf_4, runs/corrections_rev2.rst) | met | release |
| Static IR drop at the heavier load (MBIST, its own window) | 1.6% per rail | 0.44% on the worse rail | met | release |
| Power at typical, core (VDD) and pads | - | MBIST 77.87 mW in all | - | release |
| Sustained page data, both channels | at least 51.75 MB/s | 57.38 MB/s | met | release |
| Cells | the size check's ceiling 93,000 | 34,793 synthesized | met | release |
| Outline and package (frozen check against release 1.0) | die_area_um2 at most 6,969,600; ports, pad pins, pin order and outline of release 1.0 | 6,969,600; 4 of 4 items | met | release |
| Spare-cell groups | 2% of cell area, every cell within 250 um | 2.09%, 166.4 um | met | checks |
| Decap after repair | at least half the free row space | 60.0% | met | checks |
| Seal ring, metal fill, DRC without waiver | no marker | 0 markers | met | release |
| The kit's extra DRC rules | no marker | 0 markers on the release run's GDS, with `--only drc` in the same checkout, 3,904 s (runs/signoff_release18.rst) | met | own --only drc run |
| TopMetal2 space beside a line wider than 5 um (the kit's TM2.bR), which the sign-off's DRC does not show | 5 um over a parallel run of more than 50 um | 0 markers (`make rev2-tm2-space`); release 1.7's ring had 2 | met | checks |
| LVS on the final GDS | clean | 24 of 24 items | met | release |
| Routing, antennas, grid, macros, gate-level simulation, equivalence, rtl | clean | pass | met | release |
| Testbench on RTL, mutants, coverage | every run; 26 of 30 and 14 of 20 mutants; 90% | 12 runs pass on the patched RTL, `mbist_race` passes (`make rev2-race`); 26 of 30 and 19 of 20; 3 of 3 items | met | release, checks |
| Electrical limits | Liberty's and the SDC's | 33 inout-port pins over, where the board driver and load share a net | open, `tool:` | release |
| Scan shift through all eight chains | every chain | pass, 7,038 flops | met | checks |
| No unknown control output after reset | none | pass | met | checks |
| DQ pad load within the pad's tables | 10 pF | 11.62 pF extracted, 10.10 to 10.17 pF real (runs/dq_pad_load.rst) | open | checks |
| DQ capture, measured on the hand-off views | at least 0 on both sides | mode 3 hold +0.180 ns (fast), setup +3.103 ns (slow); mode 0 at the reset word +0.493 ns setup, +2.570 ns hold | met | checks |
| SRAM reads and inputs into their registers | each SRAM's budget | pass at slow and fast; a clock cut to 7.3 ns fails (`make rev2-banks`) | met | checks |
| Floorplan check | every item | 55 of 55, and its failing case | met | checks |
| Hand-off views against the layout, pad order | no difference | 26 checks pass | met | checks |
| BSDL of each revision against its RTL and interface | no difference | both pass, read by the BSDL parser | met | checks |

Worst port slack by group, mode and corner (setup at slow, hold at fast, ns), of revision 2 in
release 1.8's run by `scripts/port_slack.py`:

| Ports | func setup | func hold | shift setup | shift hold | mbist setup | mbist hold | bscan setup | bscan hold |
|---|---|---|---|---|---|---|---|---|
| host receive | +2.355 | +0.196 | +2.355 | +0.196 | +2.355 | +0.196 | +2.424 | - |
| host transmit | +1.399 | +0.435 | +6.377 | +0.435 | +1.399 | +0.435 | +6.183 | +27.537 |
| flash channel 0 | +2.889 | +2.495 | +6.438 | +1.522 | +2.889 | +2.495 | +6.023 | +27.301 |
| flash channel 1 | +3.063 | +2.349 | +6.453 | +1.638 | +3.063 | +2.349 | +5.976 | +27.207 |
| jtag | -2.499 | +26.402 | -2.499 | +26.402 | -2.499 | +26.402 | -2.499 | +26.402 |
| other | +2.154 | - | +2.154 | - | +2.154 | - | +2.642 | - |

In bscan the host receive pins and `irq_n` have no hold check, since the core sees them low and
the boundary cells capture them as untimed snapshots.

The electrical check of the sign-off fails on the inout pads' board driver, a fault of the check
that `signoff/pending` explains. The own script `make check-electrical` stands in for it, holding
every other pin to its slew, capacitance and fanout limits and each DQ pad's load to the pad's
delay tables. It fails as well, since those tables end at the board's 10 pF. The router's
extraction adds 1.62 pF at each pad, nearly all of it the bond pad's pin counted once on each of
its layers, where the bond pad's metal is 0.10 to 0.17 pF. Either lies past the tables, and
`signoff/pending` lists that miss as `dq_pad_load`.

The MBIST defect runs (one defective macro each) pass on revision 2's synthesized and final
netlists in the four-state simulator, each from X, a random start and all ones. `make signoff`
runs them outside the sign-off's bench, which allows twelve runs and no reach into the design's
models, and fails if one fails (runs/mbist.rst).

Flat timing across a hierarchy does not apply: the chip is one level, and sign-off times it
flat.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design description, testbench, coverage and mutants; the TopMetal2 space check's failing case; revision 2's lock, design description and testbench on the patched copy, its race run, its synthesis and placement, its floorplan check and every mode's constraints on its placement, and its R/B# step cases; the timing rule's words; synthesis through global placement; the floorplan, layout and scan checks; equivalence of the placed netlist with the RTL and the check's bad inputs; every mode's constraints on the placed design; the 125 MHz grade's lock, design description and testbench at 8.0 ns, its synthesis and placement, its floorplan check with the capture strips and its failing case, and every mode's constraints on its placement; the same steps for the 16 KB derivative at 8.695 ns. The routing, sign-off and own checks of the grade and the derivative run in `make signoff`, outside CI |
| `make gds` | the whole flow to release 1.0's sealed, filled GDS |
| `make rev2-src`, `rev2-synth`, `rev2-place`, ..., `rev2-gds`, `rev2-picture`, `rev2-handoff`, `rev2-check-handoff`, `rev2-checks`, `rev2-check`, `rev2-banks`, `rev2-bench4` | revision 2: the patched copy of the RTL and testbench (eco/) under build/rev2/src, each stage of release 1.0's flow on it in build/rev2, its hand-off views and their check, its own checks on the final database, its floorplan check, each SRAM's read and input timing, and its twelve four-state runs; doc/images/routed_rev2.png is a copy of its picture |
| `make picture` | the picture of the routed chip, of which doc/images/routed.png is a copy |
| `make handoff` | release 1.0's hand-off views (`make rev2-handoff` for revision 2's): GDS, netlists with and without supplies, the constraints of each mode, LEF, and SPEF and a Liberty view at each of the slow, typical and fast corners |
| `make tm2-space`, `rev2-tm2-space`, `g125-tm2-space`, `d16k-tm2-space`, `tm2-space-case` | TopMetal2's space beside a line wider than 5 um (the kit's main rule TM2.bR, 5 um over a parallel run of more than 50 um) on each configuration's sealed, filled GDS, which the sign-off command's DRC does not show (scripts/check_tm2_space.py); the case draws release 1.7's core ring and lines at the rule's limits and must fail on three markers |
| `make check-handoff` | after `make handoff`: LEF, GDS and ports against the final layout, and the pad ring against the specification's pad order; a swapped pad order and a moved pin must fail it |
| `make signoff` | all four configurations: `signoff-g125` (the grade's layout, sign-off run, power at both loads, own checks, four-state, defect, race and poll runs, BSDL, TopMetal2 space, hand-off, SRAM timing and DQ capture in both modes at 8.0 and 8.695 ns) and `signoff-d16k` (the derivative's, as the grade's, with its BSDL on the final netlist and its DQ capture at 8.695 ns), each after or, with `G125_CPUS=` or `D16K_CPUS=`, beside `signoff-releases` (one of the two at most in 47 GB of memory), which is release 1.0 and revision 2 from empty, the sign-off command on both configurations, the project's own checks on both final databases, revision 2's floorplan check, MBIST defect and race runs and R/B# step cases, the timing rule's words and the testbench at 8.0 ns, the spare hole case, the BSDL check of both revisions, the TopMetal2 space check on both GDS with its case, the hand-off views of both with their check, revision 2's SRAM timing, and the DQ capture on both; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-rb-steps` | the R/B# steps of the powerup run on two bad copies of revision 2: STATUS[18] and [19] one cycle late must pass, two cycles late must fail |
| `make check-timing-rule` | the testbench's timing rule at 8.695 and 8.0 ns against the word tables of the specification and the interface; the 8.0 ns words against the interface's 8.695 ns table must fail |
| `make check-period` | the testbench at 8.0 ns on revision 2, which must fail on its reset values, on a test copy with the reset values of 8.0 ns (tests/cases/rev2_reset_8ns.patch), whose twelve runs must pass, and on that copy with the checkers left at 8.695 ns, with nothing loaded at the first reset, with the probes on the mode 3 words, and without `+period_ns`, each of which must fail |
| `make dq-capture` | after `make handoff`: the DQ capture's hold and setup sides in mode 3 and mode 0 at each corner, every term timed on the hand-off views, with a verdict for each mode; `DQ_VIEWS=` and `DQ_NAME=` for another database's views, `DQ_RTL=` for its RTL, whose TIMING0 reset value sets mode 0's edges, `DQ_TIMING0=` for a host's word instead, `DQ_PERIOD=` for another clock period, `DQ_DRIVER=constraints` for the constraints' board driver; `make dq-capture-case` must fail on a late capture clock and on a mode 0 capture one edge early |
| `make g125-src`, `g125-synth`, `g125-place`, ..., `g125-gds`, `g125-picture`, `g125-handoff`, `g125-check-handoff` | the 125 MHz grade: its sources under build/nandseq_125/src, and each stage of release 1.0's flow on them with flow/config_125.mk and the constraints at 8.0 ns, in build/nandseq_125; doc/images/routed_125.png is a copy of its picture |
| `make g125-checks`, `g125-check`, `g125-banks`, `g125-bench4`, `g125-defects`, `g125-bsdl` | the grade's own checks on its final database, its floorplan check with the capture strips, each SRAM's read and input timing, its twelve four-state runs, its MBIST defect runs on both netlists, and revision 2's BSDL against its RTL |
| `make d16k-place`, `d16k-grt`, `d16k-route`, `d16k-check`, `d16k-estimate` | the 16 KB derivative's stages with flow/config_16k.mk in build/nandseq_16k, its floorplan check with its own inset range and failing case, and `ESTIMATE_STAGE=` a stage's bank reads and inputs, worst paths and global route (`ESTIMATE_MAP=1` adds the congestion of the corridor and bank channels; `make estimate` does the same for release 1.0), see runs/floorplan_16k.rst |
| `make d16k-src`, `d16k-synth`, ..., `d16k-gds`, `d16k-picture`, `d16k-handoff`, `d16k-checks`, `d16k-banks`, `d16k-poll`, `d16k-bench`, `d16k-bench-rev2`, `d16k-bench4`, `d16k-bench-cases`, `d16k-defects`, `d16k-defect-case`, `d16k-bsdl`, `d16k-bsdl-netlist`, `d16k-tdo-case`, `signoff-d16k` | the 16 KB derivative: its sources under build/nandseq_16k/src, each stage with flow/config_16k.mk in build/nandseq_16k, its own checks and testbench runs, and its whole sign-off; doc/images/routed_16k.png is a copy of its picture |
| `make -f tools/sim.mk poll-bound poll-bound-case` | the status-poll loop monitor beside the testbench on the grade at 8.0 ns, and the copy with one more fetch cycle that must fail it |
| `make rev2-defects` | the four MBIST defect runs on revision 2's synthesized and final netlists in the four-state simulator, each from X, a random start and all ones |
| `make rev2-race`, `g125-race`, `d16k-race` | the testbench's `mbist_race` run on each configuration's sources: a READ, PROGRAM and ERASE whose last byte sweeps across the Update-DR of an MBIST request must each complete, the run must finish and the microcode reload |
| `make checks check` | the project's own checks on the latest database: scan shift, reset outputs, clock tree, spare cells, decap, electrical and floorplan |
| `make bsdl`, `make check-bsdl` | the BSDL description of each revision (doc/nandseq.bsd, doc/nandseq_rev2.bsd) from the boundary table, and the check of each against its own RTL and IDCODE sentence and the BSDL parser of urjtag (Debian package urjtag, installed by the target if missing) |
| `make -f tb/bench.mk bench` | the testbench's twelve runs on the RTL, with their time against the sign-off's 40 s; `BENCH_PERIOD=8.0` at another clock period, `bench-depth QUEUE_DEPTH=N` at another depth, `bench-defects` the four MBIST defect runs |
| `make model` | the protocol models, outside continuous integration (Debian package rumur) |

The sign-off command `signoff` is a tool that the project needs, and only SIGNOFF PASS counts
as signed off. tools/ names the synthesis, layout, simulation and equivalence tools, their
versions and the step each runs. The specification is doc/spec.rst, with the pad order and the
floorplan, the interface is doc/interface.rst, the integration notes doc/integration.rst, and the design
review doc/design_review.rst.
