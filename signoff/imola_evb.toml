# imola_evb sign-off configuration
include = ["signoff/imola_evb.limits.toml", "signoff/imola_evb.base.toml", "signoff/imola_evb.common.toml"]

# Over 10,000 cells the kit's extra DRC rules run as at a release: left out here, and run on
# their own by signoff/imola_evb.extra_rules.toml.
[decks]
extra_rules = false

# Own checks on damaged copies of the top
[[fault]]
name = "moved_slice"
build = "sh tests/faults/move_slice.sh"
command = "make check-channels"
says = "check_channels: FAIL u_slice0 to u_slice1"

[[fault]]
name = "link_valid_reset"
patch = "tests/faults/link_valid_reset.patch"
command = "make fourstate"
says = "link_valid x"

[[fault]]
name = "counters_core_reset"
patch = "tests/faults/counters_core_reset.patch"
command = "make reset-edges"
says = "reset-edges: FAIL"

# A fault's copy keeps no sign-off outputs but their reports, so flat timing there reads the flow's own
# extraction (final.spef) of both levels.
[[fault]]
name = "cut_core_period"
build = "sh tests/faults/cut_core_period.sh"
command = "make flat-timing-func-slow"
says = "flat_timing: FAIL func slow setup"
release = true
needs = ["build/evb_slice/final/final.v", "build/evb_slice/final/final.spef", "build/imola_evb/final/final.v",
    "build/imola_evb/final/final.spef"]

# Release 2.0: the whole block's power on the workload run, the four slices included, and the timing
# margins that the power work keeps
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.03
