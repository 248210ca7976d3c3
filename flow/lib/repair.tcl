# Repair stage

set stage_input spares
puts "flow: repair of $::env(BLOCK)"
source flow/lib/open.tcl

# Give each tied pin its own tie cell, and buffer the ports
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 2 $tie
}
# A port driven by a dont_touch cell, a spare flop at the end of a scan chain, is buffered as well
set held_drivers {}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] && [$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 0
            lappend held_drivers $inst
        }
    }
}
buffer_ports -inputs -outputs
foreach inst $held_drivers {
    $inst setDoNotTouch 1
}
if {[llength $held_drivers]} {
    puts "flow: [llength $held_drivers] ports driven by dont_touch cells buffered"
}

# Give the hardened blocks' inputs on nets of many loads a branch of their own, so that repair reaches
# the far blocks by a chain of repeaters rather than through the deepest leaf of a fanout tree
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set branches {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [lmap view $block_views {file tail $view}] [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isInputSignal] && [llength [$net getITerms]] > 9} {
            dict lappend branches [$net getName] $pin
        }
    }
}
dict for {net_name pins} $branches {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($micron) / [llength $pins]}]
        set y [expr {$y + $pin_y / double($micron) / [llength $pins]}]
    }
    set label [string map {. _ / _ \[ _ \] _} $net_name]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name \
        -load_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}] \
        -location [list $x $y] -buffer_name ${label}_blocks_buffer -net_name ${label}_blocks
}
puts "flow: [dict size $branches] nets into blocks given their own branch"

# Mend slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Mend setup
repair_timing -setup -repair_tns 100

# Join the new cells' supply pins
global_connect

# Save the stage
write_db $out/repair.odb
write_def $out/repair.def
report_design_area
