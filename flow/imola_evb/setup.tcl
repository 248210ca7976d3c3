# Top settings

# Design
set design imola_evb
set netlist build/imola_evb/synth/synth.v
set sdc_file constraints/imola_evb.func.sdc
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set slice_view build/evb_slice/views/evb_slice
set block_views [list $slice_view]
set dont_use_file build/cells/dont_use.txt
set clock_cells_file build/cells/clock_cells.txt
set flow_free_ports {scan_en}

# Scan chains, by clock domain
# Chains 0 to 7 run through the slices. Each takes a segment of the top's core flops ahead of its
# slice, so that the ten core chains come out within a flop of each other.
set scan_domains {core_clk core link_clk link}
set scan_gate_domains {*u_axi_clock_gate* axi}
set scan_chains {
    core {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
        scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
        scan_in[8] scan_out[8] scan_in[9] scan_out[9]}
    axi {scan_in[10] scan_out[10]}
    link {scan_in[11] scan_out[11]}
}
set block_scan_chains {evb_slice build/evb_slice/reports/scan_chains.txt}
set scan_sync_first *stage1*

# Read the slice's size and its first ground strap from its abstract
set channel [open $slice_view.lef]
set slice_lef [read $channel]
close $channel
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $slice_lef -> slice_width slice_height
regexp {PIN VSS\M.*?END VSS\M} $slice_lef ground_pin
set slice_strap_x $slice_width
foreach {match x0 x1} [regexp -all -inline {RECT\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)} $ground_pin] {
    set slice_strap_x [expr {min($slice_strap_x, ($x0 + $x1) / 2)}]
}

# Outline
# Slices stand a whole number of strap pitches apart, so the channels are that span less the slice
# width. The top's own routed cells take 562,900 um2 in release 2.0. The south strip of 88 rows
# (332.64 um) leaves 1,208,000 um2 beside the event SRAMs, which they fill to 47%, and a band of 137 um
# on the SRAMs' pin side. The strip keeps its height when the slices lose 11 rows, because the four
# fragment links cross it to the merge and the block stays near 3:1 (4214.40 x 1353.24 um).
set site_width 0.48
set strap_pitch 75.36
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set slice_pitch [expr {ceil($slice_width / $strap_pitch - 1e-6) * $strap_pitch}]
set slice_channel [expr {$slice_pitch - $slice_width}]
set south_strip_rows 88
set north_gap 15.12
set merge_half_width 120.00
set sram_gap 5.76
set slice_x0 $core_margin_x
set slice_y [expr {$core_margin_y + $south_strip_rows * $row_height}]
set core_area [list $core_margin_x $core_margin_y \
    [format %.2f [expr {$slice_x0 + 3 * $slice_pitch + $slice_width}]] \
    [format %.2f [expr {$slice_y + $slice_height + $north_gap}]]]
set die_area [list 0 0 \
    [format %.2f [expr {[lindex $core_area 2] + $core_margin_x}]] \
    [format %.2f [expr {[lindex $core_area 3] + $core_margin_y}]]]

# Grid
# The straps run at the slice's pitch and line up with the slice's strap pins. A ground strap in each
# channel between slices feeds the rails of the north gap without going through a slice.
set rail_width 0.44
set strap_width 2.20
set strap_offset [format %.2f [expr {fmod($slice_x0 + $slice_strap_x - $core_margin_x, $strap_pitch)}]]
set channel_straps [list VSS [format %.2f [expr {$slice_x0 - $core_margin_x + $slice_pitch - 7.00}]] \
    [format %.2f $slice_pitch]]
set sram_stripe_width 2.00
set sram_stripe_pitch 40.00
set sram_stripe_offset 10.00
set supply_pin_layers {TopMetal1}

# Keep-outs
set macro_halo_x 2.88
set macro_halo_y 3.78
set pin_band_depth 15.12
set pin_band_density 50

# Pins
set pin_layers {Metal2 Metal4}
set side_pin_layers {Metal3 Metal5}
set pin_size {0.26 1.00}
set edge_pin_pitch 1.92
set side_pin_pitch 1.68

# Placement
# The core reset synchronizer stands in the middle of the south strip, so that its tree reaches the
# slices at both ends and the top's registers over at most half the block's width.
set place_density 0.55
set anchored_cells [list *u_core_reset.stage* [expr {([lindex $core_area 0] + [lindex $core_area 2]) / 2}] \
    [expr {([lindex $core_area 1] + $slice_y) / 2}]]

# Spare cells
# A group on a grid of at most 200 um a side keeps every logic cell within 200 um of Manhattan wire, which a
# fix can route in the lower metals of a dense band for about 40 fF.
set spare_reach 200.0
set spare_units {u_link_crossing u_frag_merge u_trigger_queue}

# Clock tree and repair
# The event SRAMs are clocked ahead of the flops by the specification's lead of about 0.6 ns. The hold
# margin covers the rest of their hold on address and data.
set sram_clock_lead 0.60
set tap_reach 600
# Repair setup to 0.6 ns, so that the specification's margin of +0.5 ns at the slow corner survives routing
set setup_margin 0.60
set hold_margin 0.10
# Time the routed wires as OpenROAD extracts them, vias' resistance included, so that the repair after
# detailed routing sees the clock skew that sign-off sees (flow/lib/route.tcl)
set routed_extraction openroad
# Timed so, the repair after detailed routing needs only the goal's +0.03 ns and the corners' wire spread:
# on the worst path of r27 the flow's nominal wires read 7 ps worse than sign-off's fast wires.
set routed_hold_margin 0.06

# Routing
# The south strip carries the fragment links and the event SRAMs' data along it on Metal3 and Metal5,
# the only horizontal layers, and the via stacks under the TopMetal1 straps take some of their tracks.
# Metal3 keeps most of its capacity here, because at 0.50 the strap columns under slice 2's fragment
# pins overflowed by 249 tracks at global route.
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set input_port_diodes 1
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
