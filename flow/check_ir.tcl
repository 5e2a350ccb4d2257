source flow/settings.tcl

foreach name {IN_ODB CORNER FEED_POINTS LIMITS REPORT_DIR} {
  if {![info exists ::env($name)]} {
    error "check_ir: $name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists $cell_libs $corner]} {
  error "check_ir: unknown corner $corner, expected one of [dict keys $cell_libs]"
}
foreach file [list $::env(IN_ODB) $::env(FEED_POINTS) $::env(LIMITS)] {
  if {![file exists $file]} {
    error "check_ir: $file not found"
  }
}
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

# budget and macro power from the limits
set limits [exec $python -c {
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print(limits["limits"]["ir_drop_pct"])
for name, mw in limits["power"]["macro_mw"].items():
    print(name, mw)
} $::env(LIMITS)]
set limits [split $limits \n]
set drop_pct [lindex $limits 0]
set macro_mw [dict create]
foreach line [lrange $limits 1 end] {
  dict set macro_mw {*}$line
}

# feed points
set feed_points [exec $python -c {
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, x, y)
} $::env(FEED_POINTS)]
set feed_points [split $feed_points \n]
foreach net {VDD VSS} {
  if {![llength [lsearch -all $feed_points "$net *"]]} {
    error "check_ir: no feed points for $net in $::env(FEED_POINTS)"
  }
}

# supply of the corner
set lib_file [lindex [dict get $cell_libs $corner] 0]
set channel [open $lib_file rb]
set text [read $channel]
close $channel
if {[string match *.gz $lib_file]} {
  set text [zlib gunzip $text]
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  error "check_ir: no nom_voltage in $lib_file"
}
unset text
# A project target below the limit may be set for this corner.
if {[info exists ::env(DROP_PCT)] && $::env(DROP_PCT) ne ""} {
  if {![string is double -strict $::env(DROP_PCT)] || $::env(DROP_PCT) > $drop_pct} {
    error "check_ir: DROP_PCT $::env(DROP_PCT) is not a figure at or below the limit of $drop_pct %"
  }
  set drop_pct $::env(DROP_PCT)
}
set limit_mv [expr {$drop_pct / 100.0 * $supply * 1000.0}]

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# feed points as the only supply pins
# The grid's own pins cover every M7 strap from end to end and would feed it everywhere, so they are replaced
# in this session by one pin at each planned feed point, a square as wide as the strap under it. The database
# on disk is not written.
proc place_feed_points {net} {
  set block [ord::get_db_block]
  set bterms [[$block findNet $net] getBTerms]
  if {[llength $bterms] != 1} {
    error "check_ir: $net has [llength $bterms] block terminals, expected one"
  }
  set bterm [lindex $bterms 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach point [lsearch -all -inline $::feed_points "$net *"] {
    lassign $point net layer_name x y
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "check_ir: unknown layer $layer_name in $::env(FEED_POINTS)"
    }
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set strap {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y &&
            [$box yMax] >= $y} {
          set strap $box
        }
      }
    }
    if {$strap eq {}} {
      error "check_ir: the $net feed point at $point lies on no $layer_name wire of $net"
    }
    set half_pin [expr {min([$strap getDX], [$strap getDY]) / 2}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half_pin}] [expr {$y - $half_pin}] [expr {$x + $half_pin}] \
      [expr {$y + $half_pin}]
    $bpin setPlacementStatus FIRM
  }
}

# grid solve
# With Liberty loaded, analyze_power_grid read 1.38 V of drop for the same instance powers that give 22 mV in a
# session without it, so each rail is solved in a session of its own that loads the database alone. It takes
# the powers from a table that the main session writes.
if {[info exists ::env(IR_NET)]} {
  set net $::env(IR_NET)
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  place_feed_points $net
  set channel [open $::env(IR_POWER_TABLE)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name power_w
    set_pdnsim_inst_power -inst $name -power $power_w
  }
  close $channel
  if {[info exists ::env(IR_CURRENT_FILE)]} {
    analyze_power_grid -net $net -voltage_file $::env(IR_VOLTAGE_FILE) -enable_em -em_outfile $::env(IR_CURRENT_FILE)
  } else {
    analyze_power_grid -net $net -voltage_file $::env(IR_VOLTAGE_FILE)
  }
  exit
}

