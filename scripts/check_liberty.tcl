# Liberty model of the top against flat timing

proc fail {message} {
    puts "check_liberty: ERROR $message"
    puts "check_liberty: FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Take the corner, the model, the constraints and the flat run of the same corner
set corner [setting LIBERTY_CORNER slow]
set model [setting LIBERTY_MODEL build/imola_evb/views/imola_evb_$corner.lib]
set sdc_file [setting LIBERTY_SDC constraints/imola_evb.func.sdc]
set flat [setting LIBERTY_FLAT build/checks/flat_timing/final/func/$corner]
set out [setting LIBERTY_OUT build/checks/liberty/$corner]
set interpolation [setting LIBERTY_INTERPOLATION 0.030]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![info exists cell_corner($corner)]} {
    fail "corner $corner is none of slow, typ and fast"
}
set cells [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach file [list $model $sdc_file $cells $flat/ports.tsv $flat/reference.tsv $flat/clock_arrival.tsv] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $out
puts "check_liberty: $corner corner, model $model against the flat run in $flat"

# Read the flat run's port slack, its reference of the port budgets and its clock arrivals
proc table {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    return [lmap line [lrange $lines 1 end] {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        set row
    }]
}
set flat_ports [table $flat/ports.tsv]
set flat_reference {}
foreach row [table $flat/reference.tsv] {
    foreach side {max min} key {late_ns early_ns} {
        if {![string is double -strict [dict get $row $key]]} {
            fail "$flat/reference.tsv has no $key for [dict get $row clock]"
        }
        dict set flat_reference [dict get $row clock] $side [dict get $row $key]
    }
    dict set flat_reference [dict get $row clock] pin [dict get $row pin]
}
foreach clock {core_clk link_clk} {
    if {![dict exists $flat_reference $clock]} {
        fail "$flat/reference.tsv has no reference for $clock"
    }
}
if {![llength $flat_ports]} {
    fail "$flat/ports.tsv holds no port"
}

# Read the cells for the port drivers, and the model
read_liberty $cells
read_liberty $model
set lib_cells [get_lib_cells -quiet */imola_evb]
if {[llength $lib_cells] != 1} {
    fail "$model holds [llength $lib_cells] cells named imola_evb"
}
set lib_cell [lindex $lib_cells 0]

# Write a wrapper whose only instance is the model, with the block's port names
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend widths $base $bit
    } else {
        dict set directions $name [get_property $pin direction]
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    if {$direction ni {input output}} {
        fail "pin $name of the model is $direction"
    }
    set range ""
    if {[dict exists $widths $name]} {
        set bits [lsort -integer [dict get $widths $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "    $direction $range$name;"
    lappend connections "        .$name\($name\)"
}
set channel [open $out/wrapper.v w]
puts $channel "module imola_evb_wrapper ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    imola_evb u_block (\n[join $connections ,\n]\n    );"
puts $channel "endmodule"
close $channel
read_verilog $out/wrapper.v
if {![link_design imola_evb_wrapper]} {
    fail "the wrapper of the model does not link"
}
puts "check_liberty: wrapper with [dict size $directions] ports, [llength [get_ports *]] bits, in $out/wrapper.v"

# Read a clock pin's insertion from the model's clock tree path table, at the pin's slew
proc insertion {file pin type slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        fail "$file has no pin $pin"
    }
    set end [string first "\n    pin(" $text $start+1]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern "timing_type : $type;"
    append pattern {\s*cell_rise\((\w+)\) \{([^\}]*)\}}
    if {![regexp $pattern $block -> template table]} {
        fail "pin $pin of $file has no $type table"
    }
    set pattern "lu_table_template\\($template\\) "
    append pattern {\{[^\}]*index_1\("([^"]*)"\)}
    if {![regexp {index_1\("([^"]*)"\)} $table -> index] && ![regexp $pattern $text -> index]} {
        fail "$file has no index for template $template"
    }
    regexp {values\("([^"]*)"\)} $table -> values
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        fail "the $type table of pin $pin of $file does not read"
    }
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $slew > [lindex $index $at+1]} {incr at} {}
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Take the model's own reference of the budgets
# The model folds each register's clock arrival into its arcs, and gives the range of those arrivals
# as its clock tree paths. Alone, a budget that counts from the mean arrival at the registers would
# count from the arrival at the model's clock pin plus the middle of that range. That reference is
# only reported, because it differs from the flat run's by how the registers' arrivals spread.
proc model_reference {clock side} {
    global model clock_range
    set pin [get_pins u_block/$clock]
    set arrival [get_property $pin arrival_${side}_rise]
    set slew [get_property $pin slew_${side}_rise]
    set low [insertion $model $clock min_clock_tree_path $slew]
    set high [insertion $model $clock max_clock_tree_path $slew]
    set clock_range($clock) [list $low $high]
    return [expr {$arrival + ($low + $high) / 2}]
}

# Count the budgets from the flat run's reference, its late arrival for setup and early for hold
proc reference {clock side} {
    global flat_reference
    if {![dict exists $flat_reference $clock $side]} {
        fail "the flat run gives no reference for the budgets of $clock"
    }
    return [dict get $flat_reference $clock $side]
}

# Stand in for the sign-off helper, whose registers are inside the model, once the SDC has read it
rename ::source ::model_source
proc ::source {args} {
    set result [uplevel 1 [list ::model_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            return [list -clock $clock -model_reference]
        }
    }
    return $result
}

# Shift the delays that count from the mean arrival by the flat run's reference
# The timer takes a reference pin's late arrival for the delays of setup paths and its early arrival
# for those of hold paths, at inputs and outputs alike, so the wrapper gives each side its own delay.
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::model_$command
    proc ::$command {args} [format {
        set index [lsearch -exact $args -model_reference]
        if {$index < 0} {
            tailcall ::model_%1$s {*}$args
        }
        set args [lreplace $args $index $index]
        set clock [lindex $args [lsearch -exact $args -clock]+1]
        set value ""
        set skip 0
        foreach word $args {
            if {$skip} {
                set skip 0
            } elseif {$word in {-clock -reference_pin}} {
                set skip 1
            } elseif {[string is double -strict $word]} {
                set value $word
                break
            }
        }
        if {$value eq ""} {
            fail "%1$s $args has no delay"
        }
        set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
        if {![llength $sides]} {
            set sides {max min}
        }
        set words [lsearch -all -inline -not -regexp $args {^-(max|min)$}]
        foreach side $sides {
            set shift [reference $clock $side]
            set shifted [expr {"%1$s" eq "set_input_delay" ? $value + $shift : $value - $shift}]
            set index [lsearch -exact $words $value]
            ::model_%1$s {*}[lreplace $words $index $index $shifted] -$side
        }
    } $command]
}

