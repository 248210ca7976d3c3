# Clock tree stage

set stage_input placed
set stage_corners {slow fast}
puts "flow: clock tree of $::env(BLOCK)"
source flow/lib/open.tcl
run_hook PRE_CTS_TCL

# Read the approved clock buffers. The tree takes no inverters, so that every net of it carries the
# clock upright and can feed an early pin through a plain buffer.
set clock_buffers {}
set channel [open $clock_cells_file]
foreach cell [split [string trim [read $channel]] \n] {
    if {[regexp {^sg13g2_buf_\d+$} [string trim $cell]]} {
        lappend clock_buffers [string trim $cell]
    }
}
close $channel
if {![llength $clock_buffers]} {
    error "flow: $clock_cells_file lists no clock buffer"
}

# Return the late arrival of a clock's rising edge at a pin as a rise, or nothing where it arrives inverted
proc rise_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return $late
    }
    return ""
}

# Return the mean late arrival of a clock at its flops at the slow corner, clock gates and macros left out
proc flop_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        set arrival [rise_arrival $pin slow $clock]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "flow: no flop is clocked by $clock"
    }
    return [expr {$sum / $count}]
}

# List the nets of the tree below a root net that carry the clock upright, with the arrival at their
# driver, their loads and the driver's place. The walk passes buffers and inverters, not clock gates.
proc upright_tree_nets {root clock} {
    set found {}
    set queue [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        set loads [expr {[llength [$net getITerms]] - ($driver ne "") + [llength [$net getBTerms]]}]
        if {$driver ne ""} {
            set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow $clock]
            lassign [$driver getAvgXY] ok x y
        } else {
            set arrival 0.0
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
        }
        if {$arrival ne ""} {
            lappend found [list $net $arrival $loads $x $y]
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return $found
}

# Give a clock pin a buffer of its own, placed in front of it, and return the buffer
proc clock_pin_buffer {inst pin_name} {
    global micron
    set name [string map {. _ / _ \[ _ \] _} [$inst getName]]
    set pin [$inst findITerm $pin_name]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] ${name}_clock_buffer]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] ok x y
    set box [$inst getBBox]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? $y - round(12 * $micron) : $y + round(8 * $micron)}]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Feed a buffer from the tree net that brings the clock edge to the measured pin nearest to the target
# arrival. Candidates within reach are ranked by their arrival plus an estimate for the buffer and the
# wire, and the best few are timed in place. A second round ranks them again with the delay that the
# first round saw behind the tree net. A net that already drives eight pins is passed over, because
# the fanout limit binds clock nets too.
proc tap_clock {buffer measured root clock target} {
    global micron tap_reach
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] buffer_x buffer_y
    set candidates {}
    foreach entry [upright_tree_nets $root $clock] {
        lassign $entry tree_net arrival loads x y
        set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($micron)}]
        if {$loads < 8 && $distance <= $tap_reach} {
            lappend candidates [list $tree_net $arrival $distance]
        }
    }
    if {![llength $candidates]} {
        error "flow: no tree net within $tap_reach um can feed [$buffer getName]"
    }
    set behind 0.15
    set best {}
    set timed {}
    for {set round 0} {$round < 2} {incr round} {
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate tree_net arrival distance
            if {![dict exists $timed [$tree_net getName]]} {
                set guess [expr {$arrival + $behind + 0.0006 * $distance}]
                lappend ranked [list [expr {abs($guess - $target)}] {*}$candidate]
            }
        }
        set seen {}
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
            lassign $entry error tree_net arrival distance
            $input connect $tree_net
            estimate_parasitics -placement
            set reached [rise_arrival $measured slow $clock]
            $input disconnect
            dict set timed [$tree_net getName] 1
            if {$reached eq ""} {
                continue
            }
            lappend seen [expr {$reached - $arrival - 0.0006 * $distance}]
            if {![llength $best] || abs($reached - $target) < abs([lindex $best 0] - $target)} {
                set best [list $reached $tree_net]
            }
        }
        if {[llength $seen]} {
            set behind [expr {[tcl::mathop::+ {*}$seen] / [llength $seen]}]
        }
    }
    if {![llength $best]} {
        error "flow: no tree net brings $clock upright to [get_full_name $measured]"
    }
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "flow: %s clocked at %.3f ns for %.3f ns, from %s" [get_full_name $measured] [lindex $best 0] \
        $target [[lindex $best 1] getName]]
    return [lindex $best 0]
}

set micron [[ord::get_db_block] getDbUnitsPerMicron]

# Take the router's own tree options from the make include, as the kit flow's CTS_ARGS
set cts_extra_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

# Place each clock gate at the centre of the flops that it clocks, so that its branch of the tree is
# short and balanced, then legalize
set gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst isFixed]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach pin [[$output getNet] getITerms] {
        if {[$pin getInst] ne $inst} {
            lassign [$pin getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
    if {$sinks} {
        set master [$inst getMaster]
        $inst setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}] \
            [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        incr gates_moved
    }
}
detailed_placement
puts "flow: $gates_moved clock gates placed at the centre of their flops"

# Free the spare flops for the tree builder, which must reach their clock pins
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare*_flop [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

# Build the tree and clock the early pins as the block's own script says
source flow/$block/clock.tcl

# Legalize the tree's cells, and keep the spare flops from repair again
detailed_placement
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
puts "flow: [llength $spare_flops] spare flops on the tree"
run_hook POST_CTS_TCL

# Read the constraints again against the built tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Mend slew and capacitance, then setup, then hold at both corners. The hold margin covers the
# SRAMs' hold on address and data, which the tree leaves to repair.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize what repair added and join its supplies
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report the slack at each corner
estimate_parasitics -placement
foreach name $stage_corners {
    puts [format "flow: %s corner setup %.3f ns, hold %.3f ns" $name [worst_slack -max -scene $name] \
        [worst_slack -min -scene $name]]
}
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save the stage
write_db $out/clock.odb
write_def $out/clock.def
write_verilog $out/clock.v
