include = ["signoff/nandseq_125.limits.toml", "signoff/nandseq_125.impl.toml"]
design = "build/nandseq_125/src/design.json"

# the 125 MHz grade's GDS under the kit's extra DRC rules as well as the main ones, which the grade's
# configuration leaves out over 10,000 cells; run once with --only drc and its own --out
[files]
synth = "build/nandseq_125/synth/nandseq.v"
def = "build/nandseq_125/flow/results/ihp-sg13g2/nandseq/eco/6_final.def"
gds = "build/nandseq_125/nandseq.gds"

[decks]
extra_rules = true
