# Spare cell stage

set stage_input global
puts "flow: spare cells of $::env(BLOCK)"
source flow/lib/open.tcl
source flow/lib/procs.tcl

set db_block [ord::get_db_block]
set micron [$db_block getDbUnitsPerMicron]

# Group content: role, cell, low inputs, high inputs. Each tie drives at most spare_tie_loads inputs.
set spare_group {
    nand2_0 sg13g2_nand2_2 {A B} {}
    nand2_1 sg13g2_nand2_2 {A B} {}
    nor2_0 sg13g2_nor2_2 {A B} {}
    nor2_1 sg13g2_nor2_2 {A B} {}
    inv_0 sg13g2_inv_2 {A} {}
    inv_1 sg13g2_inv_2 {A} {}
    aoi21 sg13g2_a21oi_2 {A1 A2 B1} {}
    mux2 sg13g2_mux2_2 {A0 A1 S} {}
    xor2 sg13g2_xor2_1 {A B} {}
    buf sg13g2_buf_4 {A} {}
    flop sg13g2_sdfrbp_2 {D} {RESET_B}
}
set spare_tie_loads 8
set spare_low_ties 3
set spare_high_ties 1

# Find the logic cells and the places where a group may stand: away from the core edges and pin bands,
# from the macros and their keep-outs, from the channels and from density blockages
# Global placement may leave a few cells over a block, which legalization then moves to the nearest row
# outside it: such a cell counts at the nearest point of a row beyond one of the block's edges.
set block_boxes {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_boxes [lmap row [$db_block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc free_row_point {x y} {
    global block_boxes row_boxes
    foreach box $block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set logic {}
set over_blocks 0
foreach inst [$db_block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set best {}
            foreach {dx dy start_x start_y} [list -1 0 $x0 $y 1 0 $x1 $y 0 -1 $x $y0 0 1 $x $y1] {
                for {set step 1} {$step <= 100} {incr step} {
                    set point_x [expr {$start_x + $dx * $step * $micron}]
                    set point_y [expr {$start_y + $dy * $step * $micron}]
                    if {[free_row_point $point_x $point_y]} {
                        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
                        if {![llength $best] || $distance < [lindex $best 0]} {
                            set best [list $distance $point_x $point_y]
                        }
                        break
                    }
                }
            }
            if {![llength $best]} {
                error "spares: [$inst getName] lies over a block with no row within 100 um beyond any edge"
            }
            lassign $best distance x y
            incr over_blocks
            break
        }
    }
    lappend logic [list $x $y $inst]
}
if {![llength $logic]} {
    error "spares: no placed logic cell"
}
if {$over_blocks} {
    puts "spares: $over_blocks logic cells over a block, counted at the nearest row beyond it"
}

set keep_out {}
set edge_margin [expr {round(($pin_band_depth + 5.0) * $micron)}]
set macro_margin [expr {round(($macro_halo_y + 10.0) * $micron)}]
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
}
foreach blockage [$db_block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$db_block getCoreArea]
proc spare_place_allowed {x y} {
    global keep_out core edge_margin
    if {$x < [$core xMin] + $edge_margin || $x > [$core xMax] - $edge_margin
        || $y < [$core yMin] + $edge_margin || $y > [$core yMax] - $edge_margin} {
        return 0
    }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}
set anchors [lmap entry $logic {
    lassign $entry x y
    if {![spare_place_allowed $x $y]} continue
    list $x $y
}]
puts "spares: [llength $logic] logic cells, [llength $anchors] of them where a group may stand"

# Return the allowed place nearest to a point
proc nearest_anchor {x y} {
    global anchors
    set best {}
    set best_distance -1
    foreach anchor $anchors {
        lassign $anchor ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    return $best
}

# Lay a grid over the logic's extent. A grid cell of px by py has its corners (px + py) / 2 from its
# centre, so the grid with the fewest cells for which that is within reach keeps every logic cell
# within reach of a group.
set reach [expr {round($spare_reach * $micron)}]
set xs [lsort -integer [lmap entry $logic {lindex $entry 0}]]
set ys [lsort -integer [lmap entry $logic {lindex $entry 1}]]
set x0 [lindex $xs 0]
set x1 [lindex $xs end]
set y0 [lindex $ys 0]
set y1 [lindex $ys end]
set columns 0
set rows 0
for {set try_rows 1} {$try_rows <= 64} {incr try_rows} {
    set try_pitch_y [expr {double($y1 - $y0) / $try_rows}]
    if {$try_pitch_y >= 2 * $reach} {
        continue
    }
    set try_columns [expr {max(1, int(ceil(double($x1 - $x0) / (2 * $reach - $try_pitch_y))))}]
    if {!$columns || $try_columns * $try_rows < $columns * $rows} {
        set columns $try_columns
        set rows $try_rows
    }
}
set pitch_x [expr {double($x1 - $x0) / $columns}]
set pitch_y [expr {double($y1 - $y0) / $rows}]
puts [format "spares: grid of %d x %d over %.1f x %.1f um, pitch %.1f x %.1f um" $columns $rows \
    [expr {($x1 - $x0) / double($micron)}] [expr {($y1 - $y0) / double($micron)}] \
    [expr {$pitch_x / $micron}] [expr {$pitch_y / $micron}]]

# Move each grid point to the nearest allowed place, and join points that land close together
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set site [nearest_anchor [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
        set near 0
        foreach other $sites {
            if {abs([lindex $other 0] - [lindex $site 0]) + abs([lindex $other 1] - [lindex $site 1])
                < min($pitch_x, $pitch_y) / 3} {
                set near 1
            }
        }
        if {!$near} {
            lappend sites [list {*}$site grid]
        }
    }
}

# Give each named unit two groups within 100 um of its cells' centre, and one among its link clock flops
# where it has any
set unit_reach [expr {round(100.0 * $micron)}]
proc site_taken {site} {
    global sites
    foreach other $sites {
        if {[lindex $other 0] == [lindex $site 0] && [lindex $other 1] == [lindex $site 1]} {
            return 1
        }
    }
    return 0
}
foreach unit $spare_units {
    set unit_cells [lmap entry $logic {
        if {![string match "$unit*" [[lindex $entry 2] getName]]} continue
        set entry
    }]
    if {![llength $unit_cells]} {
        error "spares: no cell of $unit"
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $unit_cells {lindex $entry 0}]] / [llength $unit_cells]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $unit_cells {lindex $entry 1}]] / [llength $unit_cells]}]
    set link_flops [lmap entry $unit_cells {
        set inst [lindex $entry 2]
        if {[$inst findITerm SCE] eq "NULL" || [clock_domain $inst] ne "link"} continue
        set entry
    }]
    if {[llength $link_flops]} {
        set site [nearest_anchor \
            [expr {[tcl::mathop::+ {*}[lmap entry $link_flops {lindex $entry 0}]] / [llength $link_flops]}] \
            [expr {[tcl::mathop::+ {*}[lmap entry $link_flops {lindex $entry 1}]] / [llength $link_flops]}]]
        if {![site_taken $site]} {
            lappend sites [list {*}$site $unit link]
        }
    }
    set count 0
    foreach site $sites {
        if {abs([lindex $site 0] - $centre_x) + abs([lindex $site 1] - $centre_y) <= $unit_reach} {
            incr count
        }
    }
    foreach {want_x want_y} [list $centre_x $centre_y [expr {$centre_x + $unit_reach / 2}] $centre_y \
        [expr {$centre_x - $unit_reach / 2}] $centre_y] {
        if {$count >= 2} {
            break
        }
        set site [nearest_anchor $want_x $want_y]
        if {abs([lindex $site 0] - $centre_x) + abs([lindex $site 1] - $centre_y) > $unit_reach
            || [site_taken $site]} {
            continue
        }
        lappend sites [list {*}$site $unit]
        incr count
    }
    if {$count < 2} {
        error "spares: $unit has $count groups within 100 um"
    }
    puts "spares: $unit has $count groups within 100 um of its centre"
}

