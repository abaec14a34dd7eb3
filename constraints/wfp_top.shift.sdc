# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# The tester drives clk and pclk from one source in shift, so the two clocks are timed together here, hold included.
# Where a chain passes from a clk flop to a pclk flop, and from a pclk flop to scan_out, it goes through a lock-up
# latch on clk, and the slack of those latch paths bounds the skew that the two clock pins may have.

# rst_n and presetn are asserted asynchronously into the reset synchronizers, and in test mode they pass the bypass
# to the synchronous resets, so they are bounded by one shift period and take no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n presetn}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the pointer macros have a typical view only, so they get 10% each way in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# shift holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# slice ports, north, across a channel
set_input_delay {*}$core -max 400 [get_ports {slc*_req_ready slc*_rsp_valid slc*_rsp_data* slc*_rsp_tag* slc*_rsp_last}]
set_input_delay {*}$core -min 0 [get_ports {slc*_req_ready slc*_rsp_valid slc*_rsp_data* slc*_rsp_tag* slc*_rsp_last}]
set_output_delay {*}$core -max 400 [get_ports {slc*_req_valid slc*_req_addr* slc*_req_tag* slc*_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {slc*_req_valid slc*_req_addr* slc*_req_tag* slc*_rsp_ready}]

# command and tile ports, south, where the engine abuts
set_input_delay {*}$core -max 330 [get_ports {cmd_valid cmd_tile_base* cmd_ptr_addr* cmd_format* cmd_rows* tile_ready}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_tile_base* cmd_ptr_addr* cmd_format* cmd_rows* tile_ready}]
set_output_delay {*}$core -max 330 [get_ports {cmd_ready tile_valid tile_data* tile_last tile_dtype tile_error}]
set_output_delay {*}$core -min 0 [get_ports {cmd_ready tile_valid tile_data* tile_last tile_dtype tile_error}]

# apb, west
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test, west
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
