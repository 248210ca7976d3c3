# Floorplan procedures

# Return the one macro instance whose name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Return port names in bit order, failing on a pattern that matches nothing
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "floorplan: no port matches $pattern"
        }
        set group {}
        foreach port $ports {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Place ports in a row along the south or north edge, alternating the layers
proc place_edge_row {names edge x_start pitch} {
    global pin_layers pin_size die_area
    set y [expr {$edge eq "south" ? [lindex $die_area 1] : [lindex $die_area 3]}]
    set index 0
    foreach name $names {
        set x [expr {$x_start + $index * $pitch}]
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size $pin_size -force_to_die_boundary
        incr index
    }
    return [expr {$x_start + ($index - 1) * $pitch}]
}

# Place ports in a column along the west or east edge, alternating the layers
proc place_side_column {names edge y_start pitch layers} {
    global pin_size die_area
    set x [expr {$edge eq "west" ? [lindex $die_area 0] : [lindex $die_area 2]}]
    set index 0
    foreach name $names {
        set y [expr {$y_start + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [lindex $pin_size 1] [lindex $pin_size 0]] -force_to_die_boundary
        incr index
    }
    return [expr {$y_start + ($index - 1) * $pitch}]
}

# Snap a coordinate down to the site grid
proc on_sites {x} {
    global site_width
    expr {floor($x / $site_width + 1e-6) * $site_width}
}

# Name the clock domain of a flop by walking its clock back through gates and buffers to a port
proc clock_domain {inst} {
    global scan_domains scan_gate_domains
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