# design at the corner
foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    error "check_ir: $::env(SPEF) not found"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source $rc_tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# logic power
# With INSTANCE_POWER, every standard cell takes its power from that table (instance, cell, then internal,
# switching, leakage and total in W), as sign-off's power check writes it from the workload. Without it the
# inputs toggle 0.1 times a cycle, the timer's default, and the timer carries that through the logic.
set input_activity 0.1
set_power_activity -input -activity $input_activity -duty 0.5
set cell_power [dict create]
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
  if {![file exists $::env(INSTANCE_POWER)]} {
    error "check_ir: $::env(INSTANCE_POWER) not found"
  }
  # The table names instances without the escapes that the database puts before brackets.
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open $::env(INSTANCE_POWER)]
  gets $channel header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "check_ir: $::env(INSTANCE_POWER) does not start with an instance ... total_w header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $instances [lindex $fields 0]] || ![string is double -strict [lindex $fields end]]} {
      error "check_ir: cannot read line '$line' of $::env(INSTANCE_POWER)"
    }
    set inst [dict get $instances [lindex $fields 0]]
    if {![[$inst getMaster] isBlock]} {
      dict set cell_power [$inst getName] [lindex $fields end]
    }
  }
  close $channel
  if {![dict size $cell_power]} {
    error "check_ir: no cell power in $::env(INSTANCE_POWER)"
  }
  set logic_power "from $::env(INSTANCE_POWER), [dict size $cell_power] cells"
} elseif {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  if {![file exists $::env(ACTIVITY)]} {
    error "check_ir: $::env(ACTIVITY) not found"
  }
  # With ACTIVITY, the pin activities of the workload window, as sign-off's power check recorded them, drive
  # the Liberty power of this corner.
  namespace eval ::so {}
  source $::env(ACTIVITY)
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict set cell_power [$inst getName] [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    }
  }
  set logic_power "workload activity of $::env(ACTIVITY) at $corner, [dict size $cell_power] cells"
} else {
  set logic_power "inputs at an activity of $input_activity"
}
# macros by level
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {(l1_ram|l2_ram_[01]|l3_ram_[ab][01]|leaf_ram_[0-9]+)} [$inst getName] -> role]} {
      error "check_ir: macro [$inst getName] belongs to no level"
    }
    dict set macros $role $inst
  }
}
if {[dict size $macros] != 19} {
  error "check_ir: found [dict size $macros] of the 19 macros"
}

# macro clocks gated
# A full-rate lookup stream clocks L1 and both L2 macros in every cycle, and one L3 bank and one leaf bank.
# Every other macro clock is stopped by its gate, and each macro draws its added power on top of Liberty's.
proc set_macro_load {busy} {
  foreach {role inst} $::macros {
    set activity [expr {$role in $busy ? 2.0 : 0.0}]
    set_power_activity -pins [get_pins [$inst getName]/clk] -activity $activity -duty 0.5
  }
}

proc instance_powers {} {
  set powers [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cell_power $name]} {
      dict set powers $name [dict get $::cell_power $name]
      continue
    }
    set power_w [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
    if {[[$inst getMaster] isBlock]} {
      set power_w [expr {$power_w + [dict get $::macro_mw [[$inst getMaster] getName]] / 1000.0}]
    }
    dict set powers $name $power_w
  }
  return $powers
}

