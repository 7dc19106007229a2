include = ["signoff/nandseq_125.limits.toml", "signoff/nandseq_125.impl.toml"]
design = "build/nandseq_125/src/design.json"

# the 125 MHz speed grade: revision 2's function with the core clock at 8.0 ns, its RTL and
# testbench made by make g125-src (eco/rev2_*.patch and grade125/g125_rtl.patch), laid out anew
# from synthesis at 8.0 ns in build/nandseq_125 with the timing ECO of release 1.0's flow
[files]
synth = "build/nandseq_125/synth/nandseq.v"
def = "build/nandseq_125/flow/results/ihp-sg13g2/nandseq/eco/6_final.def"
gds = "build/nandseq_125/nandseq.gds"

# IHP's extra rules run as at a release, since the die holds far over 10,000 cells
[decks]
extra_rules = false
