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

# Count the budgets from the model's insertion
# The model folds each register's clock arrival into its arcs, and gives the range of those arrivals
# as its clock tree paths. A budget that counts from the mean arrival at the registers counts here
# from the arrival at the model's clock pin plus the middle of that range.
proc reference {clock side} {
    global model reference_cache clock_range
    if {![info exists reference_cache($clock,$side)]} {

        # Report the clocks before the first arrival is read, which crashes this sta otherwise
        if {![array exists reference_cache]} {
            report_clock_properties > $::out/clocks.rpt
        }
        set pin [get_pins u_block/$clock]
        set arrival [get_property $pin arrival_${side}_rise]
        set slew [get_property $pin slew_${side}_rise]
        set low [insertion $model $clock min_clock_tree_path $slew]
        set high [insertion $model $clock max_clock_tree_path $slew]
        set reference_cache($clock,$side) [expr {$arrival + ($low + $high) / 2}]
        set clock_range($clock) [list $low $high]
    }
    return $reference_cache($clock,$side)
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

# Shift the delays that count from the mean arrival by the model's reference
# The timer takes a reference pin's late arrival for the delays of setup paths and its early arrival
# for those of hold paths, at inputs and outputs alike.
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

# Read the flat run's slack of every port, and the spread of the core clock's arrivals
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
set skew ""
foreach row [table $flat/clock_arrival.tsv] {
    if {[dict get $row registers] eq "all"} {
        set skew [dict get $row skew_ns]
    }
}
if {![llength $flat_ports] || ![string is double -strict $skew]} {
    fail "$flat holds no port slack or no clock spread"
}

# Take the tolerance
# The budgets count from one arrival in the model, where the flat run counts them from the register
# nearest the mean, and the registers' arrivals spread by the flat skew. The model can't credit the
# clock path that the forwarded AXI clock shares with the AXI registers either, which the derates
# charge a tenth of that path's latency, less than the skew. The tables' interpolation between their
# slew and load points adds the rest.
set tolerance [expr {$skew + $interpolation}]
puts [format "check_liberty: tolerance %.3f ns, the flat skew of core_clk %.3f ns and %.3f ns for the tables" \
    $tolerance $skew $interpolation]
foreach clock {core_clk link_clk} {
    lassign $clock_range($clock) low high
    puts [format "check_liberty: budgets of %s count from %.3f ns late and %.3f ns early, the model's insertion %.3f to %.3f ns" \
        $clock [reference $clock max] [reference $clock min] $low $high]
}
foreach row [table $flat/reference.tsv] {
    puts [format "check_liberty: the flat run counts them from %s at %.3f ns late and %.3f ns early" \
        [dict get $row pin] [dict get $row late_ns] [dict get $row early_ns]]
}

# Worst slack of the paths from or to a port of the wrapper
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" || abs($worst) > 1e6 ? "none" : [format %.4f $worst]}]
}

# Compare the setup and hold slack of every port
set channel [open $out/ports.tsv w]
puts $channel "port\tdirection\tcheck\tflat_ns\tmodel_ns\tdifference_ns"
set compared 0
set compared_ports {}
set failed 0
set worst {0 ""}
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
        set model_slack [port_slack $port $direction $delay]
        set difference [expr {"none" in [list $flat_slack $model_slack] ? "" : $model_slack - $flat_slack}]
        puts $channel [join [list $port $direction $check $flat_slack $model_slack \
            [expr {$difference eq "" ? "" : [format %.4f $difference]}]] \t]
        if {$port in $latency_free} {
            continue
        }
        if {$flat_slack eq "none" && $model_slack eq "none"} {
            dict incr pathless $port
            continue
        }
        incr compared
        dict set compared_ports $port 1
        if {$difference eq ""} {
            set texts [lmap value [list $flat_slack $model_slack] {
                expr {$value eq "none" ? "no path" : "slack $value ns"}
            }]
            puts "check_liberty: FAIL $port $check: flat [lindex $texts 0], model [lindex $texts 1]"
            incr failed
        } elseif {abs($difference) > $tolerance} {
            puts [format "check_liberty: FAIL %s %s: flat slack %.3f ns, model slack %.3f ns, %+.3f ns apart" \
                $port $check $flat_slack $model_slack $difference]
            incr failed
        }
        if {$difference ne "" && abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$port $check"]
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
            $port [dict get $row setup_ns] [port_slack $port input max]]
    }
}
set names [dict keys [dict filter $pathless value 2]]
puts "check_liberty: ports with no path in the flat run nor in the model: [join [lsort -dictionary $names] {, }]"
puts "check_liberty: comparison in $out/ports.tsv"

# Report the corner
puts [format "check_liberty: %s corner: %d ports compared in %d setup and hold checks, worst difference %+.3f ns (%s), tolerance %.3f ns" \
    $corner [dict size $compared_ports] $compared [lindex $worst 0] [lindex $worst 1] $tolerance]
if {$failed} {
    puts "check_liberty: FAIL $corner corner, $failed of $compared port checks differ"
    exit 1
}
puts [format "check_liberty: PASS %s corner, the model gives the flat slack of every port within %.3f ns" $corner $tolerance]
exit 0
