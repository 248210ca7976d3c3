# Slice settings

# Design
set design evb_slice
set netlist build/evb_slice/synth/synth.v
set sdc_file constraints/evb_slice.func.sdc
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_views {}
set dont_use_file build/cells/dont_use.txt
set clock_cells_file build/cells/clock_cells.txt
set flow_free_ports {scan_en}

# Scan chains, by clock domain
set scan_domains {core_clk core}
set scan_gate_domains {}
set scan_chains {core {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}}
set block_scan_chains {}
set scan_sync_first *stage1*

# Outline
# Release 2.0 freezes the outline again from its own routed cells. The routed slice holds 437,100 um2 of
# cells, which at the specification's 56% need 780,500 um2 beside the three SRAMs (239,160 um2), a core
# of 1,019,600 um2. The width stays at 2146 sites (1030.08 um), because it holds the two hit SRAMs
# (416.64 um each) and the 66 hit pins at 1.92 um between them. A slice of 13 strap pitches (979.68 um)
# would leave the pins about 6 um beside the SRAMs' keep-outs and the channels between slices no room
# for their ground strap. The height therefore falls from 273 to 262 rows (990.36 um), which leaves
# 607 um between the hit SRAMs and the index SRAM for the logic. The die is 1039.68 x 997.92 um.
set site_width 0.48
set row_height 3.78
set core_sites 2146
set core_rows 262
set core_margin_x 4.80
set core_margin_y 3.78
set core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_sites * $site_width}] \
    [expr {$core_margin_y + $core_rows * $row_height}]]
set die_area [list 0 0 \
    [expr {[lindex $core_area 2] + $core_margin_x}] \
    [expr {[lindex $core_area 3] + $core_margin_y}]]

# Keep-outs
set macro_halo_x 2.88
set macro_halo_y 3.78
set pin_band_depth 15.12
set pin_band_density 50

# Pins
set pin_layers {Metal2 Metal4}
set pin_size {0.26 1.00}
set hit_pin_pitch 1.92
set edge_pin_pitch 2.88

# Grid
# The strap pitch divides the slice's period at the top, so that the top's straps meet these pins.
set rail_width 0.44
set strap_width 2.20
set strap_pitch 75.36
set strap_offset 18.84
set channel_straps {}
set sram_stripe_width 2.00
set sram_stripe_pitch 40.00
set sram_stripe_offset 10.00
set supply_pin_layers {TopMetal1}

# Placement
set place_density 0.60
set anchored_cells {}

# Spare cells
# A group on a grid of at most 200 um a side keeps every logic cell within 200 um of Manhattan wire, which a
# fix can route in the lower metals of a dense band for about 40 fF.
set spare_reach 200.0
set spare_units {}

# Clock tree and repair
# The SRAMs are clocked ahead of the flops by the specification's lead of about 0.6 ns. The hold margin
# covers the rest of their 0.85 to 0.91 ns hold on address and data.
set sram_clock_lead 0.60
set tap_reach 600
# Repair setup to 0.6 ns, so that the specification's margin of +0.5 ns at the slow corner survives routing
set setup_margin 0.60
set hold_margin 0.10

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set input_port_diodes 0
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
