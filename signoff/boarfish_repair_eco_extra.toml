include = ["signoff/boarfish_base.toml", "signoff/crossings_1_4.toml"]
name = "boarfish-repair_eco"

# Release 1.4's GDS with the kit's extra rules, run as `--only drc` beside
# the release run, which leaves them out at this size
[decks]
extra_rules = true

[vars]
design = "eco/design_repair.json"
synth = "build/repair/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/repair_eco"
constraints = "build/repair/src/constraints"
