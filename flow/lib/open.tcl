# Stage start

# Take the block and its settings
set block $::env(BLOCK)
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$block"}]
source flow/$block/setup.tcl
foreach {name variable} {FLOW_NETLIST netlist FLOW_SDC sdc_file} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
file mkdir $out/reports

# Name the views of each corner, the technology and cells as the kit flow's platform gives them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![info exists stage_corners]} {
    set stage_corners [list $corner]
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
proc corner_liberty {corner} {
    global platform kit sram_masters block_views cell_corner sram_corner
    set files [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $sram_masters {
        lappend files $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    foreach view $block_views {
        lappend files ${view}_$corner.lib
    }
    return $files
}

# Read the libraries, each corner under its own name where a stage times several
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach name $stage_corners {
        foreach file [corner_liberty $name] {
            read_liberty -corner $name $file
        }
    }
} else {
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
}

# Read the netlist or the previous stage
if {$stage_input eq "netlist"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    foreach view $block_views {
        read_lef $view.lef
    }
    read_verilog $netlist
    link_design $design
} else {
    read_db $out/$stage_input.odb
}

# Read the constraints, without the port drivers where block views are written from them,
# because the timing model would count the driver into every arc
if {[info exists views_without_drivers]} {
    set text [read [set channel [open $sdc_file]]]
    close $channel
    set views_sdc $out/views/[file tail $sdc_file]
    file mkdir $out/views
    set channel [open $views_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
    close $channel
    set read_file $views_sdc
} else {
    set read_file $sdc_file
}

# Count port budgets from the tree once the stage's input has one
set ::clock_tree_built [expr {$stage_input in {clock route}}]

# Read the constraints, stopping on one that names nothing, and leave scan enable free so that its tree
# is built and shift paths are repaired too. It switches only between shift and capture, with the shift
# clock at 40 ns, so its paths into the core clock's registers get four core periods, and so does its
# bound into the link clock. Into the AXI clock its plain checks are loose enough.
proc read_constraints {} {
    global read_file flow_free_ports
    with_output_to_variable sdc_messages [list read_sdc $read_file]
    puts -nonewline $sdc_messages
    if {[regexp {not found|\[ERROR} $sdc_messages]} {
        error "flow: $read_file names objects that the design does not have"
    }
    foreach port $flow_free_ports {
        unset_case_analysis [get_ports $port]
        set_multicycle_path -setup 4 -from [get_ports $port] -to [get_clocks core_clk]
        set_multicycle_path -hold 3 -from [get_ports $port] -to [get_clocks core_clk]
        if {[llength [get_clocks -quiet link_clk]]} {
            set_max_delay 33.332 -from [get_ports $port] -to [get_clocks link_clk]
        }
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints

# Source a hook that the make include names, as the kit flow's PRE_ and POST_ variables do
proc run_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        puts "flow: hook $name"
        uplevel #0 [list source $::env($name)]
    }
}

# Take the kit flow's wire values where they lie, once the rows and tracks exist
proc set_wire_layers {} {
    global signal_layers clock_layers layer_adjustments platform
    set ::env(MIN_ROUTING_LAYER) [lindex [split $signal_layers -] 0]
    set ::env(MAX_ROUTING_LAYER) [lindex [split $signal_layers -] 1]
    if {[info exists ::env(SET_RC_TCL)] && $::env(SET_RC_TCL) ne ""} {
        source $::env(SET_RC_TCL)
    } else {
        source $platform/setRC.tcl
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
if {$stage_input ne "netlist"} {
    set_wire_layers
}

# Keep placement and repair on the approved cells
set dont_use {}
foreach line [split [string trim [read [set channel [open $dont_use_file]]]] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend dont_use $line
    }
}
close $channel
if {![llength $dont_use]} {
    error "flow: $dont_use_file lists no cell"
}
set_dont_use $dont_use
