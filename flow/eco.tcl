source flow/settings.tcl
set_thread_count 4
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# libraries of both corners
# Every library is read once, and each scene below names its own. The SRAMs' typical view serves both corners.
foreach lib [concat [dict get $cell_libs SS] [dict get $cell_libs FF] $macro_libs] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# modes and scenes
# A scene needs its mode to exist, and set_mode creates it.
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat [dict get $cell_libs SS] $macro_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat [dict get $cell_libs FF] $macro_libs]
}
# repair_design stopped on an assertion in the parasitic estimator when the layer values were set before the scenes
# existed, so they are set after them.
source $rc_tcl

# parasitics of the routed layout
# Extraction rewrites every wire of the database and drops the router's patches, which the unchanged nets must
# keep. The input is therefore extracted by a second session, and this one only reads its SPEF. Each scene reads
# the SPEF by itself: read once under a name that all scenes shared, it left fast hold 2 ps off.
set spef_before [file rootname $::env(OUT_ODB)]_in.spef
file delete $spef_before
set extract_commands [join [list "source flow/settings.tcl" "read_db $::env(IN_ODB)" \
  "extract_parasitics -ext_model_file $rcx_rules" "write_spef $spef_before"] \n]
exec openroad -no_splash -threads 4 -exit << $extract_commands >@ stdout 2>@ stderr
if {![file exists $spef_before]} {
  error "extraction of $::env(IN_ODB) wrote no $spef_before"
}
foreach scene [get_scenes *] {
  read_spef -corner $scene $spef_before
}

# constraints by mode
# SDC commands go to the mode of the command scene, whatever mode read_sdc is given, so that scene is chosen first.
# set_scene fails in this version on a missing command, so the scene is set through sta::set_cmd_scene.
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
read_sdc -mode func $::env(SDC_FILE)
sta::set_cmd_scene [sta::find_scene shift_slow]
# The port budget procedure of sdc.tcl refuses a second input delay with a reference pin on a port, and its
# record spans modes.
# The shift mode holds constraints of its own, so the record is cleared before they are read.
set ::clock_arrival::referenced {}
read_sdc -mode shift $::env(SDC_SHIFT)

# timing by scene
proc report_scenes {stage} {
  set summary [open $::report_dir/eco_timing.txt a]
  foreach scene [get_scenes *] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $::report_dir/eco_${stage}_${scene}_setup.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 \
      > $::report_dir/eco_${stage}_${scene}_hold.txt
    foreach side {max min} check {setup hold} {
      set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $side -scenes $scene] {$end slack}]]
      set failing [lmap end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {$end slack}]
      set line [format "%-7s %-11s %-6s %9.1f %10.1f %8d" $stage $scene $check [sta::time_sta_ui $worst] \
        [sta::time_sta_ui [tcl::mathop::+ 0.0 {*}$failing]] [llength $failing]]
      puts $line
      puts $summary $line
    }
  }
  close $summary
}

# repair bookkeeping
# A cell is keyed by its master without the Vt tag. The three Vt variants of a cell differ only in their implant
# layers, so a Vt swap leaves the cell in place and keeps the wiring of its nets.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set footprint [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    dict set places [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block places} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] {*}[dict get $places $name]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# timing before repair
set summary [open $report_dir/eco_timing.txt w]
puts $summary [format "%-7s %-11s %-6s %9s %10s %8s" stage scene check worst_ps tns_ps failing]
close $summary
report_scenes before

# repair
# Every scene is active, so both modes are repaired at once. A net whose pins change loses its extracted
# parasitics and is then timed without wire. Pin swaps and cloning promised 20 ps of setup here that the routed
# result did not keep, so setup repair only sizes cells and swaps Vt, which leaves every net as extracted. Hold is
# repaired to 8 ps, which keeps 6 ps for flat timing at the top, where hold inside a block reads 4 to 6 ps worse
# than the block alone, and 2 ps for the wire of each new hold buffer.
remove_fillers
set places_before [cell_places $block]
set pins_before [net_pins $block $places_before]
global_route -start_incremental
# repair_design judges slew at the first scene only. At FF the larger pin capacitance put the loads of a 88-pin net
# 9% over their SS slew and 28 ps over the 320 ps limit (run route 8), which the SS check missed, so the SS check
# keeps a 10% margin.
repair_design -slew_margin 10

# A Vt swap keeps the cell's layout and every wire, so it comes first, and cells are sized or added only where
# swaps leave a miss. The router run after added cells stopped on DRT-1231 in runs route 5 and route 6 and then
# routed the whole design again, so a repair that needs no new geometry skips it. Setup is repaired to 10 ps, so
# that at least the 4.7 ps of run route 11 remains, and the hold repair may not take setup below 5 ps. The swaps
# draw on the SLVT share, 8.8% of the cells in run route 11 against 35% allowed.
repair_timing -setup -setup_margin 10 -sequence vt_swap
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 5.0} {
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 8.0} {
  repair_timing -hold -setup_margin 5 -hold_margin 8
}
keep_ports_on_buffers
set places_repaired [cell_places $block]
set geometry_changed [expr {$places_repaired ne $places_before || [net_pins $block $places_repaired] ne $pins_before}]
puts "repair changed the layout: $geometry_changed"

