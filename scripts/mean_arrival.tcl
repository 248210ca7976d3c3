# Mean clock arrival for port budgets

# The block's SDC counts its port budgets from the clock arrival at the register nearest the mean of
# its own registers at every corner, which is what at_mean_arrival returns. Registers of macros, and of
# hardened blocks read flat (below a hierarchical instance), are not its own. This stands in for the
# sign-off command's procedure of the same name where that is not at hand. Set ::clock_tree_built to 1
# before reading the SDC on a routed layout: the clocks are then propagated. Before the tree, a budget
# counts from the clock's edge. Where several registers lie equally near the mean, another one than
# sign-off's may be taken, at the same arrival.
if {[info commands at_mean_arrival] eq ""} {
    proc at_mean_arrival {clock} {
        if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
            return [list -clock $clock]
        }
        foreach other [all_clocks] {
            if {![get_property $other is_virtual]} {
                set_propagated_clock $other
            }
        }

        # Read the rising-edge arrival at each register, midway between early and late
        set scenes [get_scenes]
        set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
        set times {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [string first / [get_full_name $cell]] >= 0} {
                continue
            }
            foreach scene $scenes {
                with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
                if {[regexp $pattern $text -> early late]} {
                    dict set times $pin $scene [expr {($early + $late) / 2}]
                }
            }
        }
        if {![dict size $times]} {
            return [list -clock $clock]
        }

        # Take the register that stays nearest the mean at every corner
        foreach scene $scenes {
            set sum 0.0
            dict for {pin arrivals} $times {
                set sum [expr {$sum + [dict get $arrivals $scene]}]
            }
            set mean($scene) [expr {$sum / [dict size $times]}]
        }
        set best {}
        dict for {pin arrivals} $times {
            set off 0.0
            dict for {scene time} $arrivals {
                set off [expr {max($off, abs($time - $mean($scene)))}]
            }
            if {![llength $best] || $off < [lindex $best 0]} {
                set best [list $off $pin]
            }
        }
        return [list -clock $clock -reference_pin [lindex $best 1]]
    }
}
