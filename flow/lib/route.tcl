# Routing stage

set stage_input clock
set stage_corners {slow fast}
puts "flow: routing of $::env(BLOCK)"
source flow/lib/open.tcl
set db_block [ord::get_db_block]

# Put an antenna diode beside each input pin of a hardened block and beside each gate that a block
# drives, because the block's abstract carries no antenna values, so the rule checker cannot see
# the wires that end on its pins
set diodes 0
foreach inst [$db_block getInsts] {
    if {[lsearch -exact [lmap view $block_views {file tail $view}] [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set guarded {}
        if {[$pin isInputSignal]} {
            lappend guarded $pin
        } else {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [$other getInst] ne $inst} {
                    lappend guarded $other
                }
            }
        }
        foreach target $guarded {
            lassign [$target getAvgXY] ok x y
            set diode [odb::dbInst_create $db_block [[ord::get_db] findMaster $antenna_cell] \
                antenna_[incr diodes]]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
}
set block_diodes $diodes

# Put an antenna diode beside the gates that each input port drives, for the abstract that the level
# above reads, in which the wire that reaches a port is not known. A port buffer is the one gate of
# its port, and an unbuffered port gets a diode at each gate. Block pins have theirs already.
set buffered_ports 0
set unbuffered_ports {}
if {$input_port_diodes} {
    foreach port [$db_block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set gates {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isBlock]} {
                lappend gates $pin
            }
        }
        if {[llength $gates] == 1 && [string match sg13g2_*buf_* [[[[lindex $gates 0] getInst] getMaster] getName]]} {
            incr buffered_ports
        } else {
            lappend unbuffered_ports "[$port getName] ([llength $gates] gates)"
        }
        foreach gate $gates {
            lassign [$gate getAvgXY] found x y
            set diode [odb::dbInst_create $db_block [[ord::get_db] findMaster $antenna_cell] \
                antenna_port_[incr diodes]]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    puts "flow: $block_diodes antenna diodes beside the pins of blocks"
}
if {$input_port_diodes} {
    puts "flow: [expr {$diodes - $block_diodes}] antenna diodes beside the gates of input ports,\
        $buffered_ports ports through a buffer, [llength $unbuffered_ports] without: [join $unbuffered_ports {, }]"
}
run_hook PRE_GLOBAL_ROUTE_TCL

# Route globally and stop on overflow, because detailed routing would not close
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose

# Repair with the wires of the global route and reroute what moved
estimate_parasitics -global_routing
foreach name $stage_corners {
    puts [format "flow: global route, %s corner setup %.3f ns, hold %.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
global_route -start_incremental
repair_design
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach name $stage_corners {
    puts [format "flow: global route repaired, %s corner setup %.3f ns, hold %.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# Keep long wires within the antenna ratio by diodes and bridges, with a margin
repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
run_hook POST_GLOBAL_ROUTE_TCL
write_db $out/global_route.odb

# Route in detail on the level's layers, then mend the antennas that remain
run_hook PRE_DETAIL_ROUTE_TCL
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/route_drc.rpt -verbose 1
for {set round 1} {$round <= 2 && [check_antennas -report_file $out/reports/route_antennas.rpt]} {incr round} {
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/reports/route_drc.rpt -verbose 1
}
run_hook POST_DETAIL_ROUTE_TCL

# Extract the routed wires into route.spef and time them. A level whose settings set routed_extraction
# to openroad has them extracted by OpenROAD from the stage's DEF (flow/lib/extract.tcl), because the
# router's own extraction leaves out most of the vias' resistance: on the top's clock nets it gave 0.17 to
# 0.4 of OpenROAD's resistance, and hold at the fast corner up to 0.087 ns better than sign-off (r27).
proc extract_routed {} {
    global out extraction_rules routed_extraction platform kit sram_masters block_views
    if {[info exists routed_extraction] && $routed_extraction eq "openroad"} {
        write_def $out/route_extract.def
        set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
        foreach master $sram_masters {
            lappend lefs $kit/sg13g2_sram/lef/$master.lef
        }
        foreach view $block_views {
            lappend lefs $view.lef
        }
        set ::env(EXTRACT_LEFS) $lefs
        set ::env(EXTRACT_DEF) $out/route_extract.def
        set ::env(EXTRACT_RULES) $extraction_rules
        set ::env(EXTRACT_SPEF) $out/route.spef
        set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
        if {[catch {exec $openroad -threads 1 -no_init -exit flow/lib/extract.tcl > $out/logs/extract.log 2>@1}]} {
            error "route: extraction in OpenROAD failed, see $out/logs/extract.log"
        }
        puts "flow: routed wires extracted by OpenROAD"
    } else {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $out/route.spef
    }
    read_spef $out/route.spef
}

# Time the routed wires as extracted, and mend what estimates missed, chiefly hold into the SRAMs,
# with new cells legalized and their nets routed again
extract_routed
foreach name $stage_corners {
    puts [format "flow: routed, %s corner setup %.3f ns, hold %.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
# A level that times the routed wires as sign-off does may repair hold to a margin of its own there.
set routed_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    global_route -start_incremental
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    repair_timing -hold -hold_margin $routed_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/reports/route_drc.rpt -verbose 1
    extract_routed
    foreach name $stage_corners {
        puts [format "flow: routed and repaired, %s corner setup %.3f ns, hold %.3f ns" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

# Fill the rows without decap cells, because these break the Metal1 spacing rule, and join the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Save the stage
write_db $out/route.odb
write_def $out/route.def
