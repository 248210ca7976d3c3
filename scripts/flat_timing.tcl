# Flat timing of the slices and the top

proc fail {message} {
    puts "flat_timing: ERROR $message"
    puts "flat_timing: FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Take the mode, the corner, the stage and the constraints
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set stage [setting FLAT_STAGE final]
set sdc_file [setting FLAT_SDC constraints/imola_evb.$mode.sdc]
set slice_spef_override [setting FLAT_SLICE_SPEF ""]
set out [setting FLAT_OUT build/checks/flat_timing/$stage/$mode/$corner]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
    fail "corner $corner is none of slow, typ and fast"
}
if {$stage ni {final placed}} {
    fail "stage $stage is neither final nor placed"
}
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}
file mkdir $out

# Read the cells from the platform's copy of their Liberty, as the flow and sign-off do
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner($corner).lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib]

# Find each level's netlist and parasitics
# Sign-off's extraction is taken where its layout is the one that the netlist was written from, and the
# flow's own extraction where it is not older than the netlist.
set top_dir [setting FLAT_TOP_DIR build/imola_evb]
set top_signoff [setting FLAT_TOP_SIGNOFF build/signoff/imola_evb]
proc level_files {level build signoff} {
    global stage corner cell_corner
    if {$stage eq "placed"} {
        return [list $build/placed.v ""]
    }
    set netlist $build/final/final.v
    set signoff_spef $signoff/parasitics/$cell_corner($corner).spef
    set signoff_def $signoff/layout/final.def
    set flow_spef $build/final/final.spef
    if {![file exists $netlist]} {
        fail "$netlist is missing"
    }
    if {[file exists $signoff_spef] && [file exists $signoff_def] && [file exists $build/final/final.def]
        && ![catch {exec cmp -s $signoff_def $build/final/final.def}]} {
        return [list $netlist $signoff_spef]
    }
    if {[file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $netlist]} {
        return [list $netlist $flow_spef]
    }
    fail "no $corner parasitics of $level match $netlist"
}
lassign [level_files evb_slice build/evb_slice build/signoff/evb_slice] slice_netlist slice_spef
lassign [level_files imola_evb $top_dir $top_signoff] top_netlist top_spef
if {$slice_spef_override ne ""} {
    set slice_spef $slice_spef_override
}
foreach file [concat $libraries [list $slice_netlist $top_netlist $sdc_file] \
    [expr {$stage eq "final" ? [list $slice_spef $top_spef] : {}}]] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
puts "flat_timing: $mode mode, $corner corner, $stage netlists $top_netlist and $slice_netlist"
puts "flat_timing: constraints $sdc_file"
if {$stage eq "final"} {
    puts "flat_timing: parasitics $top_spef, and $slice_spef for each of $slices"
} else {
    puts "flat_timing: placed netlists without parasitics and with ideal clocks, so the figures are estimates"
}

# Read the libraries and link the top with the slice netlist in each instance
foreach file $libraries {
    read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design imola_evb]} {
    fail "imola_evb does not link"
}
foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} {
        fail "the top has no instance $slice"
    }
}
set failed 0

