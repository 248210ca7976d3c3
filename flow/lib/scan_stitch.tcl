# Scan chain stitching by location

set db_block [ord::get_db_block]

# Sort the scan flops of each domain along rows that turn at the ends, 20 um high
set band [expr {20 * [$db_block getDbUnitsPerMicron]}]
set flops_of {}
foreach inst [$db_block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set domain [clock_domain $inst]
    if {![dict exists $scan_chains $domain]} {
        error "scan stitch: [$inst getName] is on no clock domain that has chains"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend flops_of $domain [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# Keep a synchronizer's first stage off the end of a chain by swapping it with the nearest flop before
# it that is not one
proc settle_end {chain} {
    global scan_sync_first
    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap > 0 && [string match $scan_sync_first [[lindex $chain $swap] getName]]} {
        incr swap -1
    }
    if {$swap == $end || [string match $scan_sync_first [[lindex $chain $swap] getName]]} {
        return $chain
    }
    return [lreplace [lreplace $chain $end $end [lindex $chain $swap]] $swap $swap [lindex $chain $end]]
}

# Join the flops Q to the next SCD from a net on, and return the net of the last Q
proc stitch_from {net chain} {
    global db_block
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $db_block "[string map {. _ / _ $ _ \[ _ \] _} [$flop getName]]_scan"]
        }
        set net [$q getNet]
    }
    return $net
}

# Read the chain lengths that each hardened block's stitching recorded
set block_chains {}
foreach {master file} $block_scan_chains {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line in_pin out_pin domain length
        dict set block_chains $master $in_pin [list $out_pin $domain $length]
    }
    close $channel
}

# Find the block scan input that a scan input port drives, directly or through the buffers that
# placement put on the long wire
proc block_pin_of {port} {
    global db_block block_chains
    set net [[$db_block findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$master isBlock] && [dict exists $block_chains [$master getName] [[$pin getMTerm] getName]]} {
                return $pin
            }
            if {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            break
        }
        set net [[$buffer findITerm X] getNet]
    }
    return NULL
}

