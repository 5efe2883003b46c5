include = ["signoff/boarfish_base.toml", "signoff/crossings_1_0.toml"]

# The kit's extra rules take about an hour on one core at this size, so the
# whole sign-off leaves them out, as a release run does; boarfish_extra.toml
# runs them.
[decks]
extra_rules = false

[vars]
design = "design.json"
synth = "build/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/base"
constraints = "constraints"
