# Block views for the level above, one corner a session

set stage_input placed
set views_without_drivers 1
puts "flow: views of $::env(BLOCK) at the $::env(CORNER) corner"
source flow/lib/open.tcl
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# Write the abstract once, from the slow session, with every layer that the block uses closed over
# its whole area, because the block routes on all of them after this placed view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
