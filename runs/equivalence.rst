Equivalence of the placed netlist
=================================

The equivalence step proves the netlist of the placed database, with its scan flops, stitch and
repair buffers, equal to the RTL. It was added in 14509e4, and 36bb197 added the generator of
changed netlists that the step must reject. The run of record was made on a copy of commit
36bb197, placed in its own build folder (28 s), then proved with its two bad inputs (40 s in
all).

======================================== ================================= ===========
Netlist                                  Outcome                           Proof time
======================================== ================================= ===========
placed, as written                       equivalent, exit 0, certificate   6.4 s
                                         accepted
one gate behind ``u_pad_ch0_ce_n_0``     not equivalent, exit 1, at that   23.0 s
turned into its twin (o21ai to a21oi)    pad's ``c2p`` in frame 29
pad pins of ``u_pad_ch0_dq_0`` and       not equivalent, exit 1, at        7.8 s
``_1`` exchanged                         ``u_pad_ch0_dq_0.pad`` in frame 1
======================================== ================================= ===========

Each run compared 1,821 points in the RTL (47 port outputs, 138 register inputs and 1,636 box
pins) against 36,668 in the netlist, with 7,067 and 7,099 register bits. The same job on 3c9f4d0
passed in 4.6 s.

Cause and fix
-------------

The reference could not be built with the pad Liberty, because the reference step refuses logic
that drives an inout pad pin on a bit of a bus port. The pads are therefore modelled in the
project's own files: input pads as buffers, so that the constants on ``scan_en`` and
``test_mode`` reach the scan flops and clock gates, and the output, three-state and DQ pads as
boxes compared at their pins. The comparison of pins then proves which port bit each pad sits on
and what drives its ``c2p`` and ``c2p_en``, which the DQ swap case confirms. The RTL needed one
change on the way: the DQ output multiplexers read the port ``test_mode`` itself, so a core
inverter sat on the bond-pad net in both designs, where the proof could not see it. Commit
018cb0a takes them from the pad's core side.

Failed and unchecked
--------------------

Run on the shared build folder, placed from another copy of the RTL than the working tree's, the
step ended undecided after 85 s, with 33,978 netlist points and 6,561 register bits against the
RTL's 7,067, and failed, as it must. With a wall budget of 1 s it also ends undecided and fails.
A run with the three resets named took 8 min 46 s on a changed netlist and ended undecided, so the
job names no reset.

The proof lets these off: registers are free and not paired one to one, shift and test mode are
held at 0 (the scan shift check covers the chains), glitches on clocks and resets and the clock
crossings are not looked for, the 57 boxes (ten SRAMs, 30 output pads, 16 DQ pads and the
``tdo`` pad) are compared at their pins alone, and the pads' own function is left to the kit's
cells. The step does not build the placement itself, so it must run after placement in the same
call. The project's own step reads the placed netlist
only. The routed netlist was proved against the RTL by the sign-off's rtl check in the release run
on d1550cb (release record).