# Stand in for the clocks generated inside the block
# A clock on an inner pin has no pin in the model. A clock generated from it, one for one, on a port
# takes the inner clock's source and edges, and its latency from the model's arc to that port.
rename ::create_generated_clock ::model_create_generated_clock
proc ::create_generated_clock {args} {
    global inner_clocks
    set name [lindex $args [lsearch -exact $args -name]+1]
    set targets [lindex $args end]
    if {![llength $targets]} {
        dict set inner_clocks $name $args
        puts "check_liberty: clock $name is generated inside the model and stands in for its port clocks"
        return
    }
    set index [lsearch -exact $args -master_clock]
    if {$index >= 0 && [dict exists $inner_clocks [lindex $args $index+1]]} {
        set inner [dict get $inner_clocks [lindex $args $index+1]]
        if {[lindex $args [lsearch -exact $args -divide_by]+1] ne "1" || [lsearch -exact $args -divide_by] < 0} {
            fail "clock $name is generated from [lindex $args $index+1] other than one for one"
        }
        set source [lindex $inner [lsearch -exact $inner -source]+1]
        set waveform [lrange $inner [lsearch -exact $inner -source]+2 end-1]
        set args [list -name $name -source $source {*}$waveform $targets]
    }
    tailcall ::model_create_generated_clock {*}$args
}
set inner_clocks {}

# Note the ports whose bound ignores the clock latency
# The model's checks hold the capture register's clock arrival, which such a bound leaves out, so
# these ports are listed beside the comparison, not in it.
rename ::set_max_delay ::model_set_max_delay
proc ::set_max_delay {args} {
    global latency_free
    set index [lsearch -exact $args -from]
    if {"-ignore_clock_latency" in $args && $index >= 0} {
        foreach object [lindex $args $index+1] {
            if {[sta::object_type $object] eq "Port"} {
                lappend latency_free [get_full_name $object]
            }
        }
    }
    tailcall ::model_set_max_delay {*}$args
}
set latency_free {}

# Read the block's constraints on the wrapper, with the clocks propagated
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Give the AXI ports the AXI clock's period back
# The model checks the AXI registers at every edge of the core clock, while the AXI clock that the gate
# makes has every second one, so paths between the forwarded clock and the core clock get two core periods.
set_multicycle_path -setup -end 2 -from [get_clocks axi_clk_out] -to [get_clocks core_clk]
set_multicycle_path -hold -end 1 -from [get_clocks axi_clk_out] -to [get_clocks core_clk]
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks axi_clk_out]
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks axi_clk_out]

