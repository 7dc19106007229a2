include = ["signoff/nandseq_16k.limits.toml", "signoff/nandseq_16k.impl.toml"]
design = "build/nandseq_16k/src/design.json"

# the 16 KB derivative: revision 2's function at 8.695 ns with four 1024x32 banks a channel, its
# RTL and testbench made by make d16k-src (eco/rev2_*.patch and buffer16k/b16k_*.patch), laid out
# anew from synthesis in build/nandseq_16k
[files]
synth = "build/nandseq_16k/synth/nandseq.v"
def = "build/nandseq_16k/flow/results/ihp-sg13g2/nandseq/eco/6_final.def"
gds = "build/nandseq_16k/nandseq.gds"

# every mask is new, so IHP's extra rules run on the derivative's GDS
[decks]
extra_rules = true
