source flow/settings.tcl

foreach name {IN_ODB SPEF CORNER MODE REPORT_DIR} {
  if {![info exists ::env($name)]} {
    error "clock_breakdown: $name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists $cell_libs $corner]} {
  error "clock_breakdown: unknown corner $corner, expected one of [dict keys $cell_libs]"
}
foreach file [list $::env(IN_ODB) $::env(SPEF) constraints/$::env(MODE).sdc] {
  if {![file exists $file]} {
    error "clock_breakdown: $file not found"
  }
}

# one corner in this session
foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set block [ord::get_db_block]

proc arrival {inst_name pin_name} {
  set value [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_breakdown: no clock arrival at $inst_name/$pin_name"
  }
  return $value
}

# part of the tree that a clock cell belongs to
# The tree builder names its buffers clkbuf_* and its balancing buffers delaybuf_*, the flow names the channel taps
# clock_tap_N and their balancing buffers clock_tap_N_delay_M, and the repair buffers on the input net are wire*.
proc part_of {name master} {
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^clock_tap_[0-9]+$} $name]} {
    return tap
  }
  if {[string match delaybuf_* $name] || [regexp {^clock_tap_[0-9]+_delay_} $name]} {
    return balance
  }
  return buffer
}

# sinks of clk, each traced back to the port
set parts {input trunk balance tap branch gate leaf}
set totals [dict create]
set sink_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_iterm [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {$clock_iterm eq "NULL" || [string match ICG* [$master getName]] || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set iterm $clock_iterm
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    lappend chain [list [$cell getName] [[$cell getMaster] getName] [[$input getMTerm] getName] \
      [[$driver getMTerm] getName]]
    set iterm $input
  }
  set root_net [[lindex [[$iterm getNet] getBTerms] 0] getName]
  if {$root_net ne "clk"} {
    continue
  }
  set chain [lreverse $chain]
  set sink [arrival [$inst getName] [[$clock_iterm getMTerm] getName]]

  # the delay of each part, from input arrival to input arrival
  set tap_index [lsearch -regexp -index 0 $chain {^clock_tap_[0-9]+$}]
  set first_tree [lsearch -glob -index 0 $chain clkbuf_*]
  set tap [expr {$tap_index < 0 ? "none" : [lindex $chain $tap_index 0]}]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  set times [list 0.0]
  set labels {}
  foreach link $chain index [lsearch -all $chain *] {
    lassign $link name cell_master input_pin output_pin
    lappend times [arrival $name $input_pin]
    set part [part_of $name $cell_master]
    if {$part eq "buffer"} {
      if {$first_tree < 0 || $index < $first_tree} {
        set part input
      } elseif {$tap_index < 0 || $index < $tap_index} {
        set part trunk
      } elseif {[lsearch -glob -index 1 [lrange $chain $index end] ICG*] >= 0} {
        set part branch
      } else {
        set part leaf
      }
    }
    lappend labels $part
  }
  lappend times $sink
  set key [list $tap $kind]
  if {![dict exists $totals $key]} {
    dict set totals $key [dict create count 0 sink 0.0 sink_min 1e9 sink_max -1e9]
    foreach part $parts {
      dict set totals $key $part 0.0
    }
  }
  # Each cell's part takes the time from its input to the next input, so its output wire goes with it. The time
  # from the port to the first cell is the input part.
  foreach part [concat input $labels] start [lrange $times 0 end-1] end [lrange $times 1 end] {
    dict set totals $key $part [expr {[dict get $totals $key $part] + $end - $start}]
  }
  dict set totals $key count [expr {[dict get $totals $key count] + 1}]
  dict set totals $key sink [expr {[dict get $totals $key sink] + $sink}]
  dict set totals $key sink_min [expr {min([dict get $totals $key sink_min], $sink)}]
  dict set totals $key sink_max [expr {max([dict get $totals $key sink_max], $sink)}]
  incr sink_count
}
if {$sink_count == 0} {
  error "clock_breakdown: no sink of clk traced"
}

# report
file mkdir $::env(REPORT_DIR)
set report_file $::env(REPORT_DIR)/clock_breakdown_$::env(MODE)_$corner.txt
set report [open $report_file w]
puts $report "clk insertion by part at $corner in $::env(MODE), mean ps per sink, $::env(IN_ODB) with $::env(SPEF)"
puts $report [format "%-13s %-8s %6s %7s %7s %7s %7s %7s %7s %7s %8s %8s" tap sinks count {*}$parts mean max]
foreach key [lsort -dictionary [dict keys $totals]] {
  set count [dict get $totals $key count]
  set fields {}
  foreach part $parts {
    lappend fields [format %.1f [expr {[dict get $totals $key $part] / $count}]]
  }
  puts $report [format "%-13s %-8s %6d %7s %7s %7s %7s %7s %7s %7s %8.1f %8.1f" {*}$key $count {*}$fields \
    [expr {[dict get $totals $key sink] / $count}] [dict get $totals $key sink_max]]
}
close $report
set report [open $report_file]
puts [read $report]
close $report
puts "clock_breakdown: $sink_count sinks of clk traced at $corner in $::env(MODE)"
