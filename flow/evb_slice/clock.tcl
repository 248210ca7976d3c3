# Slice clock tree

# Build from the approved clock buffers and inverters, the clock gates staying where synthesis put them
set clock_buffers {}
set channel [open $clock_cells_file]
foreach cell [split [string trim [read $channel]] \n] {
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [string trim $cell]]} {
        lappend clock_buffers [string trim $cell]
    }
}
close $channel
set_wire_rc -clock -layer Metal4

# Take the SRAM clock pins off the tree, so that they can be clocked ahead of the flops
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        set pin [$inst findITerm A_CLK]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# Keep every leaf within the fanout limit of 8, which binds clock nets too
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 -balance_levels
set_propagated_clock [all_clocks]

# Clock each SRAM about 0.6 ns ahead of the flops from the root net, through one buffer at its clock pin,
# which gives address and data the SRAM's 0.85 to 0.91 ns of hold and the read path that much more time
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach {inst net} $sram_clocks {
    set pin [$inst findITerm A_CLK]
    $pin connect $net
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {[$inst getOrient] in {R0 MY} ? [$box yMin] / double($micron) - 6.0 : [$box yMax] / double($micron) + 6.0}]
    set name [string map {. _ / _} [$inst getName]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [get_pins [$inst getName]/A_CLK] \
        -location [list $x $y] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
