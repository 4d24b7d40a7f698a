# CLOCKS
create_clock -name clk -period 7.27 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode holds the test inputs low: clock gates follow their enables and scan muxes pass D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Engine ports
set engine_inputs [get_ports -filter "direction == input" eng_*]
set engine_outputs [get_ports -filter "direction == output" eng_*]
set_input_delay {*}$outside -max 3.2 $engine_inputs
set_input_delay {*}$outside -min 0.0 $engine_inputs
set_output_delay {*}$outside -max 3.2 $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs

# Line-buffer ports
set line_requests [get_ports {lb_rd_valid lb_rd_bank[*] lb_rd_column[*] lb_wr_valid lb_wr_bank[*] lb_wr_column[*] lb_wr_data[*]}]
set line_responses [get_ports {lb_rsp_valid lb_rsp_column[*] lb_rsp_data[*]}]
set line_credits [get_ports {lb_rd_credit[*] lb_wr_credit[*]}]
set_output_delay {*}$outside -max 6.0 $line_requests
set_output_delay {*}$outside -min 0.0 $line_requests
set_input_delay {*}$outside -max 6.0 $line_responses
set_input_delay {*}$outside -min 0.0 $line_responses
set_input_delay {*}$outside -max 5.0 $line_credits
set_input_delay {*}$outside -min 0.0 $line_credits

# Reset
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports
set_input_delay {*}$outside -max 3.2 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
