# CLOCKS
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the test inputs low: every group clock and the APB clock take their functional inputs,
# clock gates follow their enables, scan muxes pass D and the resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The APB clock mux passes pclk alone in functional mode. Its clk input serves test mode, and the timer's clock
# check would otherwise count clk at the APB registers too.
set_disable_timing -from A1 -to X [get_cells u_clock_control.u_mux_apb.u_cell]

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
set apb [at_mean_arrival pclk]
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
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# TAP
# TDO and its enable leave falling-edge registers, so they keep half of the 27.5 ns that the budget leaves.
set_input_delay {*}$tap -max 22.5 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 22.5 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {tap_tdo tap_tdo_en}]

# Test ports
# The chains carry data only in test mode, so in functional mode the scan ports keep 1 ns outside and the long
# wires from the chain ends across the die get the rest of the cycle.
set_input_delay {*}$core -max 1.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# The core and APB resets enter two-flop synchronizers and the TAP reset clears the TAP registers at any time,
# so each keeps only a bound from its pin, and no hold check. Their input delays count from the pin, not from the
# registers' mean clock arrival: after the tree that arrival (6.65 ns at the slow corner in a probe of r11) would
# stand in the bound's place and no wire could meet it.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
# No hold check on the resets: they are asynchronous to the clocks that sample them.
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# CLOCK CROSSINGS
# clk, pclk and tck are asynchronous. Every crossing passes a synchronizer or a handshake whose data is held while
# its request settles, so each is bounded by the faster clock's period instead of timed against an edge.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# APB control and snapshot requests into the core, bounded like the other direction.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# MBIST status snapshot and acknowledges into the TAP, bounded by the core period.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# MBIST start and status requests from the TAP, bounded by the core period.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check across the asynchronous clocks: the bounds above hold the skew between bits.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {pclk tck}]
# No hold check across the asynchronous clocks into the core either.
set_false_path -hold -from [get_clocks {pclk tck}] -to [get_clocks clk]