# Take the model's own reference beside the flat run's
# Report the clocks before the first arrival is read, which crashes this sta otherwise.
report_clock_properties > $out/clocks.rpt
set shares {}
foreach clock {core_clk link_clk} {
    foreach side {max min} {
        set own($side) [model_reference $clock $side]
        dict set shares $clock $side [expr {[reference $clock $side] - $own($side)}]
    }
    lassign $clock_range($clock) low high
    puts [format "check_liberty: budgets of %s count from the flat run's %s, %.3f ns late and %.3f ns early" \
        $clock [dict get $flat_reference $clock pin] [reference $clock max] [reference $clock min]]
    puts [format "check_liberty:   the model's own reference, its clock pin plus the middle of its insertion %.3f to %.3f ns, is %.3f ns late and %.3f ns early, %+.3f and %+.3f ns from the flat run's" \
        $low $high $own(max) $own(min) [expr {-[dict get $shares $clock max]}] [expr {-[dict get $shares $clock min]}]]
}

# Take the limits
# With the budgets counted from the same arrival on both sides, the difference is what the model folds.
# It folds each register's clock arrival into its arcs, so it can't credit the clock path that the
# forwarded AXI clock shares with the AXI registers, which the flat run credits up to the late-early
# spread of that path. That makes the model pessimistic only. The tables' interpolation between their
# slew and load points can go either way. Slices' views timed with other parasitics than the flat run's
# are left outside the limits on purpose, because an integrator would have to add that margin.
set spread ""
foreach row [table $flat/clock_arrival.tsv] {
    if {[dict get $row registers] eq "axi_clk"} {
        set spread [dict get $row spread_max_ns]
    }
}
if {![string is double -strict $spread]} {
    fail "$flat/clock_arrival.tsv gives no late-early spread at the AXI registers"
}
set optimistic_limit $interpolation
set pessimistic_limit [expr {$spread + $interpolation}]
puts [format "check_liberty: limits: model slack at most %.3f ns above the flat slack, for the tables, and at most %.3f ns below it, the late-early spread %.3f ns at the AXI registers and %.3f ns for the tables" \
    $optimistic_limit $pessimistic_limit $spread $interpolation]

# Worst slack of the paths from or to a port of the wrapper, and the clock of its delay
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    set clock ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set object [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
            set clock [expr {$object eq "" ? "" : [get_name $object]}]
        }
    }
    if {$worst eq "" || abs($worst) > 1e6} {
        return [list none ""]
    }
    return [list [format %.4f $worst] $clock]
}

# Share of the model's own reference in a port's difference
# A later reference gives an input less setup slack and more hold slack, and an output the reverse.
proc share {clock direction check} {
    global shares
    if {![dict exists $shares $clock]} {
        return 0.0
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set sign [expr {($direction eq "input") == ($check eq "setup") ? 1 : -1}]
    return [expr {$sign * [dict get $shares $clock $side]}]
}

# Compare the setup and hold slack of every port
set channel [open $out/ports.tsv w]
puts $channel [join {port direction check clock flat_ns model_ns difference_ns result reference_share_ns
    difference_from_model_reference_ns} \t]
set compared 0
set compared_ports {}
set failed 0
set kinds {}
set extremes {}
set flat_names {}
set pathless {}
foreach row $flat_ports {
    set port [dict get $row port]
    set direction [dict get $row direction]
    lappend flat_names $port
    dict set pathless $port 0
    if {[get_ports -quiet $port] eq ""} {
        puts "check_liberty: FAIL port $port of the block is missing from the model"
        incr failed
        continue
    }
    foreach check {setup hold} delay {max min} {
        set flat_slack [dict get $row ${check}_ns]
        lassign [port_slack $port $direction $delay] model_slack clock
        set difference [expr {"none" in [list $flat_slack $model_slack] ? "" : $model_slack - $flat_slack}]
        set share [share $clock $direction $check]
        if {$port in $latency_free} {
            set result "not compared"
        } elseif {$flat_slack eq "none" && $model_slack eq "none"} {
            set result "no path"
        } elseif {$difference eq ""} {
            set result "FAIL path"
        } elseif {$difference > $optimistic_limit} {
            set result "FAIL optimistic"
        } elseif {$difference < -$pessimistic_limit} {
            set result "FAIL pessimistic"
        } else {
            set result "within"
        }
        set numbers [lmap value [list $difference $share [expr {$difference eq "" ? "" : $difference + $share}]] {
            expr {$value eq "" ? "" : [format %.4f $value]}
        }]
        puts $channel [join [list $port $direction $check $clock $flat_slack $model_slack [lindex $numbers 0] $result \
            {*}[lrange $numbers 1 2]] \t]
        if {$result eq "not compared"} {
            continue
        }
        if {$result eq "no path"} {
            dict incr pathless $port
            continue
        }
        incr compared
        dict set compared_ports $port 1
        if {$result eq "FAIL path"} {
            set texts [lmap value [list $flat_slack $model_slack] {
                expr {$value eq "none" ? "no path" : "slack $value ns"}
            }]
            puts "check_liberty: FAIL $port $check: flat [lindex $texts 0], model [lindex $texts 1]"
            incr failed
            dict incr kinds "without a path on one side"
            continue
        }
        if {$result ne "within"} {
            puts [format "check_liberty: FAIL %s %s: flat slack %.3f ns, model slack %.3f ns, %+.3f ns apart, %s" \
                $port $check $flat_slack $model_slack $difference [lindex $result 1]]
            incr failed
            dict incr kinds [lindex $result 1]
        }

        # Keep the most optimistic and the most pessimistic port of each check, and the worst counted
        # from the model's own reference
        foreach {key value} [list $check,high $difference $check,low $difference own [expr {$difference + $share}]] {
            set text [list $value "$port $check" $share]
            if {![dict exists $extremes $key]} {
                dict set extremes $key $text
                continue
            }
            set kept [lindex [dict get $extremes $key] 0]
            if {($key ne "own" && [string match *high $key] && $value > $kept)
                || ($key ne "own" && [string match *low $key] && $value < $kept)
                || ($key eq "own" && abs($value) > abs($kept))} {
                dict set extremes $key $text
            }
        }
    }
}
close $channel
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port ni $flat_names && $port ni $sources} {
        puts "check_liberty: FAIL port $port of the model is no port of the block"
        incr failed
    }
}

