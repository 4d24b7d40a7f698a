# CLOCKS
# In test mode the APB logic runs on clk, so pclk reaches no register. It is still declared on its pin.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Capture mode: test mode opens the clock gates, sends the APB logic to clk and takes the resets straight from
# their pins. With scan enable low every group clock takes the undelayed clk.
set_case_analysis 1 [get_ports test_mode]
# The APB clock mux passes clk alone in test mode. Its pclk input serves functional mode, and the timer's clock
# check would otherwise count pclk at the APB registers too.
set_disable_timing -from A0 -to X [get_cells u_clock_control.u_mux_apb.u_cell]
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
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# Engine ports
set engine_inputs [get_ports -filter "direction == input" eng*]
set engine_outputs [get_ports -filter "direction == output" eng*]
set_input_delay {*}$core -max 2.9 $engine_inputs
set_input_delay {*}$core -min 0.0 $engine_inputs
set_output_delay {*}$core -max 2.9 $engine_outputs
set_output_delay {*}$core -min 0.0 $engine_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core -max 9.0 $apb_inputs
set_input_delay {*}$core -min 0.0 $apb_inputs
set_output_delay {*}$core -max 9.0 $apb_outputs
set_output_delay {*}$core -min 0.0 $apb_outputs

# TAP
# TDO and its enable leave falling-edge registers, so they keep half of the 27.5 ns that the budget leaves.
set_input_delay {*}$tap -max 22.5 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 22.5 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {tap_tdo tap_tdo_en}]

# Test ports
set_input_delay {*}$core -max 3.6 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# The tester drives the core and APB resets on clk edges, so they are timed by recovery and removal.
set_input_delay {*}$core -max 10.0 [get_ports {rst_n presetn}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n presetn}]
# The TAP reset clears the TAP registers at any time, so it keeps only a bound from its pin, with its input delay
# counted from the pin rather than from the registers' mean clock arrival.
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports trst_n]
# No hold check on the TAP reset: it is asynchronous to tck.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# clk and tck are asynchronous. The MBIST handshakes are held while their requests settle.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# MBIST start and status requests from the TAP, bounded by the core period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check across the asynchronous clocks: the bounds above hold the skew between bits.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# No hold check across the asynchronous clocks into the core either.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
