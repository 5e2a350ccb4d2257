# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# shift mode
# Scan enable is high while shifting, so every scan flop takes its scan input and every clock gate passes the clock.
# The case is set on the flops' scan enables and not on the port, because with the test enable of a clock gate held
# at 1 the timer takes the gate's clock arc as off and leaves the registers behind it without a clock. The gates
# then see scan_en as an input of the mode.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
# Scan mode is high in test, so every register's reset comes straight from its reset pin.
set_case_analysis 1 [get_ports scan_mode]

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

# scan chains, eight on clk and the last on ring_clk
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.40 * 10000}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.40 * 10000}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max [expr {0.40 * 10000}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {0.40 * 10000}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# core ports
set core_in [get_ports {rst_n scan_en lk_req_valid lk_req_addr* lk_req_tag* lk_rsp_ready upd_req_valid upd_req_data* upd_rsp_ready}]
set core_out [get_ports {lk_req_ready lk_rsp_valid lk_rsp_tag* lk_rsp_fault lk_rsp_node* lk_rsp_addr* lk_rsp_perm* upd_req_ready upd_rsp_valid upd_rsp_tag* upd_rsp_status*}]
set_input_delay {*}$core_clock -max [expr {0.40 * 10000}] $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max [expr {0.40 * 10000}] $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# ring ports
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {0.40 * 10000}] $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max [expr {0.40 * 10000}] $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# ring and core handshake
# Every scan chain stays in its own domain, and the functional paths between the domains keep the handshake's bound, here one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The core to ring direction of the same handshake, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
