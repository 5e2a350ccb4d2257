source flow/settings.tcl
read_db $::env(IN_ODB)
foreach lib [concat [dict get $cell_libs SS] $macro_libs] {
  read_liberty $lib
}
set failures 0

# constraints of one mode
# A name that matches nothing shows up as a warning of the SDC reader, which the make recipe turns into a failure.
set mode $::env(MODE)
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "check_gp: FAIL $mode has unconstrained, unclocked or looped timing"
  incr failures
}

# macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_gp: FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_gp: FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "check_gp: FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_gp: FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "check_gp: [llength $macros] macros checked"

# supplies connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "check_gp: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "check_gp: FAIL $unconnected supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts "check_gp: FAIL power grid of $net: $result"
    incr failures
  }
}

if {$failures} {
  puts "check_gp: FAIL $failures problems"
  exit 1
}
puts "check_gp: PASS"
