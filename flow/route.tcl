source flow/settings.tcl
set_thread_count 6
read_db $::env(IN_ODB)

# slow and fast corners
define_corners slow fast
foreach lib [concat [dict get $cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [dict get $cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {$::env(ROUTE_STEP) eq "global"} {
  # clock net rules
  # Incremental global routing after repair stopped on an edge usage of 65535 (GRT-0229) while the tree's nets
  # kept the tree builder's non-default rules, so they are routed with the default rule.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # global route
  # Without -allow_congestion the router stops with an error on any overflow left after its iterations.
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose

  # timing at global route
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # repair at global route
  # The slew margin covers the 3% by which 20 pins of one net read over the 320 ps limit at FF in the
  # sign-off of run route 7, which this estimate did not see.
  global_route -start_incremental
  repair_design -slew_margin 10
  # The margins cover what run route 6 lost after this repair, to legalization, incremental routing and the
  # routed extraction: 35 ps of setup and 11 ps of hold.
  repair_timing -setup -setup_margin 30
  repair_timing -hold -hold_margin 12
  keep_ports_on_buffers
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

  # timing after repair
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/grt_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/grt_hold.txt
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -digits 1
  report_design_area

  write_db $::env(OUT_ODB)
  exit
}

# fill
# Filler and decap cells go in ahead of detailed routing, so the router sees their rails and no wire has to
# keep clear of a cell added later.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1
set drc [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "router violations $markers"

write_db $::env(OUT_ODB)