# Return the buffers that placement put between a block's scan output and the scan output port,
# failing where the port has another driver
proc buffers_to_port {block_pin port} {
    global db_block
    set net [[$db_block findBTerm $port] getNet]
    set buffers {}
    while {$net ne [$block_pin getNet]} {
        set driver NULL
        foreach pin [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "scan stitch: $port is not driven by the scan output of [[$block_pin getInst] getName]"
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

set chain_lengths {}
foreach {domain ports} $scan_chains {
    if {![dict exists $flops_of $domain]} {
        error "scan stitch: no scan flop is on the $domain domain"
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_of $domain]]] {
        lindex $entry 2
    }]

    # Share the domain's flops, the blocks' chains included, evenly among its chains
    set through {}
    set total [llength $ordered]
    foreach {in_port out_port} $ports {
        set pin [block_pin_of $in_port]
        if {$pin ne "NULL"} {
            set block_chain [dict get $block_chains [[[$pin getInst] getMaster] getName] [[$pin getMTerm] getName]]
            lassign $block_chain block_out block_domain block_length
            if {$block_domain ne $domain} {
                error "scan stitch: $in_port enters a $block_domain chain of [[$pin getInst] getName] on $domain"
            }
            set out_pin [[$pin getInst] findITerm $block_out]
            dict set through $in_port [list $out_pin $block_length [buffers_to_port $out_pin $out_port]]
            incr total $block_length
        }
    }
    set chain_count [expr {[llength $ports] / 2}]
    set target [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]

    # Give each block chain a segment of the flops nearest to the block's scan output, walked from the
    # pin outwards. The segment follows the block, so that the block's inputs stay as synthesis left them.
    set segments {}
    set index 0
    foreach {in_port out_port} $ports {
        if {![dict exists $through $in_port]} {
            continue
        }
        lassign [dict get $through $in_port] pin block_length buffers
        set want [expr {max(0, $target + ($index < $extra) - $block_length)}]
        incr index
        lassign [$pin getAvgXY] found pin_x pin_y
        set by_distance [lsort -integer -index 0 [lmap flop $ordered {
            lassign [$flop getLocation] x y
            list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop
        }]]
        set pool [lmap entry [lrange $by_distance 0 [expr {$want - 1}]] {lindex $entry 1}]
        set ordered [lmap flop $ordered {
            if {$flop in $pool} continue
            set flop
        }]
        set x $pin_x
        set y $pin_y
        set walk {}
        while {[llength $pool]} {
            set best 0
            set best_distance -1
            for {set k 0} {$k < [llength $pool]} {incr k} {
                lassign [[lindex $pool $k] getLocation] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set flop [lindex $pool $best]
            set pool [lreplace $pool $best $best]
            lassign [$flop getLocation] x y
            lappend walk $flop
        }
        dict set segments $in_port [settle_end $walk]
    }

    # Cut the rest of the domain's path into its own chains
    set own_count [expr {$chain_count - [dict size $through]}]
    set length [expr {$own_count ? ([llength $ordered] + $own_count - 1) / $own_count : 0}]
    set first 0
    foreach {in_port out_port} $ports {
        set net [[$db_block findBTerm $in_port] getNet]
        if {[dict exists $through $in_port]} {
            lassign [dict get $through $in_port] pin block_length buffers
            set segment [dict get $segments $in_port]

            # Drop the buffers of the long wire, which now starts at the segment's end, and hand the scan
            # output port to that end. Where the block drives the port directly, its pins move to a net of
            # their own first, because a net left with the port's name would be written as the port.
            if {[llength $segment]} {
                set out_term [$db_block findBTerm $out_port]
                set old_nets [list [$out_term getNet]]
                foreach buffer $buffers {
                    lappend old_nets [[$buffer findITerm X] getNet]
                    odb::dbInst_destroy $buffer
                }
                set block_net [$pin getNet]
                if {[llength [$block_net getBTerms]]} {
                    set block_net [odb::dbNet_create $db_block \
                        [string map {/ _ \[ _ \] _} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]
                    foreach other [[$pin getNet] getITerms] {
                        $other disconnect
                        $other connect $block_net
                    }
                }
                $out_term connect [stitch_from $block_net $segment]
                foreach old_net [lsort -unique $old_nets] {
                    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
                        odb::dbNet_destroy $old_net
                    }
                }
            }
            set flops [expr {$block_length + [llength $segment]}]
            puts "scan stitch: $in_port to $out_port on $domain, $flops flops\
                ([llength $segment] after [[$pin getInst] getName] [[$pin getMTerm] getName])"
            lappend chain_lengths $in_port $out_port $domain $flops
            continue
        }
        set chain [settle_end [lrange $ordered $first [expr {$first + $length - 1}]]]
        incr first $length
        set net [stitch_from $net $chain]

        # Hand the scan output from its tie to the chain, and drop the tie's buffer
        set out_term [$db_block findBTerm $out_port]
        set old_net [$out_term getNet]
        $out_term connect $net
        if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
            foreach pin [$old_net getITerms] {
                if {[$pin isOutputSignal] && [llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy [$pin getInst]
                }
            }
            if {![llength [$old_net getITerms]]} {
                odb::dbNet_destroy $old_net
            }
        }
        puts "scan stitch: $in_port to $out_port on $domain, [llength $chain] flops"
        lappend chain_lengths $in_port $out_port $domain [llength $chain]
    }
    if {$first < [llength $ordered]} {
        error "scan stitch: [expr {[llength $ordered] - $first}] flops of the $domain domain are on no chain"
    }
}

# Report the spread of each domain and record the chains for the level above
set channel [open $out/reports/scan_chains.txt w]
set spread {}
foreach {in_port out_port domain flops} $chain_lengths {
    puts $channel "$in_port $out_port $domain $flops"
    dict lappend spread $domain $flops
}
close $channel
dict for {domain lengths} $spread {
    set lengths [lsort -integer $lengths]
    if {[llength $lengths] == 1} {
        puts "scan stitch: $domain domain, one chain of $lengths flops"
    } else {
        puts "scan stitch: $domain domain, [llength $lengths] chains of [lindex $lengths 0] to\
            [lindex $lengths end] flops"
    }
}
