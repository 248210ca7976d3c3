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

# Take the release's own worst setup slack, routed and placed, as the bound of the repair below
read_spef $::env(ECO_RELEASE_SPEF)
set release_routed [worst_slack -max]
estimate_parasitics -placement
set release_placed [worst_slack -max]
puts [format "flow: release's worst setup slack %.3f ns routed, %.3f ns placed" $release_routed $release_placed]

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
# because they would pull every cell to the middle of the block.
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
# Each new clock gate drives its registers through leaf buffers of three flops or fewer, and the gates
# hang in eights on feed buffers of their own, so that no clock net passes the fanout limit of 8.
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

# Return the input port that a clock net comes from and the gates on the way, through buffers
proc clock_origin {net} {
    set gates {}
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $gates]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

# List the released nets of the tree below a root net, with their driver, its place, and whether they
# drive anything but buffers. The walk passes buffers, not gates.
proc tree_nets {root} {
    global released
    set found {}
    set queue [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] ok x y
        } else {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
        }
        set leaf 0
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal]} {
                continue
            }
            if {![dict exists $released [$inst getName]] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set leaf 1
                continue
            }
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
        lappend found [list $net $driver $x $y $leaf]
    }
    return $found
}

set gate_registers {}
set gate_trees {}
foreach action $clock_actions {
    lassign $action kind register target
    switch -- $kind {
        gate {
            dict lappend gate_registers $target [find_inst $register]
        }
        tree {
            dict set gate_trees $register $target
        }
        join {
            # Hang the register on the nearest leaf below the gate that has room
            set inst [find_inst $register]
            lassign [centre $inst] x y
            set best NULL
            set best_distance 1e12
            foreach entry [tree_nets [[[find_inst $target] findITerm GCLK] getNet]] {
                lassign $entry net driver net_x net_y leaf
                set distance [expr {abs($net_x / $units - $x) + abs($net_y / $units - $y)}]
                if {$leaf && $distance < $best_distance && [clock_net_loads $net] < $clock_fanout} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                error "eco: no leaf of $target has room for $register"
            }
            [$inst findITerm CLK] connect $best
            dict set touched [$best getName] 1
            puts [format "flow: %s on %s below %s, %.0f um away" $register [$best getName] $target $best_distance]
        }
        root {
            # Take the leaf net of the nearest ungated register of the same clock port that has room
            set inst [find_inst $register]
            lassign [centre $inst] x y
            set best NULL
            set best_distance 1e12
            foreach other [$db_block getInsts] {
                set term [$other findITerm CLK]
                if {$term eq "NULL" || [$other findITerm SCD] eq "NULL" || $other eq $inst} {
                    continue
                }
                lassign [centre $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                set leaf [$term getNet]
                if {$distance >= $best_distance || $leaf eq "NULL" || [clock_net_loads $leaf] >= $clock_fanout} {
                    continue
                }
                set driver [driver_of $leaf]
                if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                if {[clock_origin $leaf] ne [list $target {}]} {
                    continue
                }
                set best $leaf
                set best_distance $distance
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

# Return the clock and the late arrival of its rising edge at a pin at the slow corner, or nothing
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp {\((\S+) \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> clock late]} {
        return [list $clock $late]
    }
    return {}
}

# Mean arrival of each clock at the release's flops, clock gates and macros left out
proc release_flop_means {} {
    global released
    set sums {}
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![dict exists $released [$inst getName]] || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        set arrival [rise_arrival $pin]
        if {[llength $arrival]} {
            lassign $arrival clock late
            dict update sums $clock entry {
                lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
                set entry [list [expr {$sum + $late}] [expr {$count + 1}]]
            }
        }
    }
    set means {}
    dict for {clock entry} $sums {
        dict set means $clock [expr {[lindex $entry 0] / [lindex $entry 1]}]
    }
    return $means
}

# Feed buffers: the new gates in eights by place, each feed tapping the tree net within reach that
# brings the clock edge to the first flop of its gates nearest to the release flops' mean arrival.
# Candidates are ranked by the arrival at the tap plus an estimate for the branch and the wire, and the
# best few are timed in place, as the clock tree stage taps its early pins. A second round ranks them
# again with the delay that the first round saw behind the tap.
set gates_of_tree {}
foreach gate $new_gates {
    if {![dict exists $gate_trees [$gate getName]]} {
        error "eco: the patch names no tree for [$gate getName]"
    }
    dict lappend gates_of_tree [dict get $gate_trees [$gate getName]] $gate
}
if {[llength $new_gates]} {
    estimate_parasitics -placement
    set flop_means [release_flop_means]
}
set feed_count 0
dict for {source gates} $gates_of_tree {
    if {[$db_block findBTerm $source] ne "NULL"} {
        set root [[$db_block findBTerm $source] getNet]
    } else {
        set root [[[find_inst $source] findITerm GCLK] getNet]
    }
    set tree [tree_nets $root]
    set feeds [expr {int(ceil([llength $gates] / double($clock_fanout)))}]
    set per_feed [expr {int(ceil([llength $gates] / double($feeds)))}]
    set sorted [lmap item [lsort -real -index 0 [lmap gate $gates {list [lindex [centre $gate] 0] $gate}]] \
        {lindex $item 1}]
    for {set start 0} {$start < [llength $sorted]} {incr start $per_feed} {
        set group [lrange $sorted $start [expr {$start + $per_feed - 1}]]
        set feed [clock_cell $feed_master eco_clkbuf_feed_[incr feed_count]]
        set feed_net [odb::dbNet_create $db_block eco_clknet_feed_$feed_count]
        $feed_net setSigType CLOCK
        [$feed findITerm X] connect $feed_net
        foreach gate $group {
            [$gate findITerm CLK] connect $feed_net
        }
        set_centre $feed {*}[mean_centre $group]
        set input [$feed findITerm A]
        set measured [get_pins [[lindex [dict get $gate_registers [[lindex $group 0] getName]] 0] getName]/CLK]

        # Tree nets within reach that still have room, with their clock and arrival
        lassign [centre $feed] feed_x feed_y
        set candidates {}
        foreach entry $tree {
            lassign $entry net driver x y leaf
            set distance [expr {abs($x / $units - $feed_x) + abs($y / $units - $feed_y)}]
            if {$driver eq "NULL" || $distance > $tap_reach || [clock_net_loads $net] >= $clock_fanout} {
                continue
            }
            set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
            if {[llength $arrival]} {
                lappend candidates [list $net {*}$arrival $distance]
            }
        }
        if {![llength $candidates]} {
            error "eco: no tree net below $source within $tap_reach um has room for feed buffer $feed_count"
        }
        set clock [lindex $candidates 0 1]
        if {![dict exists $flop_means $clock]} {
            error "eco: no released flop is clocked by $clock"
        }
        set target [dict get $flop_means $clock]

        # Time the best candidates in place
        set behind 0.45
        set best {}
        set timed {}
        for {set round 0} {$round < 2} {incr round} {
            set ranked {}
            foreach candidate $candidates {
                lassign $candidate net clock arrival distance
                if {![dict exists $timed [$net getName]]} {
                    set guess [expr {$arrival + $behind + 0.0006 * $distance}]
                    lappend ranked [list [expr {abs($guess - $target)}] {*}$candidate]
                }
            }
            set seen {}
            foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
                lassign $entry miss net clock arrival distance
                $input connect $net
                estimate_parasitics -placement
                set reached [lindex [rise_arrival $measured] 1]
                $input disconnect
                dict set timed [$net getName] 1
                if {$reached eq ""} {
                    continue
                }
                lappend seen [expr {$reached - $arrival - 0.0006 * $distance}]
                if {![llength $best] || abs($reached - $target) < abs([lindex $best 0] - $target)} {
                    set best [list $reached $net]
                }
            }
            if {[llength $seen]} {
                set behind [expr {[tcl::mathop::+ {*}$seen] / [llength $seen]}]
            }
        }
        if {![llength $best]} {
            error "eco: no tree net below $source brings the clock to feed buffer $feed_count"
        }
        lassign $best reached net
        $input connect $net
        dict set touched [$net getName] 1
        puts [format "flow: feed buffer %d of %d gates on %s, first flop clocked at %.3f ns for %.3f ns" \
            $feed_count [llength $group] [$net getName] $reached $target]
    }
}
puts "flow: $feed_count feed buffers for the new gates"

# Legalize the new cells
detailed_placement
if {[llength $unplaced]} {
    puts "flow: [llength $unplaced] new cells had no placed neighbour: [lrange $unplaced 0 9]"
}

# Scan: trace this level's segment of a chain back from its scan output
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

# Name the scan domain of a flop by the gates and the port that its clock comes through, as the
# stitching does
proc flop_domain {inst} {
    global scan_domains scan_gate_domains
    lassign [clock_origin [[$inst findITerm CLK] getNet]] port gates
    foreach gate $gates {
        foreach {pattern domain} $scan_gate_domains {
            if {[string match $pattern $gate]} {
                return $domain
            }
        }
    }
    if {[dict exists $scan_domains $port]} {
        return [dict get $scan_domains $port]
    }
    error "eco: [$inst getName] is clocked from no port that has scan chains"
}

set flops_of_domain {}
foreach name $scan_flops {
    set inst [find_inst $name]
    dict lappend flops_of_domain [flop_domain $inst] $inst
}
set band 20.0
set added_per_chain {}
dict for {domain flops} $flops_of_domain {
    # Take the chains of the domain that have flops of this level to splice ahead of
    set chains {}
    foreach {input output} [dict get $scan_chains $domain] {
        set segment [chain_segment $output]
        if {[llength $segment]} {
            lappend chains [list $input $output $segment]
        }
    }
    if {![llength $chains]} {
        error "eco: no chain of the $domain domain has a flop of $block to splice the new flops ahead of"
    }

    # Sort the new flops along rows that turn at the ends, and cut them into one run a chain
    set ordered {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {lindex $item 2}]
    set run_count [expr {min([llength $chains], [llength $ordered])}]
    set runs {}
    set start 0
    for {set index 0} {$index < $run_count} {incr index} {
        set size [expr {[llength $ordered] / $run_count + ($index < [llength $ordered] % $run_count)}]
        lappend runs [lrange $ordered $start [expr {$start + $size - 1}]]
        incr start $size
    }

    # Give each run the chain whose segment comes nearest to it, closest pairs first
    set pairs {}
    for {set run 0} {$run < $run_count} {incr run} {
        lassign [mean_centre [lindex $runs $run]] x y
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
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
    dict for {run choice} $run_chain {
        lassign $choice chain next_flop
        set scan_in_net [[$next_flop findITerm SCD] getNet]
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
# Setup is repaired up to 1.4 ns, and slew and load with a margin of 30%, because the patch's drive-1
# cells come from a synthesis that saw them close together, and sign-off's extraction at the slow
# corner, with 12% more capacitance, timed their long wires 0.55 ns slower than this stage's nominal
# one. Where the release's own slack is less, the margin stops there, so that repair does not work on
# the release's paths. Only new cells can be sized, and the release's nets only buffered.
set eco_setup_margin [expr {max(0.0, min(1.40, $release_placed))}]
set eco_routed_margin [expr {max(0.0, min(1.40, $release_routed))}]
puts [format "flow: setup repaired up to %.3f ns placed, %.3f ns routed" $eco_setup_margin $eco_routed_margin]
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
if {[worst_slack -max] < $eco_routed_margin || [worst_slack -min] < 0} {
    set_dont_touch [dict keys $released]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_routed_margin -repair_tns 100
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
