# Slice, functional mode

# Core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.250 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held at 0 in the functional mode, as the specification states for the scan ports.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port but the clock is registered at the top. Hits come about 15 um from the top's north
# edge behind one port buffer, the top's 3.7 ns and 0.3 ns for that buffer. The other ports run
# at most 2.8 mm across the south strip to the trigger queue, the registers or the merge, and
# clock-to-output with 0.4 ns a millimetre of buffered wire at the slow corner takes 1.7 ns.
# One budget of 4.0 ns covers them all.
set budget_max 4.000
set budget_min 0.000

# Hit channels
set_input_delay {*}$core -max $budget_max [get_ports {hit0_* hit1_*}]
set_input_delay {*}$core -min $budget_min [get_ports {hit0_* hit1_*}]

# Trigger dispatch and BX count
set_input_delay {*}$core -max $budget_max [get_ports {dsp_valid dsp_id* dsp_bx* dsp_window* dsp_delay* bx_*}]
set_input_delay {*}$core -min $budget_min [get_ports {dsp_valid dsp_id* dsp_bx* dsp_window* dsp_delay* bx_*}]
set_output_delay {*}$core -max $budget_max [get_ports dsp_credit]
set_output_delay {*}$core -min $budget_min [get_ports dsp_credit]

# Fragment link
set_output_delay {*}$core -max $budget_max [get_ports {frag_data* frag_valid frag_last}]
set_output_delay {*}$core -min $budget_min [get_ports {frag_data* frag_valid frag_last}]
set_input_delay {*}$core -max $budget_max [get_ports frag_credit]
set_input_delay {*}$core -min $budget_min [get_ports frag_credit]

# Configuration and status
set_input_delay {*}$core -max $budget_max [get_ports cfg_hit_enable*]
set_input_delay {*}$core -min $budget_min [get_ports cfg_hit_enable*]
set_output_delay {*}$core -max $budget_max [get_ports stat_hit*]
set_output_delay {*}$core -min $budget_min [get_ports stat_hit*]

# Reset, released synchronously at the top
set_input_delay {*}$core -max $budget_max [get_ports core_rst_n]
set_input_delay {*}$core -min $budget_min [get_ports core_rst_n]

# Scan
set_input_delay {*}$core -max $budget_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min $budget_min [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $budget_max [get_ports scan_out*]
set_output_delay {*}$core -min $budget_min [get_ports scan_out*]
