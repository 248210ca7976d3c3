# imola_evb ECO DRC with the kit's extra rules, run on its own: signoff run signoff/imola_evb.eco.extra_rules.toml --only drc --out DIR
include = ["signoff/imola_evb.limits.toml", "signoff/imola_evb.eco.base.toml", "signoff/imola_evb.common.toml"]

[decks]
extra_rules = true
