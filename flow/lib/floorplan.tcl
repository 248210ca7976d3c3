# Floorplan stage

set stage_input netlist
puts "flow: floorplan of $::env(BLOCK)"
source flow/lib/open.tcl
source flow/lib/procs.tcl

# Make the outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Lay tracks on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_wire_layers

# Place macros and pins, cut the rows around them and draw the keep-outs
source flow/$block/floorplan.tcl

# Fix what the floorplan placed
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Save the stage
write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
