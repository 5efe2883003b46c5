include = "signoff/boarfish_base.toml"
name = "boarfish"

[decks]
extra_rules = true
