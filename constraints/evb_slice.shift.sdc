# Slice, scan shift

# Core clock at the shift rate
create_clock -name core_clk -period 40.000 [get_ports core_clk]
set_clock_uncertainty -setup 0.250 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held at 1 for the whole of shift, as the specification states for scan shift.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The tester's 12 ns reach the top's west edge, and the scan ports of slice 3 lie up to
# 3 mm further on, which takes 2 ns of buffered wire at the slow corner.
set budget_max 14.000
set budget_min 0.000

# Scan chains
set_input_delay {*}$core -max $budget_max [get_ports scan_in*]
set_input_delay {*}$core -min $budget_min [get_ports scan_in*]
set_output_delay {*}$core -max $budget_max [get_ports scan_out*]
set_output_delay {*}$core -min $budget_min [get_ports scan_out*]

# Functional ports, quiet in shift but timed alike
set_input_delay {*}$core -max $budget_max [get_ports {hit* dsp_valid dsp_id* dsp_bx* dsp_window* dsp_delay*
    bx_* frag_credit cfg_hit_enable* core_rst_n scan_en}]
set_input_delay {*}$core -min $budget_min [get_ports {hit* dsp_valid dsp_id* dsp_bx* dsp_window* dsp_delay*
    bx_* frag_credit cfg_hit_enable* core_rst_n scan_en}]
set_output_delay {*}$core -max $budget_max [get_ports {dsp_credit frag_data* frag_valid frag_last stat_hit*}]
set_output_delay {*}$core -min $budget_min [get_ports {dsp_credit frag_data* frag_valid frag_last stat_hit*}]