# Add a group at the logic cell farthest from every group until each one is within reach
proc farthest_cell {} {
    global logic sites
    set worst {}
    set worst_distance -1
    foreach entry $logic {
        lassign $entry x y
        set nearest -1
        foreach site $sites {
            set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst_distance} {
            set worst [list $x $y]
            set worst_distance $nearest
        }
    }
    return [list {*}$worst $worst_distance]
}
while {1} {
    lassign [farthest_cell] far_x far_y far_distance
    if {$far_distance <= $reach} {
        break
    }
    set site [nearest_anchor $far_x $far_y]
    if {[site_taken $site]} {
        error "spares: a logic cell at ([expr {$far_x / $micron}], [expr {$far_y / $micron}]) um is\
            [expr {$far_distance / $micron}] um from every group, and no allowed place is nearer"
    }
    lappend sites [list {*}$site reach]
}
puts [format "spares: %d groups, every logic cell within %.1f um of one" [llength $sites] \
    [expr {$far_distance / double($micron)}]]

# Take each group's clock from the flops around it, where the unit's link clock group has none named: the
# link clock where most are on it, else the core clock
proc port_net {name} {
    global db_block
    set port [$db_block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$port getNet]
}
set clock_nets [dict create core [port_net core_clk]]
if {[$db_block findBTerm link_clk] ne "NULL"} {
    dict set clock_nets link [port_net link_clk]
}
set enable_net [port_net scan_en]
set domain_reach [expr {round(40.0 * $micron)}]
proc group_domain {x y} {
    global logic domain_reach clock_nets
    set votes [dict create]
    foreach entry $logic {
        lassign $entry cell_x cell_y inst
        if {abs($cell_x - $x) + abs($cell_y - $y) > $domain_reach || [$inst findITerm SCE] eq "NULL"} {
            continue
        }
        dict incr votes [clock_domain $inst]
    }
    set core_votes [expr {[dict exists $votes core] ? [dict get $votes core] : 0}]
    set link_votes [expr {[dict exists $votes link] ? [dict get $votes link] : 0}]
    if {[dict exists $clock_nets link] && $link_votes > $core_votes} {
        return link
    }
    return core
}

