source flow/settings.tcl

foreach name {IN_ODB CORNER MODE REPORT_DIR} {
  if {![info exists ::env($name)]} {
    error "check_clock: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  error "check_clock: unknown corner $corner, expected slow or fast"
}
# targets of the plan for clk in func, ps
set clock_targets [dict create slow [dict create insertion 560.0 skew 70.0] fast [dict create insertion 370.0 skew 45.0]]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
foreach file [list $::env(IN_ODB) $sdc_file] {
  if {![file exists $file]} {
    error "check_clock: $file not found"
  }
}

# one corner in this session
read_db $::env(IN_ODB)
foreach lib [concat [dict get $cell_libs [dict get $corner_libs $corner]] $macro_libs] {
  read_liberty $lib
}

# constraints, with the clock-path slew limits noted
# The limits are taken from the commands as the SDC gives them, so a limit that the SDC sets on a clock by
# name or by collection is found either way.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  if {[lsearch -exact $args -clock_path] >= 0} {
    if {[llength $words] != 2} {
      error "check_clock: cannot read set_max_transition $args"
    }
    lassign $words limit objects
    foreach clock $objects {
      dict set ::clock_slew_limits [get_name $clock] $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    error "check_clock: $::env(SPEF) not found"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source $rc_tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# clock network walk
# Every pin on the clock nets is collected, from the port through buffers and clock gates to the register and
# SRAM clock pins. The walk passes through buffers, inverters and clock gates by their library function, and
# through any other cell only where the timer carries a clock on its output, so a register that the timer leaves
# without a clock is still reached, and the walk never runs into the registers' data cones.
proc clock_network {port_name} {
  set block [ord::get_db_block]
  set tree_pins {}
  set register_pins {}
  set macro_pins {}
  set tree_cells 0
  set pending [list [[$block findBTerm $port_name] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $pin
        continue
      }
      set cell [get_cells [$inst getName]]
      set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
                        [get_property $cell is_clock_gate]}]
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ($passes ||
            [llength [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] clocks]])} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        incr tree_cells
        lappend tree_pins $pin
        foreach output $outputs {
          lappend tree_pins [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lappend pending [$output getNet]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend register_pins $pin
      } else {
        lappend tree_pins $pin
      }
    }
  }
  return [list $tree_cells $tree_pins $register_pins $macro_pins]
}

# A pin with no rising edge on it reads as -INF. It is left out of the figures and listed in ::unclocked_pins.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend values $arrival
    } else {
      lappend ::unclocked_pins [get_full_name $pin]
    }
  }
  return [lsort -real $values]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

file mkdir $::env(REPORT_DIR)
set report_file $::env(REPORT_DIR)/clock_${mode}_${corner}.txt
set report [open $report_file w]
puts $report "clock tree at the $corner corner in mode $mode, parasitics $parasitics"
puts $report [format "%-9s %6s %6s %9s %9s %9s %8s %7s %9s %9s %9s" clock cells flops \
  insert_min insert_avg insert_max skew macros macro_min macro_max advance]
set failures {}
set notes {}
set slew_rows {}
set unclocked_rows {}

foreach clock {clk ring_clk} {
  lassign [clock_network $clock] tree_cells tree_pins register_pins macro_pins

  # skew and insertion delay
  if {![llength $register_pins]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set ::unclocked_pins {}
  set flop_arrivals [arrivals $register_pins]
  if {![llength $flop_arrivals]} {
    lappend failures "no register of $clock has a rising clock edge"
    continue
  }
  set insertion_min [lindex $flop_arrivals 0]
  set insertion_max [lindex $flop_arrivals end]
  if {$tree_cells == 0 || $insertion_max <= 0.0} {
    lappend failures "$clock has no clock tree ($tree_cells cells, insertion $insertion_max ps)"
  }
  set flop_mean [mean $flop_arrivals]
  set macro_arrivals [arrivals $macro_pins]
  if {[llength $macro_arrivals]} {
    set macro_columns [format "%7d %9.1f %9.1f %9.1f" [llength $macro_pins] [lindex $macro_arrivals 0] \
      [lindex $macro_arrivals end] [expr {$flop_mean - [mean $macro_arrivals]}]]
  } else {
    set macro_columns [format "%7d %9s %9s %9s" 0 - - -]
  }
  puts $report [format "%-9s %6d %6d %9.1f %9.1f %9.1f %8.1f %s" $clock $tree_cells [llength $flop_arrivals] \
    $insertion_min $flop_mean $insertion_max [expr {$insertion_max - $insertion_min}] $macro_columns]
  if {$clock eq "clk" && $mode eq "func"} {
    set target [dict get $clock_targets $corner]
    if {$insertion_max > [dict get $target insertion]} {
      lappend failures [format "clk insertion %.1f ps over the target of %.1f ps" $insertion_max \
        [dict get $target insertion]]
    }
    if {$insertion_max - $insertion_min > [dict get $target skew]} {
      lappend failures [format "clk skew %.1f ps over the target of %.1f ps" [expr {$insertion_max - $insertion_min}] \
        [dict get $target skew]]
    }
    lappend notes [format "clk targets at %s: insertion %.1f ps, skew %.1f ps" $corner [dict get $target insertion] \
      [dict get $target skew]]
  }
  if {[llength $::unclocked_pins]} {
    foreach pin [lrange $::unclocked_pins 0 9] {
      lappend unclocked_rows [format "  %-9s %s" $clock $pin]
    }
    lappend failures "[llength $::unclocked_pins] register or macro clock pins of $clock get no rising edge in $mode"
  }

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin {}
  set over 0
  set limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : {}}]
  foreach pin [concat [get_ports $clock] $tree_pins $register_pins $macro_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) >= 1e9} {
      lappend failures "no slew at [get_full_name $pin] on $clock"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne {} && $slew > $limit} {
      incr over
      lappend slew_rows [format "  %-9s %-60s %7.1f ps over %.1f" $clock [get_full_name $pin] $slew $limit]
    }
  }
  set pin_count [expr {1 + [llength $tree_pins] + [llength $register_pins] + [llength $macro_pins]}]
  if {$limit eq {}} {
    lappend slew_rows [format "  %-9s %6d pins, worst %.1f ps at %s, no clock-path limit in %s" $clock \
      $pin_count $worst_slew $worst_pin $sdc_file]
  } else {
    lappend slew_rows [format "  %-9s %6d pins, worst %.1f ps at %s, limit %.1f ps, %d over" $clock \
      $pin_count $worst_slew $worst_pin $limit $over]
    if {$over} {
      lappend failures "$over pins of $clock over the clock-path slew limit of $limit ps"
    }
  }
}

puts $report "path-based skew as the timer reports it"
close $report
sta::redirect_file_append_begin $report_file
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end
set report [open $report_file a]
puts $report "slew on the clock trees"
puts $report [join $slew_rows \n]
if {[llength $unclocked_rows]} {
  puts $report "clock pins without a rising edge, the first ten of each clock"
  puts $report [join $unclocked_rows \n]
}
foreach note $notes {
  puts $report "note: $note"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

set report [open $report_file]
puts [read $report]
close $report
if {[llength $failures]} {
  error "check_clock: FAIL at $corner in $mode, [join $failures {; }]"
}
puts "check_clock: PASS at $corner in $mode"