# Read the parasitics, the top's first and then the slice's once for each instance
# The reader gives every net of the top a new network and drops what an earlier read had hung on it,
# so a slice read first would lose its side of every net that crosses its boundary. Read second, the
# slice's side joins the top's network at the slice pin. The slice keeps its coupling capacitance as
# such, because the reader grounds coupling only on nodes of the net that it reads, and the node of a
# slice port belongs to the top's net.
if {$stage eq "final"} {
    if {![read_spef $top_spef]} {
        fail "$top_spef does not read"
    }
    foreach slice $slices {
        if {![read_spef -keep_capacitive_coupling -path $slice $slice_spef]} {
            fail "$slice_spef does not read into $slice"
        }
    }
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set channel [open $out/annotation.rpt]
    set lines [split [read $channel] \n]
    close $channel
    set counts {}
    set listed {}
    set kind ""
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.} $line -> count kind]} {
            dict set counts $kind $count
            dict set listed $kind {}
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend listed $kind $name
        }
    }
    if {[dict size $counts] != 2} {
        fail "$out/annotation.rpt has no driver counts"
    }

    # Fail on a driver whose loads are not all reached through its parasitics. An output on no net, such
    # as a spare gate's, drives nothing and has nothing to annotate, so it is counted apart.
    set floating 0
    dict for {kind count} $counts {
        set names [dict get $listed $kind]
        if {[llength $names] != $count} {
            fail "$out/annotation.rpt lists [llength $names] $kind drivers and counts $count"
        }
        set driving [lmap name $names {
            set nets [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $nets] == 0 || $nets eq "NULL"} {
                incr floating
                continue
            }
            set name
        }]
        dict set counts $kind [llength $driving]
        if {[llength $driving]} {
            puts "flat_timing: FAIL [llength $driving] $kind drivers, such as [join [lrange $driving 0 4] {, }]"
            incr failed
        }
    }
    if {$floating} {
        puts "flat_timing: $floating outputs on no net, the spare gates' among them, left unannotated"
    }
    set boundary 0
    foreach slice $slices {
        incr boundary [llength [get_pins $slice/*]]
    }
    if {![dict get $counts unannotated] && ![dict get $counts "partially unannotated"]} {
        puts "flat_timing: every driver annotated up to all its loads, across all $boundary slice pins too"
    }
}

# Read the top's constraints, with the clocks propagated once the tree is built
set ::clock_tree_built [expr {$stage eq "final"}]
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file: $message"
}
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}

# Name the registers that the port budgets count from
# The SDC takes the mean clock arrival over every register that it sees, so the slices' own registers
# move that reference here, against the top timed alone.
if {$stage eq "final"} {
    set channel [open $out/reference.tsv w]
    puts $channel "clock\tpin\tlate_ns\tearly_ns"
    foreach clock {core_clk link_clk} {
        set reference [at_mean_arrival $clock]
        set index [lsearch $reference -reference_pin]
        if {$index < 0} {
            fail "the port budgets of $clock count from no register"
        }
        set pin [lindex $reference $index+1]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts [format "flat_timing: port budgets of %s count from %s, late %.3f ns, early %.3f ns" $clock \
            [get_full_name $pin] $late $early]
        puts $channel [format "%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] $late $early]
    }
    close $channel
}

# Worst slack of the paths between a group of start and end points, or through a group of pins
proc worst_of {delay from to {through ""}} {
    set arguments [list -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    foreach {option pins} [list -from $from -to $to -through $through] {
        if {$pins ne ""} {
            lappend arguments $option $pins
        }
    }
    set worst ""
    foreach path [find_timing_paths {*}$arguments] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    return "[format %.3f $worst] ($endpoint)"
}

# Report the worst setup and hold. Setup at the slow corner keeps the specification's margin of
# +0.5 ns, and hold at the fast corner +0.03 ns beyond its uncertainty.
set margins [dict create setup 0.0 hold 0.0]
if {$corner eq "slow"} {
    dict set margins setup 0.5
}
if {$corner eq "fast"} {
    dict set margins hold 0.03
}
foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    report_checks -path_delay $delay -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/$check.rpt
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "flat_timing: FAIL $mode $corner $check: no constrained path was found (slack $slack)"
        incr failed
        continue
    }
    set text [format "%s %s %s: worst slack %.3f ns, total negative %.3f ns, margin %.2f ns" $mode $corner \
        $check $slack [total_negative_slack -$delay] [dict get $margins $check]]
    if {$slack < [dict get $margins $check]} {
        puts "flat_timing: FAIL $text"
        incr failed
    } else {
        puts "flat_timing: $text"
    }
    puts "flat_timing:   $corner $check between registers [worst_of $delay [all_registers] [all_registers]]"
    puts "flat_timing:   $corner $check from input ports [worst_of $delay [all_inputs] {}]"
    puts "flat_timing:   $corner $check to output ports [worst_of $delay {} [all_outputs]]"
    if {$mode eq "shift"} {
        puts "flat_timing:   $corner $check into the slices' scan inputs [worst_of $delay {} {} [get_pins u_slice*/scan_in*]]"
        puts "flat_timing:   $corner $check from the slices' scan outputs [worst_of $delay {} {} [get_pins u_slice*/scan_out*]]"
    }
}

