include = ["signoff/nandseq.limits.toml", "signoff/nandseq.impl.toml"]
design = "design.json"

# release 1.0, as taped out
[files]
synth = "build/nandseq/synth/nandseq.v"
def = "build/nandseq/flow/results/ihp-sg13g2/nandseq/eco/6_final.def"
gds = "build/nandseq/nandseq.gds"

# IHP's extra rules run as at a release, since the die holds far over 10,000 cells
[decks]
extra_rules = false

