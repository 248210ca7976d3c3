# evb_slice DRC with the kit's extra rules, run on its own: signoff run signoff/evb_slice.extra_rules.toml --only drc --out DIR
include = ["signoff/evb_slice.limits.toml", "signoff/evb_slice.base.toml"]
name = "evb_slice"

[decks]
extra_rules = true
