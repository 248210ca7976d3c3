# Slice clock tree

# Take the SRAM clock pins off the tree, so that they can be clocked ahead of the flops
set root [[[ord::get_db_block] findBTerm core_clk] getNet]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        [$inst findITerm A_CLK] disconnect
        lappend srams $inst
    }
}

# Keep every leaf within the fanout limit of 8, which binds clock nets too. Roots of drive 8 start each
# gate's branch with one leaf buffer of drive 8, and sinks up to 100 um apart share a leaf, so that a
# gate of a few flops drives a single buffer.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_8 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer {sg13g2_buf_4 sg13g2_buf_8} -balance_levels {*}$cts_extra_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock each SRAM about 0.6 ns ahead of the flops' mean arrival, which gives address and data the
# SRAM's 0.85 to 0.91 ns of hold and the read path that much more time
set flop_mean [flop_mean_arrival core_clk]
puts [format "flow: flops' mean clock arrival %.3f ns at the slow corner" $flop_mean]
foreach inst $srams {
    tap_clock [clock_pin_buffer $inst A_CLK] [get_pins [$inst getName]/A_CLK] $root core_clk \
        [expr {$flop_mean - $sram_clock_lead}]
}
