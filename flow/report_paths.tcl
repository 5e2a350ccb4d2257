# Worst paths by group: setup at SS and hold at FF in the modes func and shift.
#
# One session per scene, with IN_ODB, SPEF, REPORT_DIR, MODE (func or shift) and CORNER (slow or fast): it loads
# that corner's libraries only, the mode's SDC and the SPEF, and writes paths_MODE_CORNER.txt and
# paths_MODE_CORNER_detail.txt to REPORT_DIR. The slow corner gives setup and the fast corner hold. Without MODE
# and CORNER the script merges the four scene files in REPORT_DIR into paths.txt and paths.rst.
#
# The groups name their registers, macro pins and ports by regular expressions on the names in the database
# (registers keep names taken from the RTL, e.g. lookup.*, engine.*, ring.*). Every term of every group must
# match at least one object, or the session fails. A group with no timed path in a scene fails the session as
# well, unless the group states why it has none there.

source flow/settings.tcl

set scenes {func slow func fast shift slow shift fast}
set scene_check [dict create slow max fast min]
set scene_label [dict create slow setup fast hold]

# groups
# Each group is: id, label, -from terms, -to terms, and scenes without a path with the reason. A term is
#   cells RE        registers, SRAMs and clock gates whose name matches RE (as startpoints: their clock pins)
#   pins RE PINRE   the pins named PINRE of those cells (as endpoints: D, ENA, or the SRAM inputs)
#   ports RE        ports whose name matches RE
# An empty -from or -to list means any startpoint or any endpoint.
set sram_inputs {^(addr_in|ce_in|we_in|wd_in)}
set engine_cells {cells {^engine\.(?!tap_)} cells {^acc_} cells {^fence\.}}
# In shift the timer passes no clock through a clock gate whose test enable is held at 1 (see check_clock.tcl),
# so the SRAMs and the gated registers are unclocked there.
set shift_stopped {shift:max {SRAM clocks gated off in the timer} shift:min {SRAM clocks gated off in the timer}}
set asynchronous {func:min {false path between the clocks} shift:min {false path between the clocks}}

