# evb_slice sign-off configuration
include = ["signoff/evb_slice.limits.toml", "signoff/evb_slice.base.toml"]

# Over 10,000 cells the kit's extra DRC rules run as at a release: left out here, and run on
# their own by signoff/evb_slice.extra_rules.toml.
[decks]
extra_rules = false

# Own checks on damaged copies of the routed slice
# Each command names the routed DEF with -o, so that make neither remakes it nor walks the flow stages
# behind it, whose databases a large copy leaves out. The floorplan report is removed first so that it is made again.
[[fault]]
name = "offlist_cell"
build = "sh tests/faults/offlist_cell.sh"
command = "make -o build/evb_slice/final/final.def check-cells-final-slice"
says = "check_cells: off the list: 1 x sg13g2_a21oi_1"

[[fault]]
name = "turned_index_sram"
build = "sh tests/faults/turn_index_sram.sh"
command = "rm -f build/evb_slice/reports/check_floorplan_final.txt && make -o build/evb_slice/final/final.def check-floorplan-final-slice"
says = "FAIL orientation u_index_ram.u_sram"

[[fault]]
name = "upsized_buffers"
build = "sh tests/faults/upsize_buffers.sh"
command = "rm -f build/evb_slice/reports/check_floorplan_final.txt && make -o build/evb_slice/final/final.def check-floorplan-final-slice"
says = "FAIL utilization"

[[fault]]
name = "joined_scan_data"
build = "sh tests/faults/join_scan_data.sh"
command = "make scan-shift-slice"
says = "scan_shift: FAIL trace of chain"
needs = ["build/evb_slice/final/final.v"]

# Release 2.0: the slice's power on the workload run, and the timing margins that the power work keeps
[[goal]]
figure = "power_mw"
max = 8.0

[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.03
