# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# functional mode
# Scan enable is low in functional use, so every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low in functional use, so each domain runs on its synchronized reset.
set_case_analysis 0 [get_ports scan_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# lookup interface
set lookup_in [get_ports {lk_req_valid lk_req_addr* lk_req_tag* lk_rsp_ready}]
set lookup_out [get_ports {lk_req_ready lk_rsp_valid lk_rsp_tag* lk_rsp_fault lk_rsp_node* lk_rsp_addr* lk_rsp_perm*}]
set_input_delay {*}$core_clock -max [expr {0.40 * 909}] $lookup_in
set_input_delay {*}$core_clock -min 0 $lookup_in
set_output_delay {*}$core_clock -max [expr {0.40 * 909}] $lookup_out
set_output_delay {*}$core_clock -min 0 $lookup_out

# update channel
set update_in [get_ports {upd_req_valid upd_req_data* upd_rsp_ready}]
set update_out [get_ports {upd_req_ready upd_rsp_valid upd_rsp_tag* upd_rsp_status*}]
set_input_delay {*}$core_clock -max [expr {0.50 * 909}] $update_in
set_input_delay {*}$core_clock -min 0 $update_in
set_output_delay {*}$core_clock -max [expr {0.50 * 909}] $update_out
set_output_delay {*}$core_clock -min 0 $update_out

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {0.45 * 5000}] $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max [expr {0.45 * 5000}] $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# scan chains, eight on clk and the last on ring_clk
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.40 * 909}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.40 * 909}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max [expr {0.40 * 5000}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {0.40 * 5000}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# resets
set_input_delay {*}$core_clock -max [expr {0.40 * 909}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max [expr {0.40 * 5000}] [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
# rst_n is asynchronous and reaches only the first stage of its synchronizer. Its input delay counts from the mean
# register clock, which after the tree holds about 700 ps of insertion delay, so the bound is two core periods.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1818
# The synchronizer resolves any arrival of rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only the first stage of its synchronizer, which a bound of one ring period keeps close to the pin.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 5000
# The synchronizer resolves any arrival of ring_rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core handshake
# Request and acknowledge cross through two-flop synchronizers and the data they qualify is held until sampled, so one core period bounds each direction.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The core to ring direction of the same handshake, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
