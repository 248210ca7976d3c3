# Global placement stage

set stage_input grid
puts "flow: global placement of $::env(BLOCK)"
source flow/lib/open.tcl

# Spread the cells, timing and routing driven, and join the supplies of the buffers that it keeps
global_placement -density $place_density -timing_driven -routability_driven
global_connect

# Put the registers that take SRAM read data right in front of the SRAM pins
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set pulled 0
foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock] || [lsearch -exact $sram_masters [[$sram getMaster] getName]] < 0} {
        continue
    }
    set box [$sram getBBox]
    set row 0
    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads $other
            }
        }
        set register [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![[$register getMaster] isSequential]} {
            continue
        }
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$register getMaster] getWidth]) / 2}]
        set depth [expr {round(($macro_halo_y + ($row % 2) * $row_height) * $micron)}]
        if {[$pin_box yMin] < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - $depth - round($row_height * $micron)}]
        } else {
            set y [expr {[$box yMax] + $depth}]
        }
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr row
        incr pulled
    }
}
puts "flow: $pulled SRAM read registers put at the pins"

# Move the cells that the setup names to their spot, with the gate that each drives alone
foreach {pattern x y} $anchored_cells {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend moved $inst
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2
                    || [llength [$net getBTerms]]} {
                    continue
                }
                foreach pin [$net getITerms] {
                    if {[$pin getInst] ne $inst && ![[[$pin getInst] getMaster] isSequential]} {
                        lappend moved [$pin getInst]
                    }
                }
            }
        }
    }
    foreach inst [lsort -unique $moved] {
        $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    }
    puts "flow: [llength [lsort -unique $moved]] cells of $pattern moved to ($x, $y)"
}

# Save the stage
write_db $out/global.odb
write_def $out/global.def
