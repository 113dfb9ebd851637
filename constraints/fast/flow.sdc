# CLOCK
create_clock -name core_clk -period 750 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan_en and scan_mode are left free here, unlike the sign-off modes, so that synthesis and layout time
# the shift paths at the functional clock and repair their hold.

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sinr_ready scan_out[*]}]
set_load 10 [get_ports {res_valid res_data[*]}]

# Budgets count from the mean clock arrival at the registers. The flow sources this file again after clock
# tree synthesis with ::clock_tree_built set, which moves every budget onto a reference register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# WEST INTERFACE
set west_inputs [get_ports {sinr_valid sinr_data[*]}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 380 [get_ports sinr_ready]
set_output_delay {*}$outside -min 0 [get_ports sinr_ready]

# EAST INTERFACE
set east_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# NORTH INTERFACE
set north_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 380 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk and is sampled by the two-flop synchronizer, so its setup is a bound of one
# period from the pin in place of a budget. The bound also covers the test-mode bypass.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 750
# The shift mode times rst_n as a clocked input, because scan_mode routes it past the synchronizer to the
# control registers. Its hold is therefore checked here, so that the flow repairs the path into the
# synchronizer's first stage too.
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# HOLD AT THE WEST REGISTERS AND THE SRAMS
# The repair leaves every hold path 10 ps past the estimates after the tree. On the routed layout the west
# input registers and the SRAM inputs read about 5 ps less than that, where the rest kept it, so the repair
# aims 10 ps further past those two groups.
set west_registers [get_cells {u_ingress.in_head* u_ingress.in_body* u_ingress.in_valid* u_ingress.sinr_ready*}]
foreach register $west_registers {
  set_clock_uncertainty -hold 18 [get_pins [get_full_name $register]/CLK]
}
foreach sram [get_cells *u_macro] {
  set_clock_uncertainty -hold 18 [get_pins [get_full_name $sram]/clk]
}