# nets at the router's last violations
# Detailed routing can end with a few violations left (run route 15: one M2 spacing at an L2 macro pin after 64
# iterations). The signal nets named at them lose their wiring and are routed again with the repair.
set marked_nets {}
set channel [open $::env(ROUTE_DRC)]
foreach {line name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of $::env(ROUTE_DRC) is not in the database"
  }
  if {[$net getSigType] eq "SIGNAL"} {
    dict set marked_nets $name $net
  }
}
close $channel
puts "nets at router violations: [dict size $marked_nets]"
if {[dict size $marked_nets]} {
  set geometry_changed 1
}

if {$geometry_changed} {
  # placement of new and resized cells
  # Cells that the repair left alone are locked, so that legalization moves only new and resized cells and the
  # routing of every other cell stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] && \
      [lindex [dict get $places_before $name] 0] eq [lindex [dict get $places_repaired $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set places_after [cell_places $block]
  set added 0
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      incr added
    }
  }
  set removed 0
  dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
      incr removed
    }
  }
  puts "cells added $added, removed $removed, unchanged [llength $locked]"

  # wiring of changed nets
  set destroyed 0
  dict for {name pins} [net_pins $block $places_after] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  dict for {name net} $marked_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "wires destroyed $destroyed"

  # wiring beside new cells
  # A cell placed into a gap can leave the pin of an unchanged neighbour with no access point, and the router then
  # stops with DRT-1231 (run route 3). The signal nets of every cell that touches a new or moved cell are routed
  # again as well.
  set touch [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set moved_bins {}
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set area [list [expr {[$box xMin] - $touch}] [expr {[$box yMin] - $touch}] [expr {[$box xMax] + $touch}] \
      [expr {[$box yMax] + $touch}]]
    for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
        dict lappend moved_bins $bx,$by $area
      }
    }
  }
  set neighbour_nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach key [list [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] [expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]] {
      if {![dict exists $moved_bins $key]} {
        continue
      }
      foreach area [dict get $moved_bins $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set neighbour_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $neighbour_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "neighbour wires destroyed [dict size $neighbour_nets]"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # fill
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # detailed route
  # The router runs in a session of its own on the database written here. In run route 12 it stopped on DRT-1231
  # (a pin without access point) a minute into its first pass, and the second attempt in the same session then
  # routed the whole design again (32,291 violations after the first pass, against 1,823 in run route 10, whose
  # router ran once). A new session reads the wires that the database still holds. Should a pin have no access
  # point, the nets of its cell lose their wiring here (their guides stay), the database is written again and the
  # router starts over in a new session, at most three times.
  set placed_odb [file rootname $::env(OUT_ODB)]_placed.odb

  # whole reroute
  # With many added cells the incremental route does not settle: after 262 hold buffers in run route 17 it stood
  # at 67 violations after six passes and 45 minutes, where the whole design had routed clean from its guides in
  # 50. Above 100 added cells every wire is removed and the router starts from the guides.
  if {$added > 100} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "cells added $added, every wire removed ($cleared nets)"
  }
  for {set attempt 1} {1} {incr attempt} {
    write_db $placed_odb
    file delete $::env(OUT_ODB)
    set failed [catch {exec env IN_ODB=$placed_odb OUT_ODB=$::env(OUT_ODB) DRC_REPORT=$report_dir/eco_drc.rpt \
      openroad -no_splash -exit flow/eco_route.tcl |& tee $report_dir/eco_route_$attempt.log >@ stdout} message]
    set channel [open $report_dir/eco_route_$attempt.log]
    set router_log [read $channel]
    close $channel
    if {!$failed && [file exists $::env(OUT_ODB)]} {
      break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $router_log -> blocked]} {
      error "detailed routing failed in attempt $attempt, see $report_dir/eco_route_$attempt.log"
    }
    puts "attempt $attempt: no access point on $blocked, its nets are routed again"
    set blocked_inst [$block findInst $blocked]
    if {$blocked_inst eq "NULL"} {
      set blocked_inst [$block findInst [string map {\\ {}} $blocked]]
    }
    if {$blocked_inst eq "NULL"} {
      error "no instance $blocked in the database"
    }
    foreach iterm [$blocked_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set drc [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
  puts "router violations $markers"
  if {$markers} {
    error "detailed routing left $markers violations, listed in $report_dir/eco_drc.rpt"
  }
} else {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  # repaired database
  # The routing is the input's, which had no router violation, so the next round reads an empty report.
  write_db $::env(OUT_ODB)
  close [open $report_dir/eco_drc.rpt w]
}

# timing after repair
# The routed database is extracted by a second session, since this one holds the layout before routing.
set spef_after [file rootname $::env(OUT_ODB)].spef
file delete $spef_after
set extract_commands [join [list "source flow/settings.tcl" "read_db $::env(OUT_ODB)" \
  "extract_parasitics -ext_model_file $rcx_rules" "write_spef $spef_after"] \n]
exec openroad -no_splash -threads 4 -exit << $extract_commands >@ stdout 2>@ stderr
if {![file exists $spef_after]} {
  error "extraction of $::env(OUT_ODB) wrote no $spef_after"
}
foreach scene [get_scenes *] {
  read_spef -corner $scene $spef_after
}
report_scenes after
foreach scene [get_scenes *] {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene -digits 1 \
    > $report_dir/eco_after_${scene}_electrical.txt
}
report_design_area
