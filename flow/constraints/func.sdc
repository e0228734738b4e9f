if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {![info exists ::scan_free]} {
  set ::scan_free 0
}
if {![info exists ::crossing_margin]} {
  set ::crossing_margin 0.0
}

# CLOCKS
set core_period 7.1428
set hk_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_hk -period $hk_period [get_ports clk_hk]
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
# Functional operation, test mode off
set_case_analysis 0 [get_ports scan_mode]
if {$::scan_free} {
  # The enable is static during capture and shift, and the tester changes it at least half a shift period
  # (20 ns) ahead of the next edge, so only its delay is bounded, by that time. This reaches the flow alone.
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
  # Static enable, no hold check
  set_false_path -hold -from [get_ports scan_en]
} else {
  # Functional operation, shift off
  set_case_analysis 0 [get_ports scan_en]
}

# RESETS
# The core reset is asserted asynchronously and released through its synchronizer, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous core reset, no hold check
set_false_path -hold -from [get_ports rst_core_n]
# The housekeeping reset is asserted asynchronously and released through its synchronizer, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_hk_n]
# Asynchronous housekeeping reset, no hold check
set_false_path -hold -from [get_ports rst_hk_n]

# REGISTER HANDSHAKE
set request [get_cells u_regs.req_hk_reg]
set request_sync [get_cells u_regs.u_req_sync.meta_reg]
set acknowledge [get_cells u_regs.ack_core_reg]
set acknowledge_sync [get_cells u_regs.u_ack_sync.meta_reg]
set bus_registers [get_cells {u_regs.bus_we_reg u_regs.bus_addr[*]_reg u_regs.bus_wdata[*]_reg}]
set read_data [get_cells {u_regs.read_core[*]_reg}]
# The flow tightens the data bounds by a margin, because the read multiplexer's long nets lost 0.53 ns
# from the tree stage to sign-off in the first full pass. Sign-off reads them at 7 ns.
set data_bound [expr {7.0 - $::crossing_margin}]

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
set_max_delay $data_bound -ignore_clock_latency -from $bus_registers -to [get_clocks clk_core]
# Bus registers are stable whenever clk_core samples them
set_false_path -hold -from $bus_registers -to [get_clocks clk_core]
# Read data is stable from the core access until the acknowledge has fallen, so it is only bounded to arrive
# before the synchronized acknowledge.
set_max_delay $data_bound -ignore_clock_latency -from $read_data -to [get_clocks clk_hk]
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

# NORTH, IMAGE FILL AND LINE REQUESTS
set north_inputs [get_ports {fill_tdata[*] fill_tvalid fill_tlast lreq_ready}]
set north_outputs [get_ports {fill_tready lreq_data[*] lreq_valid}]
set_input_delay {*}$core_reference -max 3.9 $north_inputs
set_input_delay {*}$core_reference -min 0.0 $north_inputs
set_output_delay {*}$core_reference -max 3.9 $north_outputs
set_output_delay {*}$core_reference -min 0.0 $north_outputs

# WEST, DEM QUADS
set west_inputs [get_ports {dem_tdata[*] dem_tvalid dem_tlast}]
set west_outputs [get_ports dem_tready]
set_input_delay {*}$core_reference -max 2.9 $west_inputs
set_input_delay {*}$core_reference -min 0.0 $west_inputs
set_output_delay {*}$core_reference -max 2.9 $west_outputs
set_output_delay {*}$core_reference -min 0.0 $west_outputs

# EAST, OUTPUT PIXELS
set east_inputs [get_ports pix_tready]
set east_outputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set_input_delay {*}$core_reference -max 3.2 $east_inputs
set_input_delay {*}$core_reference -min 0.0 $east_inputs
set_output_delay {*}$core_reference -max 3.2 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# SOUTH, REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$hk_reference -max 8.0 $register_inputs
set_input_delay {*}$hk_reference -min 0.0 $register_inputs
set_output_delay {*}$hk_reference -max 8.0 $register_outputs
set_output_delay {*}$hk_reference -min 0.0 $register_outputs

# SOUTH, SCAN
# Chains 0 to 6 are clocked by clk_core and chain 7 by clk_hk. Their ports get a quarter of the period, the
# share that they have in shift.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.25 * $core_period}]
set hk_scan_budget [expr {0.25 * $hk_period}]
set_input_delay {*}$core_reference -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$hk_reference -max $hk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hk_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hk_reference -max $hk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hk_reference -min 0.0 [get_ports {scan_out[7]}]

# The flow leaves the shift enable free, so that shift paths get hold repair
if {$::scan_free} {
  set_input_delay {*}$core_reference 0.0 [get_ports scan_en]
}
