if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_hk -period 40.0 [get_ports clk_hk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_hk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_hk}]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_hk}]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Scan shift, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# Scan shift, every flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# REGISTER HANDSHAKE
set request [get_cells u_regs.req_hk_reg]
set request_sync [get_cells u_regs.u_req_sync.meta_reg]
set acknowledge [get_cells u_regs.ack_core_reg]
set acknowledge_sync [get_cells u_regs.u_ack_sync.meta_reg]
set bus_registers [get_cells {u_regs.bus_we_reg u_regs.bus_addr[*]_reg u_regs.bus_wdata[*]_reg}]
set read_data [get_cells {u_regs.read_core[*]_reg}]

# The request enters clk_core through a two-flop synchronizer, so only its delay into the first stage is bounded.
set_max_delay 7.0 -ignore_clock_latency -from $request -to $request_sync
# Asynchronous request, hold is meaningless across the synchronizer
set_false_path -hold -from $request -to $request_sync
# The acknowledge enters clk_hk through a two-flop synchronizer, so only its delay into the first stage is bounded.
set_max_delay 7.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Asynchronous acknowledge, hold is meaningless across the synchronizer
set_false_path -hold -from $acknowledge -to $acknowledge_sync
# Address, write flag and write data are stable from the request until the acknowledge has fallen, so they are
# only bounded to arrive before the synchronized request.
set_max_delay 7.0 -ignore_clock_latency -from $bus_registers -to [get_clocks clk_core]
# Bus registers are stable whenever clk_core samples them
set_false_path -hold -from $bus_registers -to [get_clocks clk_core]
# Read data is stable from the core access until the acknowledge has fallen, so it is only bounded to arrive
# before the synchronized acknowledge.
set_max_delay 7.0 -ignore_clock_latency -from $read_data -to [get_clocks clk_hk]
# Read data is stable whenever clk_hk samples it
set_false_path -hold -from $read_data -to [get_clocks clk_hk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DATA TRANSITION
# Liberty bounds transitions only at 2.507 ns, the last point of its tables. Every net is kept under the slow
# tables' 1.263 ns point, less 5% for what extraction adds to the flow's estimates.
set_max_transition 1.2 [current_design]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set hk_reference [at_mean_arrival clk_hk]

# CLK_CORE PORTS
# The tester drives the resets like any other input while it shifts, since they reach the flops directly.
set core_inputs [get_ports {rst_core_n fill_tdata[*] fill_tvalid fill_tlast lreq_ready dem_tdata[*] dem_tvalid dem_tlast pix_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fill_tready lreq_data[*] lreq_valid dem_tready pix_tdata[*] pix_tvalid pix_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 10.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# CLK_HK PORTS
set hk_inputs [get_ports {rst_hk_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set hk_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$hk_reference -max 10.0 $hk_inputs
set_input_delay {*}$hk_reference -min 0.0 $hk_inputs
set_output_delay {*}$hk_reference -max 10.0 $hk_outputs
set_output_delay {*}$hk_reference -min 0.0 $hk_outputs
