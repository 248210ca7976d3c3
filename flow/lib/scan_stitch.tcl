# Scan chain stitching by location

set db_block [ord::get_db_block]

# Name the clock domain of a flop by walking its clock back through gates and buffers to a port
proc clock_domain {inst} {
    global db_block scan_domains scan_gate_domains
    set net [[$inst findITerm CLK] getNet]
    set via_gate ""
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "INPUT"} {
                continue
            }
            set root [$port getName]
            if {$via_gate ne ""} {
                return $via_gate
            }
            return [expr {[dict exists $scan_domains $root] ? [dict get $scan_domains $root] : ""}]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        foreach {pattern domain} $scan_gate_domains {
            if {$via_gate eq "" && [string match $pattern [$cell getName]]} {
                set via_gate $domain
            }
        }
        set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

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

# Cut each domain's path into its chains and join Q to the next SCD
foreach {domain ports} $scan_chains {
    if {![dict exists $flops_of $domain]} {
        error "scan stitch: no scan flop is on the $domain domain"
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_of $domain]]] {
        lindex $entry 2
    }]
    set chains [expr {[llength $ports] / 2}]
    set length [expr {([llength $ordered] + $chains - 1) / $chains}]
    set first 0
    foreach {in_port out_port} $ports {
        set chain [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length

        # Keep a synchronizer's first stage off the end of a chain
        set end [expr {[llength $chain] - 1}]
        if {[string match $scan_sync_first [[lindex $chain $end] getName]]} {
            set swap $end
            while {$swap > 0 && [string match $scan_sync_first [[lindex $chain $swap] getName]]} {
                incr swap -1
            }
            set chain [lreplace [lreplace $chain $end $end [lindex $chain $swap]] $swap $swap [lindex $chain $end]]
        }

        set net [[$db_block findBTerm $in_port] getNet]
        foreach flop $chain {
            [$flop findITerm SCD] connect $net
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $db_block "[string map {. _ / _ $ _ \[ _ \] _} [$flop getName]]_scan"]
            }
            set net [$q getNet]
        }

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
    }
}
