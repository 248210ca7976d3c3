# evb_slice sign-off configuration
include = ["signoff/evb_slice.limits.toml", "signoff/evb_slice.base.toml"]

# Over 10,000 cells the kit's extra DRC rules run as at a release: left out here, and run on
# their own by signoff/evb_slice.extra_rules.toml.
[decks]
extra_rules = false
