# Hand-off netlist link check

set netlist $::env(NETLIST)
set design $::env(DESIGN)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $netlist
link_design $design

# Count the hierarchical instances and the leaf cells, which must all be Liberty cells, so that a
# black box fails
set missing {}
set leaves 0
set blocks {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        lappend blocks "[get_full_name $instance] ([get_property $instance ref_name])"
        continue
    }
    set master [get_property $instance ref_name]
    if {![info exists linked($master)]} {
        set linked($master) [llength [get_lib_cells -quiet */$master]]
    }
    if {$linked($master)} {
        incr leaves
    } else {
        lappend missing "[get_full_name $instance] ($master)"
    }
}
puts "check_netlist: $design in $netlist, $leaves leaf cells, [llength $blocks] hierarchical instances: [join $blocks {, }]"
if {[llength $missing]} {
    puts "check_netlist: FAIL, [llength $missing] cells without a Liberty cell, first: [lrange $missing 0 4]"
    exit 1
}
puts "check_netlist: PASS, every leaf cell links"
