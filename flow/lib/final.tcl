# Final stage

set stage_input route
set stage_corners {slow fast}
puts "flow: final database of $::env(BLOCK)"
source flow/lib/open.tcl
file mkdir $out/final

# Save the routed design before extraction, which drops the router's patches
write_def $out/final/final.def
write_db $out/final/final.odb
write_verilog $out/final/final.v

# Extract with the kit's rules and time both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final/final.spef
read_spef $out/final/final.spef
set reports $out/reports
set channel [open $reports/final_summary.rpt w]
foreach name $stage_corners {
    set line [format "%s corner: setup %.3f ns, hold %.3f ns" $name [worst_slack -max -scene $name] \
        [worst_slack -min -scene $name]]
    puts $channel $line
    puts "flow: $line"
}
close $channel
report_tns >> $reports/final_summary.rpt
report_tns -min >> $reports/final_summary.rpt
report_clock_skew >> $reports/final_summary.rpt
report_clock_latency >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
foreach name $stage_corners {
    report_checks -path_delay max -scene $name -group_path_count 10 -fields {fanout cap slew} -digits 3 \
        > $reports/final_setup_$name.rpt
    report_checks -path_delay min -scene $name -group_path_count 10 -digits 3 > $reports/final_hold_$name.rpt
}

# Count the antenna violations left
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "flow: $antennas antenna violations"
report_design_area
