include = ["signoff/boarfish_base.toml", "signoff/crossings_1_0.toml"]
name = "boarfish"

[decks]
extra_rules = true

[vars]
design = "design.json"
synth = "build/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/base"
constraints = "constraints"
