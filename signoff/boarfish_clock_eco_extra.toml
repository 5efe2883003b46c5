include = ["signoff/boarfish_base.toml", "signoff/crossings_1_1.toml"]
name = "boarfish-clock_eco"

# Release 1.3's GDS with the kit's extra rules, run as `--only drc` beside
# the release run, which leaves them out at this size
[decks]
extra_rules = true

[vars]
design = "eco/design.json"
synth = "build/eco/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/clock_eco"
constraints = "build/eco/src/constraints"
