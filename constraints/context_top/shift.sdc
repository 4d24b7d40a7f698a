# CLOCKS
# In test mode the APB logic runs on clk, so pclk reaches no register. It is still declared on its pin.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode: test mode opens the clock gates and sends the APB logic to clk, scan enable selects the chains
# and the stagger taps of the group clocks.
set_case_analysis 1 [get_ports test_mode]
# The APB clock mux passes clk alone in test mode. Its pclk input serves functional mode, and the timer's clock
# check would otherwise count pclk at the APB registers too.
set_disable_timing -from A0 -to X [get_cells u_clock_control.u_mux_apb.u_cell]
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core and APB resets inactive for the whole shift, so no recovery is timed against the
# staggered group clocks.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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
# In shift each engine's ports are timed to its own partition's group clock, which is up to four taps late, so
# that they keep setup and hold checks that the stagger does not break. They carry no data while scan_en is high.
for {set engine 0} {$engine < 4} {incr engine} {
  set group [list -clock clk -reference_pin [get_pins u_partition$engine/clk]]
  set_input_delay {*}$group -max 2.9 [get_ports -filter "direction == input" eng${engine}_*]
  set_input_delay {*}$group -min 0.0 [get_ports -filter "direction == input" eng${engine}_*]
  set_output_delay {*}$group -max 2.9 [get_ports -filter "direction == output" eng${engine}_*]
  set_output_delay {*}$group -min 0.0 [get_ports -filter "direction == output" eng${engine}_*]
}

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
set_input_delay {*}$core -max 3.6 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# Scan ports
set_input_delay {*}$core -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core 0.0 [get_ports {rst_n presetn}]
set_input_delay {*}$tap 0.0 [get_ports trst_n]
# The TAP reset clears the TAP registers at any time, so it keeps only a bound from its pin.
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

# SHIFT GROUPS
# Each partition shifts on its own tap of the stagger line, up to four taps after the top. Functional paths between
# groups then lose hold or setup by the stagger, but none of them is captured while scan_en is high: the top's and
# the partitions' registers are scan flops whose D input is not selected, the clock gates are held open by
# test_mode, and test_mode holds MEN and BIST_MEN of every SRAM low. These paths keep a relaxed bound so that every
# endpoint stays constrained. The chain crossings through the lockup latches stay timed as they are.
# Requests from the partitions into the line buffer leave up to four taps late: two shift periods for setup.
set_multicycle_path -setup 2 -through [get_pins {u_partition*/lb_rd_valid u_partition*/lb_rd_bank* u_partition*/lb_rd_column* u_partition*/lb_wr_valid u_partition*/lb_wr_bank* u_partition*/lb_wr_column* u_partition*/lb_wr_data*}]
# The same requests keep their hold check at the launching edge.
set_multicycle_path -hold 1 -through [get_pins {u_partition*/lb_rd_valid u_partition*/lb_rd_bank* u_partition*/lb_rd_column* u_partition*/lb_wr_valid u_partition*/lb_wr_bank* u_partition*/lb_wr_column* u_partition*/lb_wr_data*}]
# Responses and credits from the line buffer reach partitions clocked up to four taps late: no hold check.
set_false_path -hold -to [get_pins {u_partition*/lb_rsp_* u_partition*/lb_rd_credit* u_partition*/lb_wr_credit*}]