# drop per 50 um tile
# The voltage file holds one cell supply pin a line (instance, pin, layer, x and y in um, voltage), and each tile
# keeps the worst pin of each rail.
set tile_um 50.0
proc solve {pass powers} {
  set table $::env(REPORT_DIR)/ir_${::corner}_${pass}_power.tsv
  set channel [open $table w]
  dict for {name power_w} $powers {
    puts $channel "$name\t$power_w"
  }
  close $channel
  set tiles [dict create]
  foreach net {VDD VSS} {
    set file $::env(REPORT_DIR)/ir_${::corner}_${pass}_$net.csv
    file delete $file
    set ::env(IR_NET) $net
    set ::env(IR_POWER_TABLE) $table
    set ::env(IR_VOLTAGE_FILE) $file
    if {$pass eq "final"} {
      set ::env(IR_CURRENT_FILE) $::env(REPORT_DIR)/ir_${::corner}_${pass}_${net}_current.csv
    }
    set log $::env(REPORT_DIR)/ir_${::corner}_${pass}_$net.log
    if {[catch {exec openroad -no_splash -exit [info script] > $log 2>@1}]} {
      error "check_ir: the $net solve failed, see $log"
    }
    unset ::env(IR_NET)
    if {[info exists ::env(IR_CURRENT_FILE)]} {
      unset ::env(IR_CURRENT_FILE)
    }
    if {![file exists $file]} {
      error "check_ir: the $net solve wrote no $file"
    }
    set channel [open $file]
    set nodes 0
    while {[gets $channel line] >= 0} {
      set fields [split [string map {" " ""} $line] ,]
      if {[llength $fields] < 4 || ![string is double -strict [lindex $fields end]]} {
        continue
      }
      lassign [lrange $fields end-2 end] x y voltage
      incr nodes
      set drop [expr {$net eq "VDD" ? ($::supply - $voltage) * 1000.0 : $voltage * 1000.0}]
      set tile [expr {int(($x - [$::core xMin] / double($::dbu)) / $::tile_um)}]
      if {![dict exists $tiles $tile $net] || $drop > [lindex [dict get $tiles $tile $net] 0]} {
        dict set tiles $tile $net [list $drop $x $y]
      }
    }
    close $channel
    if {$nodes == 0} {
      error "check_ir: no node voltages read from $file"
    }
  }
  return $tiles
}

proc worst_drop_at {tiles inst} {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set tile [expr {int(($center - [$::core xMin] / double($::dbu)) / $::tile_um)}]
  return [expr {max([lindex [dict get $tiles $tile VDD] 0], [lindex [dict get $tiles $tile VSS] 0])}]
}

file mkdir $::env(REPORT_DIR)

# first pass, to place the busy banks
# With only L1 and L2 clocked, the L3 bank and the leaf bank that lie in the tiles of the worst drop are the
# ones whose busy clock gives the worst case, and the second pass clocks them.
set_macro_load {l1_ram l2_ram_0 l2_ram_1}
set first [solve first [instance_powers]]
set bank_a [expr {max([worst_drop_at $first [dict get $macros l3_ram_a0]], \
  [worst_drop_at $first [dict get $macros l3_ram_a1]])}]
set bank_b [expr {max([worst_drop_at $first [dict get $macros l3_ram_b0]], \
  [worst_drop_at $first [dict get $macros l3_ram_b1]])}]
set l3_busy [expr {$bank_a >= $bank_b ? {l3_ram_a0 l3_ram_a1} : {l3_ram_b0 l3_ram_b1}}]
set leaf_busy leaf_ram_0
foreach bank [lsearch -all -inline [dict keys $macros] leaf_ram_*] {
  if {[worst_drop_at $first [dict get $macros $bank]] > [worst_drop_at $first [dict get $macros $leaf_busy]]} {
    set leaf_busy $bank
  }
}

# second pass, judged
set busy [concat {l1_ram l2_ram_0 l2_ram_1} $l3_busy $leaf_busy]
set_macro_load $busy
set powers [instance_powers]
set tiles [solve final $powers]

