# Top clock tree

set db_block [ord::get_db_block]
set root [[$db_block findBTerm core_clk] getNet]

# Take the event SRAMs' clock pins off the tree, so that they can be clocked early
set srams {}
foreach inst [$db_block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        [$inst findITerm A_CLK] disconnect
        lappend srams $inst
    }
}

# Find the buffer of the forwarded AXI clock and the clock gate's net that it hangs on
set forward_buffer [[lindex [[[$db_block findBTerm axi_clk_out] getNet] getITerms] 0] getInst]
set axi_root [[$forward_buffer findITerm A] getNet]
[$forward_buffer findITerm A] disconnect

# Keep every leaf within the fanout limit of 8, which binds clock nets too. Roots of drive 8 start each
# gate's branch with one leaf buffer of drive 8, and sinks up to 100 um apart share a leaf, so that a
# gate of a few flops drives a single buffer.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_8 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer {sg13g2_buf_4 sg13g2_buf_8} -balance_levels {*}$cts_extra_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_mean [flop_mean_arrival core_clk]
puts [format "flow: flops' mean clock arrival %.3f ns at the slow corner" $flop_mean]

# Clock each event SRAM about 0.6 ns ahead of the flops, for its hold on address and data
foreach inst $srams {
    tap_clock [clock_pin_buffer $inst A_CLK] [get_pins [$inst getName]/A_CLK] $root core_clk \
        [expr {$flop_mean - $sram_clock_lead}]
}

# Report how early each slice is clocked. The tree builder takes the slice's own insertion delay, the
# clock tree path of its timing view, as part of the sink, so the slice's registers come near the top's
# flops.
set channel [open ${slice_view}_slow.lib]
set view_text [read $channel]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $view_text -> insertion]} {
    error "flow: ${slice_view}_slow.lib gives no clock tree path"
}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq [file tail $slice_view]} {
        set arrival [rise_arrival [get_pins [$inst getName]/core_clk] slow core_clk]
        puts [format "flow: %s/core_clk clocked at %.3f ns, its registers at %.3f ns with its %.3f ns of insertion" \
            [$inst getName] $arrival [expr {$arrival + $insertion}] $insertion]
    }
}

# Drive the forwarded AXI clock from the branch that reaches its port buffer with the AXI registers'
# mean arrival, through a clock buffer, so that the AXI port budgets count from where the registers
# are. The port itself is the source of the forwarded clock, so the buffer's output is timed.
$forward_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
set axi_mean [flop_mean_arrival axi_clk]
puts [format "flow: AXI registers' mean clock arrival %.3f ns at the slow corner" $axi_mean]
tap_clock $forward_buffer [get_pins [$forward_buffer getName]/X] $axi_root axi_clk $axi_mean
