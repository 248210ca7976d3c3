# Functional ECO stage

set stage_input release
set stage_corners {slow fast}
puts "flow: functional ECO of $::env(BLOCK)"
source flow/lib/open.tcl
set db [ord::get_db]

# Time with the release's tree: the constraints again, with propagated clocks and port budgets from it
set ::clock_tree_built 1
read_constraints
set db_block [ord::get_db_block]
set units [$db_block getDbUnitsPerMicron]
set patch_file $::env(ECO_PATCH)
set release_stitch_log $::env(ECO_STITCH_LOG)

# Keep the release's cells where they stand
set released {}
foreach inst [$db_block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}

# Free the fill and open the routing for changes
remove_fillers
global_route -start_incremental

# Patch commands, as the netlist comparison writes them
set touched {}
set new_cells {}
set clock_actions {}
set scan_flops {}
set removals {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_cell {name master_name} {
    global db db_block new_cells dont_use
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    foreach pattern $dont_use {
        if {[string match $pattern $master_name]} {
            error "eco: $master_name is off the cell list"
        }
    }
    if {[$db_block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    lappend new_cells [odb::dbInst_create $db_block $master $name]
}

proc eco_net {name} {
    global db_block
    if {[$db_block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $db_block $name
}

proc eco_connect {inst_name pin net_name} {
    global touched
    set term [[find_inst $inst_name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $term disconnect
    }
    $term connect [find_net $net_name]
    dict set touched $net_name 1
}

proc eco_clock {action register target} {
    global clock_actions
    lappend clock_actions [list $action $register $target]
}

proc eco_scan {flop} {
    global scan_flops
    lappend scan_flops $flop
}

proc eco_remove {name} {
    global removals
    lappend removals $name
}

source $patch_file
puts "flow: patch added [llength $new_cells] cells, rewired [dict size $touched] nets"

# Remove the cells that the patch leaves driving nothing, and the nets that they leave empty
foreach name $removals {
    set inst [find_inst $name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
            $term disconnect
        }
    }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "flow: [llength $removals] cells removed, $emptied nets emptied"

# Lock the release's cells for the rest of the stage, so that legalization, repair and antenna diodes
# move only new cells
foreach inst [$db_block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# Location of an instance in microns, at its centre
proc centre {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc set_centre {inst x y} {
    global units
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
        [expr {round($y * $units - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Place each new logic cell at the mean of the cells that share its signal nets, repeated so that
# cells joined only to new cells settle between their neighbours. Nets of many pins are left out,
# because they would pull every cell to the middle of the strip.
set estimate {}
foreach inst $new_cells {
    dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getMTerm] eq "NULL"} {
                continue
            }
            if {[[$term getMTerm] getName] in {CLK SCD SCE}} {
                continue
            }
            set others [$net getITerms]
            if {[llength $others] > 24} {
                continue
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $estimate $name]} {
                    set point [dict get $estimate $name]
                    if {$point eq {}} {
                        continue
                    }
                } else {
                    set point [centre $neighbour]
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} {
            dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set unplaced {}
foreach inst $new_cells {
    set point [dict get $estimate [$inst getName]]
    if {$point eq {}} {
        lappend unplaced [$inst getName]
        continue
    }
    set_centre $inst {*}$point
}

# Clock tree of the new registers
# Each new clock gate drives its registers through leaf buffers of three flops or fewer, and gates hang
# in eights on feed buffers, as the release's gated branches beside the merge do. The feed buffers tap
# the tree one level above the release's gate feeds, on nets with room under the fanout limit.
set clock_fanout 8
set leaf_master [$db findMaster sg13g2_buf_4]
set feed_master [$db findMaster sg13g2_buf_8]
set clock_added {}

proc clock_net_loads {net} {
    llength [lsearch -all -inline -not [lmap term [$net getITerms] {$term isInputSignal}] 0]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc clock_cell {master name} {
    global db_block clock_added
    set inst [odb::dbInst_create $db_block $master $name]
    lappend clock_added $inst
    return $inst
}

proc mean_centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set gate_registers {}
foreach action $clock_actions {
    lassign $action kind register target
    switch -- $kind {
        gate {
            dict lappend gate_registers $target [find_inst $register]
        }
        join {
            # Hang the register on the gate's leaf with the most room
            set best NULL
            set gate_net [[[find_inst $target] findITerm GCLK] getNet]
            foreach term [$gate_net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set leaf [[[$term getInst] findITerm X] getNet]
                if {$best eq "NULL" || [clock_net_loads $leaf] < [clock_net_loads $best]} {
                    set best $leaf
                }
            }
            if {$best eq "NULL" || [clock_net_loads $best] >= $clock_fanout} {
                error "eco: no leaf of $target has room for $register"
            }
            [[find_inst $register] findITerm CLK] connect $best
            dict set touched [$best getName] 1
        }
        root {
            # Take the leaf net of the nearest ungated register of the same clock that has room
            set inst [find_inst $register]
            lassign [centre $inst] x y
            set best NULL
            set best_distance 1e12
            foreach other [$db_block getInsts] {
                set term [$other findITerm CLK]
                if {$term eq "NULL" || [$other findITerm SCD] eq "NULL" || $other eq $inst} {
                    continue
                }
                set leaf [$term getNet]
                if {$leaf eq "NULL" || [clock_net_loads $leaf] >= $clock_fanout} {
                    continue
                }
                set driver [driver_of $leaf]
                if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                if {![string match *_${target} [$leaf getName]]} {
                    continue
                }
                lassign [centre $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                error "eco: no leaf of $target has room for $register"
            }
            [$inst findITerm CLK] connect $best
            dict set touched [$best getName] 1
            puts [format "flow: %s on %s, %.0f um away" $register [$best getName] $best_distance]
        }
    }
}

# Leaf buffers under each new gate, then the gate beside them
set leaf_count 0
set new_gates {}
dict for {gate_name registers} $gate_registers {
    set gate [find_inst $gate_name]
    lappend new_gates $gate
    set gate_net [odb::dbNet_create $db_block ${gate_name}_gclk]
    $gate_net setSigType CLOCK
    [$gate findITerm GCLK] connect $gate_net
    set sorted [lsort -real -index 0 [lmap register $registers {list [lindex [centre $register] 0] $register}]]
    set groups [expr {int(ceil([llength $sorted] / 3.0))}]
    set per_group [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $per_group} {
        set group [lmap item [lrange $sorted $start [expr {$start + $per_group - 1}]] {lindex $item 1}]
        set leaf [clock_cell $leaf_master eco_clkbuf_leaf_[incr leaf_count]]
        set leaf_net [odb::dbNet_create $db_block eco_clknet_leaf_$leaf_count]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $gate_net
        [$leaf findITerm X] connect $leaf_net
        foreach register $group {
            [$register findITerm CLK] connect $leaf_net
        }
        set_centre $leaf {*}[mean_centre $group]
    }
    set_centre $gate {*}[mean_centre $registers]
    # Test enable from the scan enable net of the nearest released gate
    set scan_net NULL
    set best_distance 1e12
    lassign [centre $gate] x y
    foreach other [$db_block getInsts] {
        if {[[$other getMaster] getName] ne "sg13g2_slgcp_1" || ![dict exists $released [$other getName]]} {
            continue
        }
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set scan_net [[$other findITerm SCE] getNet]
        }
    }
    [$gate findITerm SCE] connect $scan_net
    dict set touched [$scan_net getName] 1
}
puts "flow: [llength $new_gates] new clock gates with $leaf_count leaf buffers"

# Feed buffers: find the nets that feed the release's gates of the same registers' neighbours, one
# level up the tree, and the room that each has
set taps {}
foreach gate $new_gates {
    set registers [dict get $gate_registers [$gate getName]]
    set pattern [regsub {\\?\[\d+\\?\]\\?\[\d+\\?\].*$} [[lindex $registers 0] getName] {*}]
    foreach other [$db_block getInsts] {
        if {[[$other getMaster] getName] ne "sg13g2_slgcp_1" || ![dict exists $released [$other getName]]} {
            continue
        }
        set gate_net [[$other findITerm GCLK] getNet]
        set sample ""
        foreach term [$gate_net getITerms] {
            if {[$term isInputSignal]} {
                set leaf [[[$term getInst] findITerm X] getNet]
                foreach sink [$leaf getITerms] {
                    if {[$sink isInputSignal]} {
                        set sample [[$sink getInst] getName]
                        break
                    }
                }
                break
            }
        }
        if {![string match $pattern $sample]} {
            continue
        }
        set feed [driver_of [[$other findITerm CLK] getNet]]
        set tap [[[$feed getInst] findITerm A] getNet]
        dict set taps [$tap getName] $tap
    }
    break
}
if {![dict size $taps]} {
    error "eco: no released gate feed found for the new gates"
}
set room {}
dict for {name tap} $taps {
    lappend room [list [expr {$clock_fanout - [clock_net_loads $tap]}] $name]
}
puts "flow: feed taps with room: [join [lmap item $room {format {%s (%d)} [lindex $item 1] [lindex $item 0]}] {, }]"
set feeds [expr {int(ceil([llength $new_gates] / double($clock_fanout)))}]
set sorted_gates [lmap item [lsort -real -index 0 [lmap gate $new_gates {list [lindex [centre $gate] 0] $gate}]] \
    {lindex $item 1}]
set per_feed [expr {int(ceil([llength $new_gates] / double($feeds)))}]
set feed_count 0
for {set start 0} {$start < [llength $sorted_gates]} {incr start $per_feed} {
    set group [lrange $sorted_gates $start [expr {$start + $per_feed - 1}]]
    set feed [clock_cell $feed_master eco_clkbuf_feed_[incr feed_count]]
    set feed_net [odb::dbNet_create $db_block eco_clknet_feed_$feed_count]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    foreach gate $group {
        [$gate findITerm CLK] connect $feed_net
    }
    set_centre $feed {*}[mean_centre $group]
    # Tap the nearest net with room
    lassign [centre $feed] x y
    set best ""
    set best_distance 1e12
    dict for {name tap} $taps {
        if {[clock_net_loads $tap] >= $clock_fanout} {
            continue
        }
        lassign [centre [[driver_of $tap] getInst]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no feed tap has room for feed buffer $feed_count"
    }
    [$feed findITerm A] connect [dict get $taps $best]
    dict set touched $best 1
}
puts "flow: $feed_count feed buffers for the new gates"

# Legalize the new cells
detailed_placement
if {[llength $unplaced]} {
    puts "flow: [llength $unplaced] new cells had no placed neighbour: [lrange $unplaced 0 9]"
}

# Scan: trace the top's segment of each core chain back from its scan output
proc chain_segment {port_name} {
    global db_block
    set net [[$db_block findBTerm $port_name] getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return $flops
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "eco: scan path to $port_name ends undriven at [$net getName]"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return $flops
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    error "eco: scan path to $port_name does not end"
}

# Sort the new flops along rows that turn at the ends, and cut them into one run a chain
set chains {}
foreach {input output} [dict get $scan_chains core] {
    lappend chains [list $input $output [chain_segment $output]]
}
set band 20.0
set ordered {}
foreach name $scan_flops {
    set inst [find_inst $name]
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {lindex $item 2}]
set chain_count [llength $chains]
set runs {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set size [expr {[llength $ordered] / $chain_count + ($index < [llength $ordered] % $chain_count)}]
    lappend runs [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
}

# Give each run the chain whose top segment comes nearest to it, closest pairs first
set pairs {}
for {set run 0} {$run < $chain_count} {incr run} {
    lassign [mean_centre [lindex $runs $run]] x y
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set nearest 1e12
        set nearest_flop ""
        foreach flop [lindex $chains $chain 2] {
            lassign [centre $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_flop $flop
            }
        }
        lappend pairs [list $nearest $run $chain $nearest_flop]
    }
}
set run_chain {}
set chain_run {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance run chain flop
    if {[dict exists $run_chain $run] || [dict exists $chain_run $chain]} {
        continue
    }
    dict set run_chain $run [list $chain $flop]
    dict set chain_run $chain $run
}

# Splice each run into its chain ahead of the chosen flop, in the order of a nearest-neighbour walk
set added_per_chain {}
dict for {run choice} $run_chain {
    lassign $choice chain next_flop
    set scan_in_net [[$next_flop findITerm SCD] getNet]
    set previous [$scan_in_net getName]
    set left [lindex $runs $run]
    lassign [centre [[driver_of $scan_in_net] getInst]] x y
    set walk {}
    while {[llength $left]} {
        set best 0
        set best_distance 1e12
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [centre [lindex $left $index]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend walk $flop
        lassign [centre $flop] x y
    }
    set net $scan_in_net
    foreach flop $walk {
        [$flop findITerm SCD] connect $net
        dict set touched [$net getName] 1
        set net [[$flop findITerm Q] getNet]
    }
    [$next_flop findITerm SCD] disconnect
    [$next_flop findITerm SCD] connect $net
    dict set touched [$net getName] 1
    dict set added_per_chain [lindex $chains $chain 1] [llength $walk]
}

# Scan enable of each new flop from the nearest released scan flop
foreach name $scan_flops {
    set inst [find_inst $name]
    lassign [centre $inst] x y
    set best NULL
    set best_distance 1e12
    foreach other [$db_block getInsts] {
        if {[$other findITerm SCE] eq "NULL" || ![dict exists $released [$other getName]] ||
                [[$other getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$other findITerm SCE] getNet]
        }
    }
    [$inst findITerm SCE] connect $best
    dict set touched [$best getName] 1
}

# Report the chains as the release's stitching did, with the new flops added
set channel [open $release_stitch_log]
set counts {}
foreach line [split [read $channel] \n] {
    if {[regexp {^scan stitch: (scan_in\[\d+\]) to (scan_out\[\d+\]) on (\S+), (\d+) flops(.*)$} $line -> input \
            output domain flops rest]} {
        set added [expr {[dict exists $added_per_chain $output] ? [dict get $added_per_chain $output] : 0}]
        if {$added && [regexp {^ \((\d+) after (.*)\)$} $rest -> after block]} {
            set rest " ([expr {$after + $added}] after $block)"
        }
        set total [expr {$flops + $added}]
        puts "scan stitch: $input to $output on $domain, $total flops$rest"
        dict lappend counts $domain $total
    }
}
close $channel
dict for {domain totals} $counts {
    set totals [lsort -integer $totals]
    if {[llength $totals] > 1} {
        puts "scan stitch: $domain domain, [llength $totals] chains of [lindex $totals 0] to [lindex $totals end] flops"
    } else {
        puts "scan stitch: $domain domain, one chain of [lindex $totals 0] flops"
    }
}

# Repair slew, load and fanout on the new and touched nets, with the release's cells left as they are
set_dont_touch [dict keys $released]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
foreach name $stage_corners {
    puts [format "flow: patched and placed, %s corner setup %.3f ns, hold %.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
# Setup is repaired up to the release's slack of about 1.4 ns, and slew and load with a margin of 30%,
# because the patch's drive-1 cells come from a synthesis that saw them close together, and sign-off's
# extraction at the slow corner, with 12% more capacitance, timed their long wires 0.55 ns slower than
# this stage's nominal one. Only new cells can be sized, and the release's nets only buffered.
set eco_setup_margin 1.40
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
unset_dont_touch [dict keys $released]

# Route again the nets whose pins changed or moved
set rerouted 0
foreach inst [$db_block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $touched] {
    set net [$db_block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "flow: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
estimate_parasitics -global_routing
foreach name $stage_corners {
    puts [format "flow: ECO global route, %s corner setup %.3f ns, hold %.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
repair_antennas $antenna_cell -ratio_margin 30
write_db $out/eco_global.odb

# Route in detail, then mend the antennas that remain
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/eco_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/reports/eco_antennas.rpt]} {incr round} {
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/reports/eco_route_drc.rpt -verbose 1
}

# Time the routed wires as extracted
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route.spef
read_spef $out/route.spef
foreach name $stage_corners {
    puts [format "flow: ECO routed, %s corner setup %.3f ns, hold %.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# Repair once more on the extracted wires where the patch's paths fall short of the margin
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < 0} {
    set_dont_touch [dict keys $released]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    unset_dont_touch [dict keys $released]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/reports/eco_route_drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas -report_file $out/reports/eco_antennas.rpt]} {incr round} {
        repair_antennas $antenna_cell -ratio_margin 30
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $out/reports/eco_route_drc.rpt -verbose 1
    }
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out/route.spef
    read_spef $out/route.spef
    foreach name $stage_corners {
        puts [format "flow: ECO routed and repaired, %s corner setup %.3f ns, hold %.3f ns" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

# Fill the rows without decap cells and join the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Give the release's cells back their placement status, and save the stage
foreach inst [$db_block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus [dict get $released [$inst getName]]
    }
}
write_db $out/route.odb
write_def $out/route.def

# List the cells that the ECO added, fill aside, for the picture
set channel [open $out/reports/eco_added.txt w]
foreach inst [$db_block getInsts] {
    if {![dict exists $released [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel
