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

# Take the corner, the stage and the constraints
set corner [setting FLAT_CORNER slow]
set stage [setting FLAT_STAGE final]
set sdc_file [setting FLAT_SDC constraints/imola_evb.func.sdc]
set out [setting FLAT_OUT build/checks/flat_timing/$stage/$corner]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
    fail "corner $corner is neither slow nor fast"
}
if {$stage ni {final placed}} {
    fail "stage $stage is neither final nor placed"
}
file mkdir $out
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner($corner).lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib]

# Find each level's netlist and parasitics
# Sign-off's extraction is taken where its layout is the one that the netlist was written from, and the
# flow's own extraction where it is not older than the netlist.
proc level_files {level} {
    global stage corner cell_corner
    if {$stage eq "placed"} {
        return [list build/$level/placed.v ""]
    }
    set netlist build/$level/final/final.v
    set signoff_spef build/signoff/$level/parasitics/$cell_corner($corner).spef
    set signoff_def build/signoff/$level/layout/final.def
    set flow_spef build/$level/final/final.spef
    if {![file exists $netlist]} {
        fail "$netlist is missing"
    }
    if {[file exists $signoff_spef] && [file exists $signoff_def] && [file exists build/$level/final/final.def]
        && ![catch {exec cmp -s $signoff_def build/$level/final/final.def}]} {
        return [list $netlist $signoff_spef]
    }
    if {[file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $netlist]} {
        return [list $netlist $flow_spef]
    }
    fail "no parasitics of $level match $netlist"
}
lassign [level_files evb_slice] slice_netlist slice_spef
lassign [level_files imola_evb] top_netlist top_spef
foreach file [concat $libraries [list $slice_netlist $top_netlist $sdc_file] \
    [expr {$stage eq "final" ? [list $slice_spef $top_spef] : {}}]] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
puts "flat_timing: $corner corner, $stage netlists $top_netlist and $slice_netlist"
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

# Read the parasitics, the slice's once for each instance
if {$stage eq "final"} {
    foreach slice $slices {
        if {![read_spef -path $slice $slice_spef]} {
            fail "$slice_spef does not read into $slice"
        }
    }
    if {![read_spef $top_spef]} {
        fail "$top_spef does not read"
    }
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set channel [open $out/annotation.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "Found *" $line]} {
            puts "flat_timing: $line"
        }
    }
    close $channel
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
    foreach clock {core_clk link_clk} {
        set reference [at_mean_arrival $clock]
        set index [lsearch $reference -reference_pin]
        set pin [expr {$index >= 0 ? [get_full_name [lindex $reference $index+1]] : "the clock port"}]
        puts "flat_timing: port budgets of $clock count from $pin"
    }
}

# Worst slack of the paths between a group of start and end points
proc worst_of {delay from to} {
    set arguments [list -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend arguments -from $from
    }
    if {$to ne ""} {
        lappend arguments -to $to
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

# Report the worst setup and hold
set failed 0
foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    report_checks -path_delay $delay -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/$check.rpt
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "flat_timing: FAIL $corner $check: no constrained path was found (slack $slack)"
        incr failed
        continue
    }
    set text [format "%s %s: worst slack %.3f ns, total negative %.3f ns" $corner $check $slack \
        [total_negative_slack -$delay]]
    if {$slack < 0} {
        puts "flat_timing: FAIL $text"
        incr failed
    } else {
        puts "flat_timing: $text"
    }
    puts "flat_timing:   $corner $check between registers [worst_of $delay [all_registers] [all_registers]]"
    puts "flat_timing:   $corner $check from input ports [worst_of $delay [all_inputs] {}]"
    puts "flat_timing:   $corner $check to output ports [worst_of $delay {} [all_outputs]]"
}

# Count the endpoints left without a check
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose -unconstrained_endpoints > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set unchecked [lsearch -all -inline -regexp [split [read $channel] \n] {unconstrained endpoint}]
close $channel
if {[llength $unchecked]} {
    puts "flat_timing: [regsub {^Warning: There (is|are) } [string trim [lindex $unchecked 0]] {}]"
}
puts "flat_timing: reports in $out"

if {$failed} {
    puts "flat_timing: FAIL $corner corner, $failed checks with negative slack or no path"
    exit 1
}
puts "flat_timing: PASS $corner corner, setup and hold met across the slices and the top"
exit 0
