# A session with LAYOUT and CORNER times one layout at one corner. Without them, the four results are merged.
source flow/settings.tcl

proc fail {message} {
  puts "guard_paths: FAIL $message"
  exit 1
}

set runs {before slow before fast after slow after fast}
set starts {empty {^lookup\.check\.empty(\$_\w+_)?$}}
foreach bit {0 1 2 3} {
  lappend starts permission$bit "^engine\\.tap_leaf_entry\\\[[expr {108 + $bit}]\\\](\\\$_\\w+_)?$"
}

# merge
if {![info exists ::env(LAYOUT)] && ![info exists ::env(CORNER)]} {
  set values [dict create]
  foreach {layout corner} $runs {
    set path $::env(REPORT_DIR)/guard_paths_${layout}_$corner.txt
    if {![file exists $path]} {
      fail "$path not found"
    }
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 3} {
        lassign $line key slack end
        dict set values $key $layout $corner [list $slack $end]
      }
    }
    close $channel
  }
  set channel [open $::env(REPORT_DIR)/guard_paths.txt w]
  puts $channel "# worst slack (ps): setup at SS and hold at FF in func, before and after the guard-range change"
  puts $channel [format "%-12s %10s %10s %10s %10s  %s" path setup_1.0 setup_1.1 hold_1.0 hold_1.1 "endpoints (1.1 setup, hold)"]
  foreach key [concat design [dict keys $starts]] {
    set row [format "%-12s" $key]
    foreach corner {slow fast} {
      foreach layout {before after} {
        if {![dict exists $values $key $layout $corner]} {
          fail "no $key row for $layout at $corner"
        }
        append row [format " %10s" [lindex [dict get $values $key $layout $corner] 0]]
      }
    }
    append row "  [lindex [dict get $values $key after slow] 1], [lindex [dict get $values $key after fast] 1]"
    puts $channel $row
  }
  close $channel
  puts "guard_paths: PASS table in $::env(REPORT_DIR)/guard_paths.txt"
  exit 0
}

foreach name {IN_ODB SPEF LAYOUT CORNER SDC_FILE REPORT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set layout $::env(LAYOUT)
set corner $::env(CORNER)
if {![dict exists {slow max fast min} $corner]} {
  fail "unknown corner $corner, expected slow or fast"
}
set check [dict get {slow max fast min} $corner]
foreach path [list $::env(IN_ODB) $::env(SPEF) $::env(SDC_FILE)] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

# one corner
# The SPEF goes in ahead of the SDC, since the port budgets take their reference register from the clock
# arrivals when the SDC is read.
suppress_message STA 1212
read_db $::env(IN_ODB)
foreach lib [concat [dict get $cell_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# registers by name
set registers [all_registers -cells]
set results {}
foreach cell $registers {
  if {[regexp {^lookup\.queue\.push_data\[[0-9]+\]} [get_full_name $cell]]} {
    lappend results {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
if {![llength $results]} {
  fail "no result register lookup.queue.push_data"
}

set lines {}
set details {}
proc note_path {key path_end args} {
  global lines details check
  set slack [format %.1f [get_property $path_end slack]]
  lappend lines [list $key $slack [get_full_name [get_property $path_end endpoint]]]
  sta::redirect_string_begin
  report_checks {*}$args -path_delay $check -fields {slew cap fanout} -digits 1
  lappend details "==== $key\n[sta::redirect_string_end]"
}

set worst [find_timing_paths -path_delay $check -group_path_count 1]
if {![llength $worst]} {
  fail "no timed path in $::env(IN_ODB)"
}
note_path design [lindex [lsort -real -index 0 [lmap end $worst {list [get_property $end slack] $end}]] 0 1]

foreach {key pattern} $starts {
  set found [lmap cell $registers {expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}}]
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern, expected one"
  }
  set output [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
  set paths [find_timing_paths -through $output -to $results -path_delay $check]
  if {![llength $paths]} {
    fail "no path from [get_full_name $output] to the result register"
  }
  note_path $key [lindex $paths 0] -through $output -to $results
}

file mkdir $::env(REPORT_DIR)
set channel [open $::env(REPORT_DIR)/guard_paths_${layout}_$corner.txt w]
puts $channel [join $lines \n]
close $channel
set channel [open $::env(REPORT_DIR)/guard_paths_${layout}_${corner}_detail.txt w]
puts $channel [join $details \n]
close $channel
puts [join $lines \n]
puts "guard_paths: PASS $layout at $corner, [llength $lines] paths"
