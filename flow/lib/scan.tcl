# Scan swap stage

set stage_input floorplan
puts "flow: scan swap of $::env(BLOCK)"
source flow/lib/open.tcl

# Join the clock gates of each enable group
source flow/lib/clock_gates.tcl

# Swap before the grid so that the new flops get their supply pins joined there
source scripts/scan_swap.tcl

# Save the stage
write_db $out/scan.odb
write_def $out/scan.def
report_design_area