set groups [list \
  root {root compare and child select} \
    {cells {^lookup\.root\.(key\[|key_gates\[[0-9]+\]\.separator\[|pointers\[|separator_valid\[)}
     cells {^engine\.tap_root_count\[} cells {^lookup\.(lookup_accepted|stage0_probe)\$}} \
    [list pins {^lookup\.l1_ram\.macro$} {^(addr_in|ce_in)} pins {^lookup\.l1_ram\.gate\.gate$} {^ENA$} \
     pins {^lookup\.(stage1_l1_addr\[|stage1_empty\$|root\.tap_select\[)} {^D$}] {} \
  l1_read {L1 read into the L1 row register} \
    {cells {^lookup\.l1_ram\.macro$}} {pins {^engine\.tap_l1_row\[} {^D$}} $shift_stopped \
  l1 {L1 compare and child select} \
    {cells {^engine\.tap_l1_row\[} cells {^lookup\.stage2_(key|lookup|probe|empty)}} \
    {pins {^lookup\.l2_ram_[01]\.macro$} {^(addr_in|ce_in)} pins {^lookup\.l2_ram_[01]\.gate\.gate$} {^ENA$}
     pins {^lookup\.stage3_l2_addr\[} {^D$} pins {^engine\.idx_l1\[} {^D$}} {} \
  l2_read {L2 read into the L2 row register} \
    {cells {^lookup\.l2_ram_[01]\.macro$}} {pins {^engine\.tap_l2_row\[} {^D$}} $shift_stopped \
  l2 {L2 compare and child select} \
    {cells {^engine\.tap_l2_row\[} cells {^lookup\.stage4_(key|lookup|probe|empty)}} \
    {pins {^lookup\.stage5_(l3_addr\[|bank_[ab]\$)} {^D$} pins {^engine\.idx_l2\[} {^D$}} {} \
  l3_transport {L3 address register to the L3 macros} \
    {cells {^lookup\.stage5_(l3_addr\[|bank_[ab]\$|lookup|probe|empty)}} \
    {pins {^lookup\.l3_ram_[ab][01]\.macro$} {^(addr_in|ce_in)} pins {^lookup\.l3_ram_[ab][01]\.gate\.gate$} {^ENA$}
     pins {^lookup\.stage6_(l3_addr\[|bank_[ab]\$)} {^D$}} {} \
  l3_read {L3 read and bank mux into the L3 row register} \
    {cells {^lookup\.l3_ram_[ab][01]\.macro$}} {pins {^engine\.tap_l3_row\[} {^D$}} $shift_stopped \
  l3_mux {L3 bank select register through the bank mux} \
    {cells {^lookup\.stage6_bank_[ab]\$}} {pins {^engine\.tap_l3_row\[} {^D$}} {} \
  l3 {L3 compare and child select} \
    {cells {^engine\.tap_l3_row\[} cells {^lookup\.stage7_(key|lookup|probe|empty)}} \
    {pins {^lookup\.(leaf_addr\[|stage8_leaf_bank\[)} {^D$} pins {^engine\.idx_l3\[} {^D$}} {} \
  leaf_select {leaf bank select: leaf pointer register to the leaf macros} \
    {cells {^lookup\.(leaf_addr\[|stage8_(leaf_bank\[|lookup|probe|empty))}} \
    {pins {^lookup\.leaf_ram_[0-9]+\.macro$} {^(addr_in|ce_in)} pins {^lookup\.leaf_ram_[0-9]+\.gate\.gate$} {^ENA$}
     pins {^lookup\.stage9_bank\[} {^D$}} {} \
  leaf_read {leaf read and 12 to 1 bank mux into the leaf entry register} \
    {cells {^lookup\.leaf_ram_[0-9]+\.macro$}} {pins {^engine\.tap_leaf_entry\[} {^D$}} $shift_stopped \
  leaf_mux {leaf bank select register through the bank mux} \
    {cells {^lookup\.stage9_bank\[}} {pins {^engine\.tap_leaf_entry\[} {^D$}} {} \
  leaf_check {bound check and offset add: leaf entry register to the result register} \
    {cells {^engine\.tap_leaf_entry\[} cells {^lookup\.check\.} cells {^lookup\.stage10_}} \
    {pins {^lookup\.queue\.push_data\[} {^D$}} {} \
  engine_root {update engine to the root} \
    $engine_cells \
    {pins {^lookup\.root\.(key_gates\[[0-9]+\]\.separator\[|pointers\[|separator_valid\[)} {^D$}
     pins {^engine\.tap_root_count\[} {^D$} pins {^lookup\.root\.key_gates\[[0-9]+\]\.gate\.gate$} {^ENA$}} {} \
  engine_l1 {update engine to the L1 macro} \
    $engine_cells \
    [list pins {^lookup\.l1_ram\.macro$} $sram_inputs pins {^lookup\.l1_ram\.gate\.gate$} {^ENA$}] {} \
  engine_l2 {update engine to the L2 macros} \
    $engine_cells \
    [list pins {^lookup\.l2_ram_[01]\.macro$} $sram_inputs pins {^lookup\.l2_ram_[01]\.gate\.gate$} {^ENA$}] {} \
  engine_l3 {update engine to the L3 macros} \
    $engine_cells \
    [list pins {^lookup\.l3_ram_[ab][01]\.macro$} $sram_inputs pins {^lookup\.l3_ram_[ab][01]\.gate\.gate$} {^ENA$}] {} \
  engine_leaf {update engine to the leaf macros} \
    $engine_cells \
    [list pins {^lookup\.leaf_ram_[0-9]+\.macro$} $sram_inputs pins {^lookup\.leaf_ram_[0-9]+\.gate\.gate$} {^ENA$}] {} \
  queue {response queue to lk_rsp_*} \
    {cells {^lookup\.(queue\.|head_valid)} cells {^lk_rsp_}} {ports {^lk_rsp_}} {} \
  lk_req_in {lk_req_* inputs} {ports {^lk_req_(valid|addr|tag)}} {} {} \
  lk_req_out {lk_req_ready output} {} {ports {^lk_req_ready$}} {} \
  lk_rsp_in {lk_rsp_ready input} {ports {^lk_rsp_ready$}} {} {} \
  lk_rsp_out {lk_rsp_* outputs} {} {ports {^lk_rsp_(valid|tag|fault|node|addr|perm)}} {} \
  upd_req_in {upd_req_* inputs} {ports {^upd_req_(valid|data)}} {} {} \
  upd_req_out {upd_req_ready output} {} {ports {^upd_req_ready$}} {} \
  upd_rsp_in {upd_rsp_ready input} {ports {^upd_rsp_ready$}} {} {} \
  upd_rsp_out {upd_rsp_* outputs} {} {ports {^upd_rsp_(valid|tag|status)}} {} \
  ring_in_in {ring_in_* inputs} {ports {^ring_in_(valid|data)}} {} {} \
  ring_in_out {ring_in_ready output} {} {ports {^ring_in_ready$}} {} \
  ring_out_in {ring_out_ready input} {ports {^ring_out_ready$}} {} {} \
  ring_out_out {ring_out_* outputs} {} {ports {^ring_out_(valid|data)}} {} \
  scan_in {scan_in inputs} {ports {^scan_in\[}} {} {} \
  scan_out {scan_out outputs} {} {ports {^scan_out\[}} {} \
  resets_in {rst_n and ring_rst_n inputs} {ports {^(rst_n|ring_rst_n)$}} {} {func:min {false path in func.sdc}} \
  ring_to_core {crossing ring node to core registers: request synchronizer and request fields} \
    {cells {^ring\.node\.} cells {^ring_out_data\[} cells {^ring\.core\.core_(request|write|index|wdata)}} \
    {pins {^ring\.core\.(request_sync\.stage1|held_)} {^D$}} $asynchronous \
  core_to_ring {crossing core registers to ring node: acknowledge synchronizer and reply fields} \
    {cells {^ring\.core\.core_(ack|error|rdata)}} \
    {pins {^ring\.node\.ack_sync\.stage1} {^D$} pins {^ring_out_data\[} {^D$}} $asynchronous \
  scan_shift {scan shift: scan chains into SI and out to scan_out} \
    {} {pins {.} {^SI$} ports {^scan_out\[}} {} \
]

# The crossings are named by their registers, so each is also compared with all paths between its clocks.
set cover [dict create \
  ring_to_core {-from ring_clk -to clk} \
  core_to_ring {-from clk -to ring_clk}]

proc fail {message} {
  puts "report_paths: FAIL $message"
  error "report_paths: $message"
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc format_slack {value} {
  return [format %+.1f $value]
}

# merge
# The four scene files become one table, in text and as an RST list-table.
proc merge {} {
  need_env REPORT_DIR
  set notes {}
  set rows {}
  set results [dict create]
  foreach {mode corner} $::scenes {
    set file $::env(REPORT_DIR)/paths_${mode}_$corner.txt
    if {![file exists $file]} {
      fail "$file not found, run the scene $mode $corner first"
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        row {
          lassign $fields - id label value start end lead note
          if {[lsearch -exact $rows $id] < 0} {
            lappend rows $id
            dict set labels $id $label
          }
          dict set results $id $mode,$corner [list $value $start $end $lead $note]
        }
        design {
          lassign $fields - - value start end lead groups
          dict set results design $mode,$corner [list $value $start $end $lead $groups]
        }
        note {
          lappend notes "$mode $corner: [lindex $fields 1]"
        }
      }
    }
    close $channel
  }
  set rows [linsert $rows 0 design]
  dict set labels design {whole design}
  set text [open $::env(REPORT_DIR)/paths.txt w]
  set rst [open $::env(REPORT_DIR)/paths.rst w]
  puts $text [format "%-13s %9s %9s %9s %9s  %s" group "setup SS" "hold FF" "setup SS" "hold FF" \
    "worst path in each column (start -> end), lead of the capture clock over the launch clock in ps"]
  puts $text [format "%-13s %9s %9s %9s %9s" "" func func shift shift]
  puts $rst ".. list-table::\n   :header-rows: 1\n"
  foreach heading {group {setup SS func (ps)} {hold FF func (ps)} {setup SS shift (ps)} {hold FF shift (ps)} \
      {worst paths, start to end}} {
    puts $rst "   [expr {$heading eq "group" ? "* -" : "  -"}] $heading"
  }
  foreach id $rows {
    set values {}
    set paths {}
    foreach {mode corner} $::scenes {
      lassign [dict get $results $id $mode,$corner] value start end lead note
      # an if, not expr, so the sign of a slack stays as written
      if {$value eq "none"} {
        lappend values -
      } else {
        lappend values $value
      }
      set check [dict get $::scene_label $corner]
      if {$value eq "none"} {
        lappend paths [list "$check $mode: none, $note" "$check $mode: none, $note"]
      } else {
        set where [expr {$lead eq "" ? "" : " (lead $lead)"}]
        if {$id eq "design"} {
          append where [expr {$note eq "" ? ", in no group" : ", in [join [split $note ,] {, }]"}]
        }
        lappend paths [list "$check $mode: $start -> $end$where" "$check $mode: ``$start`` to ``$end``$where"]
      }
    }
    puts $text [format "%-13s %9s %9s %9s %9s  %s" $id {*}$values [dict get $labels $id]]
    foreach path $paths {
      puts $text [format "%-13s %s" "" [lindex $path 0]]
    }
    puts $rst "   * - $id"
    foreach value $values {
      puts $rst "     - $value"
    }
    puts $rst "     - [join [lmap path $paths {lindex $path 1}] {; }]"
  }
  foreach note $notes {
    puts $text "note: $note"
  }
  close $text
  close $rst
  set channel [open $::env(REPORT_DIR)/paths.txt]
  puts [read $channel]
  close $channel
  puts "report_paths: PASS table of [expr {[llength $rows] - 1}] groups in $::env(REPORT_DIR)/paths.txt"
}

if {![info exists ::env(MODE)] && ![info exists ::env(CORNER)]} {
  merge
  exit 0
}

need_env {IN_ODB SPEF REPORT_DIR MODE CORNER}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  fail "unknown mode $mode, expected func or shift"
}
if {![dict exists $scene_check $corner]} {
  fail "unknown corner $corner, expected slow or fast"
}
set check [dict get $scene_check $corner]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
foreach file [list $::env(IN_ODB) $::env(SPEF) $sdc_file] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# one corner in this session
# With the slow and fast libraries loaded together, the fast view is timed with the slow delays.
read_db $::env(IN_ODB)
foreach lib [concat [dict get $cell_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
  read_liberty $lib
}
# The SPEF goes in ahead of the SDC, because the port budgets take their reference register from the clock
# arrivals at the time the SDC is read, and sign-off reads them on the extracted clock.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# names
set candidates [dict create]
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]] {
  dict set candidates [get_full_name $cell] $cell
}
set port_names [dict create]
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] $port
}

# the objects of one term, with the names for the group membership test
proc resolve {group side term} {
  set kind [lindex $term 0]
  set pattern [lindex $term 1]
  set objects {}
  set names {}
  switch -- $kind {
    cells {
      dict for {name cell} $::candidates {
        if {[regexp -- $pattern $name]} {
          lappend objects $cell
          lappend names $name
        }
      }
    }
    pins {
      set pin_pattern [lindex $term 2]
      dict for {name cell} $::candidates {
        if {![regexp -- $pattern $name]} {
          continue
        }
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin direction] eq "input" && [regexp -- $pin_pattern [get_property $pin lib_pin_name]]} {
            lappend objects $pin
            lappend names [get_full_name $pin]
          }
        }
      }
    }
    ports {
      dict for {name port} $::port_names {
        if {[regexp -- $pattern $name]} {
          lappend objects $port
          lappend names $name
        }
      }
    }
    default {
      fail "group $group: unknown term kind $kind"
    }
  }
  if {![llength $objects]} {
    return -code error "group $group: -$side [list $term] matches nothing"
  }
  return [list $objects $names]
}

set errors {}
set resolved [dict create]
foreach {id label from_terms to_terms nopath} $groups {
  foreach side {from to} terms [list $from_terms $to_terms] {
    set objects {}
    set names [dict create]
    set index 0
    while {$index < [llength $terms]} {
      set kind [lindex $terms $index]
      set size [expr {$kind eq "pins" ? 3 : 2}]
      set term [lrange $terms $index [expr {$index + $size - 1}]]
      incr index $size
      if {[catch {resolve $id $side $term} found]} {
        lappend errors $found
        continue
      }
      lassign $found term_objects term_names
      lappend objects {*}$term_objects
      foreach name $term_names {
        dict set names $name 1
      }
    }
    dict set resolved $id $side [list $objects $names]
  }
}
if {[llength $errors]} {
  foreach error $errors {
    puts "report_paths: $error"
  }
  fail "[llength $errors] group terms match nothing in $::env(IN_ODB) ($mode, $corner)"
}

# paths
proc path_args {from to} {
  set args {}
  if {[llength $from]} {
    lappend args -from $from
  }
  if {[llength $to]} {
    lappend args -to $to
  }
  return $args
}

# the worst path: {slack start_pin end_pin} or {} when none is timed
proc worst_path {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay $::check -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      continue
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# The start is given as its register or port, the end as its pin or port.
proc start_name {pin} {
  return [expr {[string first / $pin] >= 0 ? [string range $pin 0 [expr {[string last / $pin] - 1}]] : $pin}]
}

proc in_group {id start end} {
  lassign [dict get $::resolved $id from] from_objects from_names
  lassign [dict get $::resolved $id to] to_objects to_names
  set start_ok [expr {![llength $from_objects] || [dict exists $from_names [start_name $start]] ||
    [dict exists $from_names $start]}]
  set end_ok [expr {![llength $to_objects] || [dict exists $to_names $end]}]
  return [expr {$start_ok && $end_ok}]
}

# One path in full, kept for the detail file, and the lead of the capture clock over the launch clock as the
# check sees it: the launch clock latency less the capture clock latency with its pessimism removal. It is
# empty where the check takes no clock latency (the bounds with -ignore_clock_latency).
proc full_path {start end} {
  set start [start_name $start]
  sta::redirect_string_begin
  report_checks -from [expr {[dict exists $::port_names $start] ? [get_ports $start] : [get_cells $start]}] \
    -to [expr {[dict exists $::port_names $end] ? [get_ports $end] : [get_pins $end]}] \
    -path_delay $::check -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set pessimism 0.0
  regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> pessimism
  set lead {}
  if {[llength $latencies] == 4} {
    set lead [format %.1f [expr {[lindex $latencies 1] - [lindex $latencies 3] - $pessimism}]]
  }
  return [list $text $lead]
}

file mkdir $::env(REPORT_DIR)
set out_file $::env(REPORT_DIR)/paths_${mode}_$corner.txt
set detail_file $::env(REPORT_DIR)/paths_${mode}_${corner}_detail.txt
file delete -force $out_file $detail_file
set lines {}
set notes {}
set details {}

set design [worst_path]
if {![llength $design]} {
  fail "no timed path in the design ($mode, $corner)"
}
lassign $design design_slack design_start design_end
set design_groups {}
foreach {id label from_terms to_terms nopath} $groups {
  if {[in_group $id $design_start $design_end]} {
    lappend design_groups $id
  }
}
lassign [full_path $design_start $design_end] text lead
lappend lines [join [list design "whole design" [format_slack $design_slack] [start_name $design_start] \
  $design_end $lead [join $design_groups ,]] \t]
lappend details "==== design\n$text"

foreach {id label from_terms to_terms nopath} $groups {
  lassign [dict get $resolved $id from] from_objects
  lassign [dict get $resolved $id to] to_objects
  set worst [worst_path {*}[path_args $from_objects $to_objects]]
  set reason [expr {[dict exists $nopath $mode:$check] ? [dict get $nopath $mode:$check] : ""}]
  set untimed 0
  foreach object $to_objects {
    set slack [get_property $object slack_$check]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      incr untimed
    }
  }
  if {$untimed} {
    lappend notes "$id: $untimed of [llength $to_objects] endpoints have no $check check (constant or unclocked)"
  }
  if {![llength $worst]} {
    if {$reason eq ""} {
      lappend errors "group $id has no timed path and no reason for none"
      continue
    }
    lappend lines [join [list row $id $label none {} {} {} $reason] \t]
    continue
  }
  lassign $worst slack start end
  if {$reason ne ""} {
    lappend notes "$id: a timed path where none was expected ($reason)"
  }
  lassign [full_path $start $end] text lead
  lappend lines [join [list row $id $label [format_slack $slack] [start_name $start] $end $lead {}] \t]
  lappend details "==== $id\n$text"
  if {[dict exists $cover $id]} {
    lassign [dict get $cover $id] - from_clock - to_clock
    set all [worst_path -from [get_clocks $from_clock] -to [get_clocks $to_clock]]
    if {[llength $all] && [lindex $all 0] < $slack} {
      lappend notes "$id: the paths from $from_clock to $to_clock include a worse one outside the group,\
        [format_slack [lindex $all 0]] ps from [start_name [lindex $all 1]] to [lindex $all 2]"
    }
  }
}
if {[llength $errors]} {
  foreach error $errors {
    puts "report_paths: $error"
  }
  fail "[llength $errors] groups without a timed path in $mode at $corner"
}

set channel [open $out_file w]
puts $channel "# worst [dict get $scene_label $corner] slack (ps) in $mode at $corner, $::env(IN_ODB), $::env(SPEF)"
puts $channel "# kind, group, label, slack, start, end, capture clock lead (ps), note"
puts $channel [join $lines \n]
foreach note $notes {
  puts $channel "note\t$note"
}
close $channel
set channel [open $detail_file w]
puts $channel [join $details \n]
close $channel

set channel [open $out_file]
puts [read $channel]
close $channel
puts "report_paths: PASS $mode at $corner, worst [dict get $scene_label $corner] [format_slack $design_slack] ps\
  in the design, [expr {[llength $groups] / 5}] groups"