# tile currents
set tile_current [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tile [expr {int(($center - [$core xMin] / double($dbu)) / $tile_um)}]
  if {![dict exists $tile_current $tile]} {
    dict set tile_current $tile 0.0
  }
  set current_ma [expr {[dict get $powers [$inst getName]] / $supply * 1000.0}]
  dict set tile_current $tile [expr {[dict get $tile_current $tile] + $current_ma}]
}

# report
set report_file $::env(REPORT_DIR)/ir_$corner.txt
set report [open $report_file w]
puts $report [format "static IR drop at %s, supply %.3f V, limit %s%% = %.1f mV, parasitics %s" $corner $supply \
  $drop_pct $limit_mv $parasitics]
puts $report "macros clocked in every cycle: [join $busy {, }]; every other macro clock gated"
puts $report "logic power $logic_power"
puts $report [format "standard cell power %.2f mW, macro power %.2f mW" \
  [expr {1000.0 * [tcl::mathop::+ 0.0 {*}[dict values $cell_power]]}] \
  [expr {1000.0 * ([tcl::mathop::+ 0.0 {*}[dict values $powers]] - [tcl::mathop::+ 0.0 {*}[dict values $cell_power]])}]]
puts $report [format "feed points: %d VDD, %d VSS" [llength [lsearch -all $feed_points {VDD *}]] \
  [llength [lsearch -all $feed_points {VSS *}]]]
puts $report [format "%-12s %10s %9s %9s" tile_um current_mA VDD_mV VSS_mV]
set worst {0.0 {} {} {}}
foreach tile [lsort -integer [dict keys $tiles]] {
  set x0 [expr {[$core xMin] / double($dbu) + $tile * $tile_um}]
  set x1 [expr {min($x0 + $tile_um, [$core xMax] / double($dbu))}]
  set current [expr {[dict exists $tile_current $tile] ? [dict get $tile_current $tile] : 0.0}]
  set vdd [lindex [dict get $tiles $tile VDD] 0]
  set vss [lindex [dict get $tiles $tile VSS] 0]
  puts $report [format "%5.0f-%-6.0f %10.2f %9.2f %9.2f" $x0 $x1 $current $vdd $vss]
  foreach net {VDD VSS} {
    lassign [dict get $tiles $tile $net] drop x y
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $net [format "%.0f-%.0f um" $x0 $x1] [format "%.2f, %.2f" $x $y]]
    }
  }
}
lassign $worst worst_mv worst_net worst_tile worst_place
set worst_pct [expr {$worst_mv / ($supply * 1000.0) * 100.0}]
puts $report [format "worst tile %s on %s: %.2f mV at (%s), %.2f%% of %.3f V" $worst_tile $worst_net $worst_mv \
  $worst_place $worst_pct $supply]
close $report

# current of each feed point in the judged pass
set feed_file $::env(REPORT_DIR)/ir_${corner}_feed_currents.txt
file delete $feed_file
foreach net {VDD VSS} {
  if {[catch {exec $python flow/feed_currents.py $::env(FEED_POINTS) $net \
      $::env(REPORT_DIR)/ir_${corner}_final_${net}_current.csv >> $feed_file} message]} {
    error "check_ir: feed point currents of $net not read: $message"
  }
}

set report [open $report_file]
puts [read $report]
close $report
set report [open $feed_file]
puts [read $report]
close $report
if {$worst_mv > $limit_mv} {
  error [format "check_ir: FAIL at %s, %s drops %.2f mV (%.2f%%) in tile %s, limit %.1f mV" $corner $worst_net \
    $worst_mv $worst_pct $worst_tile $limit_mv]
}
puts [format "check_ir: PASS at %s, worst %.2f mV (%.2f%%) on %s, limit %.1f mV" $corner $worst_mv $worst_pct \
  $worst_net $limit_mv]
