# Placement reports

set stage_input placed
puts "flow: reports of $::env(BLOCK) after placement"
source flow/lib/open.tcl
estimate_parasitics -placement
set reports $out/reports

# Report timing at the slow corner
report_worst_slack -max > $reports/placed_summary.rpt
report_tns >> $reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/placed_summary.rpt
report_design_area >> $reports/placed_summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt

# List the worst endpoints with their start, slack and depth of logic
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
            incr cells
        }
    }
    lappend lines [format "%8.3f %3d %s -> %s" [get_property $path slack] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set channel [open $reports/placed_paths.rpt w]
puts $channel "   slack cells startpoint -> endpoint"
puts $channel [join $lines \n]
close $channel

# Measure congestion by a global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose

# Collect the summary
set channel [open $reports/placed.rpt w]
puts $channel [read [set summary [open $reports/placed_summary.rpt]]]
close $summary
puts $channel [read [set paths [open $reports/placed_paths.rpt]]]
close $paths
close $channel
puts "flow: [lindex [split [string trim [read [set summary [open $reports/placed_summary.rpt]]]] \n] 0]"
close $summary
