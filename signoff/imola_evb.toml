# imola_evb sign-off configuration
include = ["signoff/imola_evb.limits.toml", "signoff/imola_evb.base.toml"]

# Over 10,000 cells the kit's extra DRC rules run as at a release: left out here, and run on
# their own by signoff/imola_evb.extra_rules.toml.
[decks]
extra_rules = false