# Write the setup and hold slack of every port that is not a clock source
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set channel [open $out/ports.tsv w]
puts $channel "port\tdirection\tsetup_ns\thold_ns"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $sources} {
        continue
    }
    set row [list $port [get_property [get_ports $port] direction]]
    foreach delay {max min} {
        set slack [get_property [get_ports $port] slack_$delay]
        lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    puts $channel [join $row \t]
}
close $channel

# Measure the arrival of core_clk at the clock pins of the registers of each level, and of the AXI clock
# report_clock_skew reads far more than the arrivals spread on this kit, so the spread is taken from
# the arrivals themselves. Late arrivals give the insertion and the skew, early ones the least insertion.
# The largest late-early spread at the AXI registers bounds the clock reconvergence credit of the AXI ports.
if {$stage eq "final"} {
    set arrivals {}
    foreach clock {core_clk axi_clk} {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set group [expr {$clock eq "axi_clk" ? "axi_clk" : [regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                puts "flat_timing: FAIL $clock has no arrival at $name"
                incr failed
                continue
            }
            dict lappend arrivals $group [list $late $early]
            if {$clock eq "core_clk"} {
                dict lappend arrivals all [list $late $early]
            }
        }
    }
    set channel [open $out/clock_arrival.tsv w]
    puts $channel "registers\tcount\tlate_min_ns\tlate_max_ns\tskew_ns\tearly_min_ns\tspread_max_ns"
    foreach group [concat top $slices all axi_clk] {
        if {![dict exists $arrivals $group]} {
            fail "no clock reaches a register of $group"
        }
        set lates [lmap pair [dict get $arrivals $group] {lindex $pair 0}]
        set earlies [lmap pair [dict get $arrivals $group] {lindex $pair 1}]
        set low [tcl::mathfunc::min {*}$lates]
        set high [tcl::mathfunc::max {*}$lates]
        set least [tcl::mathfunc::min {*}$earlies]
        set spread [tcl::mathfunc::max {*}[lmap pair [dict get $arrivals $group] {expr [join $pair -]}]]
        puts $channel [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $group [llength $lates] $low $high \
            [expr {$high - $low}] $least $spread]
        set registers [expr {$group eq "axi_clk" ? "axi_clk at [llength $lates] registers" \
            : "core_clk at [llength $lates] registers of $group"}]
        puts [format "flat_timing:   %s: late arrival %.3f to %.3f ns, skew %.3f ns, early from %.3f ns, late-early spread up to %.3f ns" \
            $registers $low $high [expr {$high - $low}] $least $spread]
        if {$group eq "all"} {
            set figures [list $low $high [expr {$high - $low}] $least]
        }
    }
    close $channel
    puts [format "flat_timing: figures %s %s core_clk_insertion_min_ns=%.3f core_clk_insertion_max_ns=%.3f core_clk_skew_ns=%.3f core_clk_early_min_ns=%.3f" \
        $mode $corner {*}$figures]
}

# Endpoints without a check, each named with its reason
set unchecked_reasons {
    axi_clk_out "the forwarded AXI clock is generated on this port and carries no data, and its timing enters every AXI path as the latency of the clock that the AXI port delays count from"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose -unconstrained_endpoints > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set lines [split [string trim [read $channel]] \n]
close $channel
set expected 0
set unchecked {}
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        incr expected $count
    } elseif {$expected && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend unchecked $name
    } elseif {[string trim $line] ne ""} {
        fail "$out/check_setup.rpt has a line that does not read: $line"
    }
}
if {[llength $unchecked] != $expected} {
    fail "$out/check_setup.rpt counts $expected unconstrained endpoints and lists [llength $unchecked]"
}
puts "flat_timing: [llength $unchecked] unconstrained [expr {[llength $unchecked] == 1 ? "endpoint" : "endpoints"}]"
foreach name $unchecked {
    if {[dict exists $unchecked_reasons $name]} {
        puts "flat_timing:   $name unconstrained, named: [dict get $unchecked_reasons $name]"
    } else {
        puts "flat_timing: FAIL unconstrained endpoint $name, not named"
        incr failed
    }
}
puts "flat_timing: reports in $out"

if {$failed} {
    puts "flat_timing: FAIL $mode mode, $corner corner, failed checks: $failed"
    exit 1
}
puts "flat_timing: PASS $mode mode, $corner corner, setup and hold met with their margins across the slices and the top"
exit 0
