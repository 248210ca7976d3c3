# Top clock tree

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

# Take the event SRAMs' and the slices' clock pins off the tree, so that they can be clocked early
set early_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $sram_masters $master] >= 0} {
        set pin [$inst findITerm A_CLK]
    } elseif {$master eq [file tail $slice_view]} {
        set pin [$inst findITerm core_clk]
    } else {
        continue
    }
    lappend early_clocks $inst [[$pin getMTerm] getName] [$pin getNet]
    $pin disconnect
}

# Keep every leaf within the fanout limit of 8, which binds clock nets too
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 -balance_levels
set_propagated_clock [all_clocks]

# Feed the early pins from the root net, each through one buffer beside it. An SRAM then runs about
# 0.6 ns ahead of the flops, for its hold on address and data. A slice's own tree, about as deep as
# the top's, puts its registers near the top's mean, as the slice's timing view shows.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach {inst pin_name net} $early_clocks {
    set pin [$inst findITerm $pin_name]
    $pin connect $net
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {[$inst getOrient] in {MX R180} ? [$box yMax] / double($micron) + 6.0 : [$box yMin] / double($micron) - 6.0}]
    set name [string map {. _ / _} [$inst getName]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list $x $y] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
