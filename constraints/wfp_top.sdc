# clk
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# the apb request and acknowledge each pass a two-flop synchronizer, and the payload beside them is held until the
# other side has answered, so each direction is bounded by one clk period
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# In shift the tester drives both clocks from one source, and the crossings then take a hold check against the same
# edge. The layout holds them to it in every mode, since it is timed in one mode alone.
set_min_delay 0 -from [get_clocks pclk] -to [get_clocks clk]
set_min_delay 0 -from [get_clocks clk] -to [get_clocks pclk]

# rst_n and presetn are asserted asynchronously into the reset synchronizers, and in test mode they pass the bypass
# to the synchronous resets, so they are bounded by one clk period and take no hold check
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n presetn}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the pointer macros have a typical view only, so they get 10% each way in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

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
# the flow times shift paths at the functional clock, so the scan ports take the slice budget here
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en and test_mode are left free here so that shift paths are timed and get hold repair. They are static
# outside shift, where the clock is 10 ns, so they take the whole period.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan_en and test_mode change only with the shift clock, so they are given its 10 ns period here. At 888.889 ps the
# repair chased their paths into the partitions, which need them 200 ps earlier than any buffer tree from the west
# edge can reach, and gave up on the real paths.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# scan_en and test_mode reach the pclk side only through the reset bypass, which is static in every mode, so
# those paths are not timed
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
