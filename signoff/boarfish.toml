include = "signoff/boarfish_base.toml"

# The kit's extra rules take about an hour on one core at this size, so the
# whole sign-off leaves them out, as a release run does; boarfish_extra.toml
# runs them.
[decks]
extra_rules = false
