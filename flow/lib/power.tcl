# Power estimate at the clock tree stage

set stage_input clock
puts "flow: power estimate of $::env(BLOCK) at the clock tree stage, $::env(CORNER) corner"
source flow/lib/open.tcl
estimate_parasitics -placement
set reports $out/reports

# Read the workload's activity: transitions per second and the fraction of time high
set activity_file $::env(POWER_ACTIVITY)
set channel [open $activity_file]
if {[gets $channel] ne "object\tname\tdensity_per_s\tduty\tsignal"} {
    error "flow: $activity_file does not begin with the activity header"
}
set activity [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] \
            || ![string is double -strict [lindex $fields 3]]} {
        error "flow: $activity_file: unparsed line '$line'"
    }
    dict set activity [lindex $fields 0]:[lindex $fields 1] [lrange $fields 2 3]
}
close $channel

# Set it on the input ports and the pins that it names, with the density per nanosecond
proc set_activity {key setter object} {
    global activity
    if {![dict exists $activity $key]} {
        return 0
    }
    lassign [dict get $activity $key] density duty
    set_power_activity $setter $object -density [expr {$density * 1e-9}] -duty $duty
    dict unset activity $key
    return 1
}
set ports 0
foreach port [all_inputs] {
    incr ports [set_activity port:[get_full_name $port] -input_ports $port]
}
set pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
    incr pins [set_activity pin:[string map {\\ {}} [get_full_name $pin]] -pins $pin]
}
if {[dict size $activity]} {
    error "flow: [dict size $activity] objects of $activity_file are not in the design, first\
        [lrange [dict keys $activity] 0 4]"
}
puts "flow: workload activity set on $ports input ports and $pins pins"

# Report the power, as the estimate that it is
set channel [open $reports/power_clock_tool.txt w]
puts $channel "Estimate at the clock tree stage: placement parasitics, $::env(CORNER) corner, register activity of the workload"
close $channel
report_power -digits 4 >> $reports/power_clock_tool.txt

# Write each instance's power for the grouping
set channel [open $reports/power_clock_instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $channel [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $channel
puts "flow: power of [llength [get_cells *]] instances written to $reports/power_clock_instances.tsv"
