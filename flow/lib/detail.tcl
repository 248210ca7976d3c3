# Detailed placement stage

set stage_input repair
puts "flow: detailed placement of $::env(BLOCK)"
source flow/lib/open.tcl

# Legalize and improve
detailed_placement
improve_placement
optimize_mirroring

# Mend the slews that legalizing lengthened, and legalize what that adds
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# Stop on a supply that does not reach every cell
check_power_grid -net VDD
check_power_grid -net VSS

# Save the stage
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
report_design_area
