# Block views for the level above, one corner a session

set stage_input route
set views_without_drivers 1
puts "flow: views of $::env(BLOCK) at the $::env(CORNER) corner"

# Time the held blocks by other views where the make include names them. The level's settings name the
# blocks' flow views, which the layout was made with, so the name is replaced as the settings set it.
if {[info exists ::env(VIEWS_BLOCKS)] && $::env(VIEWS_BLOCKS) ne ""} {
    trace add variable ::block_views write [list apply {{args} {
        set ::block_views $::env(VIEWS_BLOCKS)
    }}]
}
source flow/lib/open.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out/views"}]
file mkdir $views_dir
puts "flow: views into $views_dir"
if {[llength $block_views]} {
    puts "flow: held blocks timed by [join $block_views {, }]"
}

# Time the routed wires as extracted, by sign-off's extraction of this corner where the make include
# names one for the same layout
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    puts "flow: parasitics from $::env(VIEWS_SPEF)"
    read_spef $::env(VIEWS_SPEF)
} else {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $views_dir/${design}_$corner.spef
    read_spef $views_dir/${design}_$corner.spef
}
report_parasitic_annotation

# Write the timing model of this corner, with the tree's insertion delay on the clock pin
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# Write the abstract once, from the slow session, with every layer that the block uses closed over
# its whole area, because the top routes over none of the block
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# Stretch the supply pins of a block that holds blocks over whole straps. The abstract takes only the
# level's own strap pieces, which stop at each held block, so the chip's TopMetal2 grid could not land
# on the straps over the blocks. The held blocks' strap pins and the bridges to them are the same nets.
if {$corner eq "slow" && [llength $block_views]} {
    set db_block [ord::get_db_block]
    set top_metal [[ord::get_db_tech] findLayer TopMetal1]
    set micron [$db_block getDbUnitsPerMicron]
    set held [lmap view $block_views {file tail $view}]
    set channel [open $views_dir/$design.lef]
    set lef [read $channel]
    close $channel

    foreach net_name {VDD VSS} {
        # Collect the strap pieces by column
        set spans {}
        foreach wire [[$db_block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $top_metal} {
                    dict lappend spans [list [$shape xMin] [$shape xMax]] [list [$shape yMin] [$shape yMax]]
                }
            }
        }
        foreach inst [$db_block getInsts] {
            if {[[$inst getMaster] getName] ni $held} {
                continue
            }
            if {[$inst getOrient] ne "R0"} {
                error "views: [$inst getName] is not upright"
            }
            lassign [$inst getLocation] inst_x inst_y
            foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
                foreach shape [$pin getGeometry] {
                    if {[$shape getTechLayer] eq $top_metal} {
                        dict lappend spans [list [expr {$inst_x + [$shape xMin]}] [expr {$inst_x + [$shape xMax]}]] \
                            [list [expr {$inst_y + [$shape yMin]}] [expr {$inst_y + [$shape yMax]}]]
                    }
                }
            }
        }

        # Join the pieces of each column where they touch
        set rects {}
        foreach column [lsort -integer -index 0 [dict keys $spans]] {
            set joined {}
            foreach span [lsort -integer -index 0 [dict get $spans $column]] {
                lassign $span y0 y1
                if {[llength $joined] && $y0 <= [lindex $joined end 1]} {
                    lset joined end 1 [expr {max([lindex $joined end 1], $y1)}]
                } else {
                    lappend joined [list $y0 $y1]
                }
            }
            foreach span $joined {
                set box [lmap value [list [lindex $column 0] [lindex $span 0] [lindex $column 1] [lindex $span 1]] {
                    expr {double($value) / $micron}
                }]
                lappend rects "        RECT  [join [lmap value $box {format %.10g $value}] { }] ;"
            }
        }
        if {![llength $rects]} {
            error "views: no TopMetal1 strap on $net_name"
        }

        # Replace the pin's ports
        set start [string first "\n  PIN $net_name\n" $lef]
        set first [string first "\n    PORT\n" $lef $start]
        set end [string first "\n  END $net_name\n" $lef $start]
        if {$start < 0 || $first < 0 || $first > $end} {
            error "views: the abstract has no ports on pin $net_name"
        }
        set lef [string replace $lef $first $end \
            "\n    PORT\n      LAYER TopMetal1 ;\n[join $rects \n]\n    END\n"]
        puts "flow: $net_name pin on [llength $rects] TopMetal1 straps"
    }

    set channel [open $views_dir/$design.lef w]
    puts -nonewline $channel "# supply pins stretched over whole straps by flow/lib/views.tcl\n$lef"
    close $channel
}
