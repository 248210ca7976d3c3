# Top, functional mode

# Core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]

# AXI clock
# The clock gate passes every second core pulse, so each AXI pulse is one high phase of the core clock.
set axi_gate_out [get_pins *u_axi_clock_gate*/GCLK]
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} $axi_gate_out

# Forwarded AXI clock, which the AXI master runs on, so the AXI port delays count from this port
create_generated_clock -name axi_clk_out -source $axi_gate_out -master_clock axi_clk -divide_by 1 \
    [get_ports axi_clk_out]

# Link clock
create_clock -name link_clk -period 12.500 [get_ports link_clk]

# Uncertainty
set_clock_uncertainty -setup 0.250 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable and test mode are held at 0 in the functional mode, as the specification states for the scan ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]

# Hit channels
set_input_delay {*}$core -max 3.700 [get_ports {hit*_data* hit*_valid}]
set_input_delay {*}$core -min 0.000 [get_ports {hit*_data* hit*_valid}]

# Trigger port
set_input_delay {*}$core -max 4.200 [get_ports trig_*]
set_input_delay {*}$core -min 0.000 [get_ports trig_*]

# AXI4-Lite port, against the forwarded clock
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock axi_clk_out -max 7.500 $axi_inputs
set_input_delay -clock axi_clk_out -min 0.000 $axi_inputs
set_output_delay -clock axi_clk_out -max 7.500 $axi_outputs
set_output_delay -clock axi_clk_out -min 0.000 $axi_outputs

# Link port
set_output_delay {*}$link -max 5.000 [get_ports {link_data* link_valid link_last}]
set_output_delay {*}$link -min 0.000 [get_ports {link_data* link_valid link_last}]
set_input_delay {*}$link -max 5.000 [get_ports link_ready]
set_input_delay {*}$link -min 0.000 [get_ports link_ready]

# Scan ports, chain 11 on the link clock
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 4.200 $core_scan_in
set_input_delay {*}$core -min 0.000 $core_scan_in
set_output_delay {*}$core -max 4.200 $core_scan_out
set_output_delay {*}$core -min 0.000 $core_scan_out
set_input_delay {*}$link -max 4.200 [get_ports {scan_in[11]}]
set_input_delay {*}$link -min 0.000 [get_ports {scan_in[11]}]
set_output_delay {*}$link -max 4.200 [get_ports {scan_out[11]}]
set_output_delay {*}$link -min 0.000 [get_ports {scan_out[11]}]

# Resets are asserted asynchronously and released through two-flop synchronizers, so their inputs get a
# bound of one core period in place of a clocked check, and no hold check. The bound counts from the
# pin, so their input delay is zero at the clock's edge, without the registers' clock latency.
set_input_delay 0.000 -clock core_clk [get_ports {core_rst_n axi_rst_n}]
set_input_delay 0.000 -clock link_clk [get_ports link_rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n link_rst_n}]

# Core and link clocks
# Every path between them goes through the link crossing, whose Gray pointers and flags enter two-flop
# synchronizers and whose storage is read only after the pointer has crossed. A bound of one core
# period keeps the pointer bits within one cycle of each other, and the synchronizers take the place
# of the hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
