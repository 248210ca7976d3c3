# Top floorplan

lassign $core_area core_x0 core_y0 core_x1 core_y1
set micron [[ord::get_db_block] getDbUnitsPerMicron]

# Place the slices in a row under the north edge, slice 0 at the west
set slices {}
for {set k 0} {$k < 4} {incr k} {
    set slice [find_macro *u_slice$k]
    place_macro -macro_name [$slice getName] -location [list [expr {$slice_x0 + $k * $slice_pitch}] $slice_y] \
        -orientation R0 -exact
    lappend slices $slice
}
set slice_top [expr {$slice_y + $slice_height}]

# Place the event SRAMs side by side on the south edge, east of the merge at the middle where the
# fragment links meet, and west of the link crossing, pins facing north
set ram_west [find_macro *event_ram0*]
set ram_east [find_macro *event_ram1*]
set sram_width [expr {[[$ram_west getMaster] getWidth] / double($micron)}]
set sram_height [expr {[[$ram_west getMaster] getHeight] / double($micron)}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set ram_west_x [on_sites [expr {$middle + $merge_half_width}]]
set ram_east_x [on_sites [expr {$ram_west_x + $sram_width + $sram_gap}]]
place_macro -macro_name [$ram_west getName] -location [list $ram_west_x $core_y0] -orientation MX -exact
place_macro -macro_name [$ram_east getName] -location [list $ram_east_x $core_y0] -orientation MX -exact

# Bring each hit channel in on the north edge straight above its slice pin, so in matrix column order
set die_top [lindex $die_area 3]
for {set k 0} {$k < 4} {incr k} {
    foreach pin [[lindex $slices $k] getITerms] {
        set name [[$pin getMTerm] getName]
        if {![regexp {^hit([01])_(.*)$} $name -> channel field]} {
            continue
        }
        set port hit[expr {2 * $k + $channel}]_$field
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        place_pin -pin_name $port -layer [$layer getName] -location [list $x $die_top] -pin_size $pin_size \
            -force_to_die_boundary
    }
}

# Put scan, resets, clocks, AXI and trigger on the west edge beside the south strip
set west_pins [port_names {scan_in* scan_out* scan_en test_mode core_rst_n axi_rst_n core_clk axi_clk_out
    s_axi_* trig_valid trig_id* trig_bx* trig_bx_reset}]
set west_span [expr {([llength $west_pins] - 1) * $side_pin_pitch}]
set west_start [expr {$core_y0 + ($slice_y - $core_y0 - $west_span) / 2}]
set west_start [expr {floor($west_start / 0.42) * 0.42}]
place_side_column $west_pins west $west_start $side_pin_pitch $side_pin_layers

# Put the link port on the south edge east of the event SRAMs, next to the link crossing
set link_pins [port_names {link_clk link_rst_n link_ready link_valid link_last link_data*}]
set link_span [expr {([llength $link_pins] - 1) * $edge_pin_pitch}]
set link_x0 [expr {$ram_east_x + $sram_width}]
set link_start [on_sites [expr {($link_x0 + $core_x1 - $link_span) / 2}]]
place_edge_row $link_pins south $link_start $edge_pin_pitch

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep the channels beside and between the slices plain, without rows
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round(($slice_y - $macro_halo_y) * $micron)
        && [$box yMin] < round(($slice_top + $macro_halo_y) * $micron)} {
        odb::dbRow_destroy $row
    }
}

# Thin the cells in front of the event SRAM pins to leave room for their wiring
set band_bottom [expr {$core_y0 + $sram_height + $macro_halo_y}]
foreach ram_x [list $ram_west_x $ram_east_x] {
    create_blockage -region [list $ram_x $band_bottom [expr {$ram_x + $sram_width}] \
        [expr {$band_bottom + $pin_band_depth}]] -max_density $pin_band_density
}
