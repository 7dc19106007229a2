include = ["signoff/nandseq.limits.toml", "signoff/nandseq.impl.toml"]
design = "build/rev2/src/design.json"

# revision 2: the RTL and testbench of release 1.0 with eco/rev2_rtl.patch and eco/rev2_tb.patch,
# made as a metal-only ECO (flow/eco_rev2.tcl) on release 1.0's final database
[files]
synth = "build/rev2/synth/nandseq.v"
def = "build/nandseq/flow/results/ihp-sg13g2/nandseq/rev2/6_final.def"
gds = "build/rev2/nandseq.gds"

# IHP's extra rules run as at a release, since the die holds far over 10,000 cells
[decks]
extra_rules = false

# the start is release 1.0's final layout as make rebuilds it
[frozen]
start = "build/nandseq/flow/results/ihp-sg13g2/nandseq/eco/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO routes the 20 nets whose pins changed again on Metal2 to Metal5 and lands Via1 on the Metal1 pins of the spare and rewired cells, so Metal1 to Metal5 and Via1 to Via4 change, with their fill; the top metals and their vias, which carry the power grid and the pads, keep release 1.0's masks"

# a metal-only change: no cell added, removed, moved or resized; the rerouted nets are counted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
