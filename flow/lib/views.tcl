# Block views for the level above, one corner a session

set stage_input route
set views_without_drivers 1
puts "flow: views of $::env(BLOCK) at the $::env(CORNER) corner"
source flow/lib/open.tcl

# Time the routed wires as extracted
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/views/${design}_$corner.spef
read_spef $out/views/${design}_$corner.spef

# Write the timing model of this corner, with the tree's insertion delay on the clock pin
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# Write the abstract once, from the slow session, with every layer that the block uses closed over
# its whole area, because the top routes over none of the block
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
