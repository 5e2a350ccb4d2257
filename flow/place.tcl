source flow/settings.tcl
set_thread_count 6
read_db $::env(IN_ODB)

# slow corner
foreach lib [concat [dict get $cell_libs SS] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {$::env(PLACE_STEP) eq "global"} {
  # taps and end caps
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.16 -halo_width_y 2.16
  global_connect

  # global placement
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
  global_connect

  # port buffers
  # Every port that switches meets one buffer at its pin, so the logic behind it sees a known driver and load.
  buffer_ports -inputs -outputs

  # scan control trees
  # The scan controls are constant under both modes' case analysis, so a repair would leave their 6,300 loads
  # on the bare port. The case analysis is lifted while the nets are repaired. This runs here, in a session of
  # its own, because after the case analysis was set again, check_setup at the end of the detailed step listed
  # the tied SRAM inputs as unconstrained endpoints, which a fresh session does not.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  estimate_parasitics -placement
  repair_design
  keep_ports_on_buffers
  global_connect

  write_db $::env(OUT_ODB)
  exit
}

# electrical repair
global_connect
estimate_parasitics -placement
repair_design
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# timing before repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# failing endpoints by unit and register
# An endpoint is grouped by its unit (first name component) and its register without the bit index, so the table
# says which stage of which unit misses and by how much.
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set slack [sta::time_sta_ui [$path_end slack]]
  set name [get_full_name [$path_end pin]]
  if {[string first / $name] < 0} {
    set group "port [regsub {\[[0-9]+\]$} $name {}]"
  } else {
    set parts [split [file dirname $name] .]
    if {[llength $parts] == 1} {
      set parts [list top [lindex $parts 0]]
    }
    set register [regsub {(_reg)?(\[[0-9]+\])*$} [regsub {\$.*} [lindex $parts 1] {}] {}]
    set group [join [list [lindex $parts 0] $register] .]
  }
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] count worst total
    dict set groups $group [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set groups $group [list 1 $slack $slack]
  }
}
set rows {}
dict for {group value} $groups {
  lappend rows [concat [list $group] $value]
}
set summary [open $report_dir/place_groups.txt w]
puts $summary "failing endpoints before timing repair"
puts $summary [format "%-48s %9s %10s %12s" group endpoints worst_ps tns_ps]
foreach row [lsort -real -index 2 $rows] {
  lassign $row group count worst total
  puts $summary [format "%-48s %9d %10.1f %12.1f" $group $count $worst $total]
}
close $summary

# timing repair
repair_timing -setup -setup_margin 0
keep_ports_on_buffers

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# cells without taps and macros
set cell_count 0
set cell_area 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "standard cells %d, %.1f um2, SLVT %.1f %%" $cell_count [expr {double($cell_area) / $dbu / $dbu}] \
  [expr {100.0 * $slvt_count / $cell_count}]]

# routing congestion
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose

# layout picture
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/place.png

write_db $::env(OUT_ODB)

# constraints after stitching
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained, unclocked or looped timing"
}
