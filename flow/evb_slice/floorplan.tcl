# Slice floorplan

lassign $core_area core_x0 core_y0 core_x1 core_y1
set micron [[ord::get_db_block] getDbUnitsPerMicron]

# Find the SRAMs
set hit_west [find_macro *hit_ram0*]
set hit_east [find_macro *hit_ram1*]
set index [find_macro *index_ram*]
set sram_width [expr {[[$index getMaster] getWidth] / double($micron)}]
set sram_height [expr {[[$index getMaster] getHeight] / double($micron)}]

# Place the hit SRAMs along the north edge, pins facing south
set hit_y [expr {$core_y1 - $sram_height}]
place_macro -macro_name [$hit_west getName] -location [list $core_x0 $hit_y] -orientation R0 -exact
place_macro -macro_name [$hit_east getName] -location [list [expr {$core_x1 - $sram_width}] $hit_y] \
    -orientation R0 -exact

# Place the index SRAM in the middle of the south edge, pins facing north
set index_x [on_sites [expr {($core_x0 + $core_x1 - $sram_width) / 2}]]
place_macro -macro_name [$index getName] -location [list $index_x $core_y0] -orientation MX -exact

# Bring the hit channels in through the gap between the hit SRAMs, channel 2k to the west
set gap_x0 [expr {$core_x0 + $sram_width}]
set gap_x1 [expr {$core_x1 - $sram_width}]
set hit_pins [port_names {hit0_data* hit0_valid hit1_data* hit1_valid}]
set hit_start [on_sites [expr {($gap_x0 + $gap_x1 - ([llength $hit_pins] - 1) * $hit_pin_pitch) / 2}]]
place_edge_row $hit_pins north $hit_start $hit_pin_pitch

# Put trigger dispatch, BX, configuration, status and scan west of the index SRAM, clock nearest to it
set west_pins [port_names {scan_in* scan_out* scan_en cfg_hit_enable* stat_hit* bx_reset bx_phase*
    bx_count* dsp_credit dsp_valid dsp_window* dsp_delay* dsp_id* dsp_bx* core_rst_n core_clk}]
set west_span [expr {([llength $west_pins] - 1) * $edge_pin_pitch}]
set west_start [on_sites [expr {($core_x0 + $index_x - $west_span) / 2}]]
place_edge_row $west_pins south $west_start $edge_pin_pitch

# Put the fragment link east of the index SRAM
set east_pins [port_names {frag_credit frag_valid frag_last frag_data*}]
set east_span [expr {([llength $east_pins] - 1) * $edge_pin_pitch}]
set east_x0 [expr {$index_x + $sram_width}]
set east_start [on_sites [expr {($east_x0 + $core_x1 - $east_span) / 2}]]
place_edge_row $east_pins south $east_start $edge_pin_pitch

# Remove the rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Thin the cells in front of the SRAM pins to leave room for their wiring
set band_top [expr {$hit_y - $macro_halo_y}]
foreach inst [list $hit_west $hit_east] {
    set x0 [expr {[[$inst getBBox] xMin] / double($micron)}]
    set x1 [expr {[[$inst getBBox] xMax] / double($micron)}]
    create_blockage -region [list $x0 [expr {$band_top - $pin_band_depth}] $x1 $band_top] \
        -max_density $pin_band_density
}
set band_bottom [expr {$core_y0 + $sram_height + $macro_halo_y}]
create_blockage -region [list $index_x $band_bottom [expr {$index_x + $sram_width}] \
    [expr {$band_bottom + $pin_band_depth}]] -max_density $pin_band_density
