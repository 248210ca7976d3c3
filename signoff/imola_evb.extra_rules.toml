# imola_evb DRC with the kit's extra rules, run on its own: signoff run signoff/imola_evb.extra_rules.toml --only drc --out DIR
include = ["signoff/imola_evb.limits.toml", "signoff/imola_evb.base.toml", "signoff/imola_evb.common.toml"]
name = "imola_evb"

[decks]
extra_rules = true
