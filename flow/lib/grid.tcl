# Power grid stage

set stage_input scan
puts "flow: power grid of $::env(BLOCK)"
source flow/lib/open.tcl

# Join the cells' and SRAMs' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw Metal1 rails and the TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
foreach {net offset pitch} $channel_straps {
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pitch -offset $offset -nets $net \
        -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply bars with Metal5 stripes and tie these to the straps
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
    -spacing [expr {$sram_stripe_pitch / 2 - $sram_stripe_width}] -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Keep whole straps in the channels beside blocks, because the rails of the rows above the blocks
# reach the rest of the grid only through them
pdngen -skip_trim

# Join each hardened block's TopMetal1 strap pins to the straps that stop short of its edges,
# because the block's abstract obstructs TopMetal1 over its whole area
set db_block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set reach [expr {round(10.0 * [$db_block getDbUnitsPerMicron])}]
set bridges 0
foreach inst [$db_block getInsts] {
    if {[lsearch -exact [lmap view $block_views {file tail $view}] [[$inst getMaster] getName]] < 0} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "grid: [$inst getName] is not upright"
    }
    set edge_box [$inst getBBox]
    lassign [$inst getLocation] inst_x inst_y
    foreach net_name {VDD VSS} {
        set net [$db_block findNet $net_name]
        set pin_columns {}
        foreach pin [[[$inst findITerm $net_name] getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[$shape getTechLayer] eq $top_metal} {
                    lappend pin_columns [list [expr {$inst_x + [$shape xMin]}] [expr {$inst_x + [$shape xMax]}]]
                }
            }
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $top_metal} {
                    continue
                }
                if {[lsearch -exact $pin_columns [list [$shape xMin] [$shape xMax]]] < 0} {
                    continue
                }
                set below [expr {[$edge_box yMin] - [$shape yMax]}]
                set above [expr {[$shape yMin] - [$edge_box yMax]}]
                if {$below > 0 && $below <= $reach} {
                    odb::dbSBox_create $wire $top_metal [$shape xMin] [$shape yMax] [$shape xMax] [$edge_box yMin] STRIPE
                    incr bridges
                } elseif {$above > 0 && $above <= $reach} {
                    odb::dbSBox_create $wire $top_metal [$shape xMin] [$edge_box yMax] [$shape xMax] [$shape yMin] STRIPE
                    incr bridges
                }
            }
        }
    }
}
puts "flow: $bridges strap ends joined to block pins"

# Stop on a supply net that is not in one piece
check_power_grid -net VDD
check_power_grid -net VSS

# Save the stage
write_db $out/grid.odb
write_def $out/grid.def