# List the ports that the comparison leaves out
foreach row $flat_ports {
    set port [dict get $row port]
    if {$port in $latency_free} {
        puts [format "check_liberty: %s not compared: its bound ignores the clock latency that the model's arcs hold (setup flat %s ns, model %s ns)" \
            $port [dict get $row setup_ns] [lindex [port_slack $port input max] 0]]
    }
}
set names [dict keys [dict filter $pathless value 2]]
puts "check_liberty: ports with no path in the flat run nor in the model: [join [lsort -dictionary $names] {, }]"
puts "check_liberty: comparison in $out/ports.tsv"

# Report the corner
if {![dict size $extremes]} {
    fail "no port was compared"
}
set channel [open $out/summary.tsv w]
puts $channel [join {corner check side difference_ns port} \t]
foreach check {setup hold} {
    set texts {}
    foreach end {high low} side {optimistic pessimistic} {
        lassign [dict get $extremes $check,$end] value name
        lappend texts [format "%+.3f ns (%s)" $value [lindex $name 0]]
        puts $channel [join [list $corner $check [expr {$value > 0 ? "optimistic" : "pessimistic"}] \
            [format %.4f $value] [lindex $name 0]] \t]
    }
    puts "check_liberty: $corner $check, model slack minus flat slack from [lindex $texts 1] to [lindex $texts 0]"
}
lassign [dict get $extremes own] value name share
puts $channel [join [list $corner own_reference total [format %.4f $value] $name] \t]
puts $channel [join [list $corner own_reference reference_share [format %.4f $share] $name] \t]
close $channel
puts [format "check_liberty: counted from the model's own reference, the worst difference would be %+.3f ns (%s), %+.3f ns of it the reference and %+.3f ns the model" \
    $value $name $share [expr {$value - $share}]]
puts [format "check_liberty: %s corner: %d ports compared in %d setup and hold checks, model slack %+.3f to %+.3f ns from the flat slack, limits %+.3f and %+.3f ns" \
    $corner [dict size $compared_ports] $compared \
    [tcl::mathfunc::min [lindex [dict get $extremes setup,low] 0] [lindex [dict get $extremes hold,low] 0]] \
    [tcl::mathfunc::max [lindex [dict get $extremes setup,high] 0] [lindex [dict get $extremes hold,high] 0]] \
    -$pessimistic_limit $optimistic_limit]
if {$failed} {
    set counts [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]
    puts "check_liberty: FAIL $corner corner, $failed of $compared port checks differ ($counts)"
    exit 1
}
puts [format "check_liberty: PASS %s corner, the model gives the flat slack of every port within %+.3f and %+.3f ns" \
    $corner -$pessimistic_limit $optimistic_limit]
exit 0