# Make a net of the block
proc spare_net {name} {
    global db_block
    set net [odb::dbNet_create $db_block $name]
    if {$net eq "NULL"} {
        error "spares: net $name exists already"
    }
    return $net
}

# Place and tie each group: its cells in two rows from the chosen place, the gate inputs and the flop's D
# low, its reset high, its clock on the ungated clock of its domain and its scan enable on scan_en. Every
# cell is kept from repair. The clock tree stage frees the flops while it builds the tree, because the
# tree builder must reach their clock pins.
set db [ord::get_db]
set row_step [expr {round($row_height * $micron)}]
set inventory [open $out/reports/spares_placed.txt w]
set index 0
set domains [dict create core 0 link 0]
set flop_insts {}
foreach site $sites {
    lassign $site site_x site_y reason domain
    set prefix spare$index
    if {$domain eq ""} {
        set domain [group_domain $site_x $site_y]
    }
    dict incr domains $domain
    set cells {}
    foreach {role cell low high} $spare_group {
        lappend cells $role $cell $low $high
    }
    for {set k 0} {$k < $spare_low_ties} {incr k} {
        lappend cells tielo_$k sg13g2_tielo {} {}
    }
    for {set k 0} {$k < $spare_high_ties} {incr k} {
        lappend cells tiehi_$k sg13g2_tiehi {} {}
    }
    set x $site_x
    set y $site_y
    set half [expr {[llength $cells] / 8}]
    set placed 0
    set low_pins {}
    set high_pins {}
    set tie_insts {}
    set gate_insts {}
    foreach {role cell low high} $cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        set inst [odb::dbInst_create $db_block $master ${prefix}_$role]
        if {$placed == $half} {
            set x $site_x
            set y [expr {$site_y + $row_step}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set cell_x $x
        set x [expr {$x + [$master getWidth]}]
        incr placed
        foreach pin $low {
            lappend low_pins [$inst findITerm $pin]
        }
        foreach pin $high {
            lappend high_pins [$inst findITerm $pin]
        }
        if {$role eq "flop"} {
            [$inst findITerm CLK] connect [dict get $clock_nets $domain]
            [$inst findITerm SCE] connect $enable_net
            lappend flop_insts $inst
        } elseif {[string match tie* $role]} {
            lappend tie_insts $role $inst
        } else {
            lappend gate_insts $inst
        }
        puts $inventory "$prefix [$inst getName] $cell [format %.2f [expr {$cell_x / double($micron)}]]\
            [format %.2f [expr {$y / double($micron)}]] $domain $reason"
    }
    foreach {role inst} $tie_insts {
        set pins [expr {[string match tielo* $role] ? [lrange $low_pins 0 [expr {$spare_tie_loads - 1}]] \
            : [lrange $high_pins 0 [expr {$spare_tie_loads - 1}]]}]
        if {[string match tielo* $role]} {
            set low_pins [lrange $low_pins $spare_tie_loads end]
            set output [$inst findITerm L_LO]
        } else {
            set high_pins [lrange $high_pins $spare_tie_loads end]
            set output [$inst findITerm L_HI]
        }
        set net [spare_net ${prefix}_${role}_out]
        $output connect $net
        foreach pin $pins {
            $pin connect $net
        }
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
    }
    if {[llength $low_pins] || [llength $high_pins]} {
        error "spares: $prefix has [expr {[llength $low_pins] + [llength $high_pins]}] inputs left without a tie"
    }
    foreach inst $gate_insts {
        $inst setDoNotTouch 1
    }
    incr index
}
close $inventory
global_connect
puts "spares: [llength $sites] groups placed, [dict get $domains core] on the core clock and\
    [dict get $domains link] on the link clock"

# Stitch the scan chains along the placement, the spare flops included, then keep those from repair
source flow/lib/scan_stitch.tcl
foreach inst $flop_insts {
    $inst setDoNotTouch 1
}

# Stop on unconstrained endpoints and on supply pins left open
# A forwarded clock's port is the source of its own clock, which times it, so it is not counted.
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints}
puts -nonewline $setup_messages
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set unconstrained {}
set listing 0
foreach line [split $setup_messages \n] {
    if {![string match "  *" $line]} {
        set listing [regexp {unconstrained endpoint} $line]
    } elseif {$listing && [lsearch -exact $clock_sources [string trim $line]] < 0} {
        lappend unconstrained [string trim $line]
    }
}
if {[llength $unconstrained]} {
    error "flow: [llength $unconstrained] unconstrained endpoints, [lrange $unconstrained 0 4]"
}
set open_supplies 0
foreach inst [$db_block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "flow: $open_supplies supply pins on no net"
}

# Save the stage
write_db $out/spares.odb
write_def $out/spares.def
write_verilog $out/spares.v
