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
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $rc_tcl

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 and above at 19 ohm/um or less.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [$block findNet clk]

# clock gates
# The wrapper's ICGx1 takes 170 ps at SS to drive an SRAM clock pin (25 fF) and sets the depth of the gated
# branches, so every clock gate is swapped to ICGx4 before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# register clock gates at their registers
# Placement leaves a register clock gate at the edge of its registers nearest its enable logic, up to 60 um away,
# and in run route 6 that wire cost each separator gate 110 ps ahead of its branch, all of it taken from the
# gate's enable. Each gate moves to the centre of its registers, and legalization finds it a site.
set centred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$macro || !$count} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr centred
}
detailed_placement
puts "register clock gates centred on their registers: $centred"

# macro clock gates
# Each SRAM clock pin sits behind its own clock gate. The gates leave the tree while it is built, so the tree
# builder does not balance them with the flops, and are hung on the finished tree further up.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  lappend macro_gates [list $inst $gate]
  [$gate findITerm CLK] disconnect
}
puts "macro clock gates detached: [llength $macro_gates]"

# channels between facing pin edges
set macro_boxes {}
foreach pair $macro_gates {
  set macro [lindex $pair 0]
  set box [$macro getBBox]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  lappend macro_boxes [list [$box xMin] [$box xMax] $pin_y]
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set channels {}
set west_edge [$core xMin]
set west_pin {}
foreach box $macro_boxes {
  lassign $box x0 x1 pin_y
  if {$x0 - $west_edge > 5 * $dbu} {
    lappend channels [list $west_edge $x0 [expr {$west_pin eq {} ? $pin_y : ($west_pin + $pin_y) / 2}]]
  }
  set west_edge [expr {max($west_edge, $x1)}]
  set west_pin $pin_y
}

# one tap buffer per channel
# A tap sits in the middle of its channel at the height of the SRAM clock pins, where the macro clock gates are
# placed. It takes every flop and clock gate whose x lies nearer its channel than any other, the bands above and
# below the macros included.
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set taps {}
foreach channel $channels {
  lassign $channel x0 x1 y
  set index [llength $taps]
  set x [expr {($x0 + $x1) / 2}]
  set tap [odb::dbInst_create $block $tap_master clock_tap_$index]
  $tap setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clk_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  lappend taps [list $x $tap_net]
}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_tap_* [$inst getName]] || [$iterm getIoType] ne "INPUT"} {
    continue
  }
  set x [lindex [$iterm getAvgXY] 1]
  set nearest [lindex $taps 0]
  foreach tap $taps {
    if {abs([lindex $tap 0] - $x) < abs([lindex $nearest 0] - $x)} {
      set nearest $tap
    }
  }
  $iterm disconnect
  $iterm connect [lindex $nearest 1]
  incr moved
}
puts "clock taps [llength $taps], sinks moved $moved"

# clock tree
# The tree builder finds no physical master for its INVx3 dummy loads (CTS-0118), so it places none.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
repair_clock_nets

# spine from the clock pin
# The tree builder roots its trunk in the middle of the strip, so the clock ran 280 um east from the pin and back
# 250 um to the west tap, whose gated registers are the deepest, and its delay buffers held every other tap to
# that (run route 11: 614.8 ps at SS). The trunk is replaced by a chain of buffers from the pin along the taps,
# and the tap balance below delays the taps near the pin instead. On the placement of run route 16 this took the
# latest register from 609.4 to 507.7 ps at SS at the tree stage.
set trunk {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [string match clock_tap_* [$inst getName]]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "[$inst getName] on the clock trunk is not a buffer"
    }
    lappend trunk $inst
    lappend pending [[$inst findITerm Y] getNet]
  }
}
foreach inst $trunk {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driven $clock_net
foreach tap [lsort -integer -index 0 $taps] {
  lassign $tap x tap_net
  set tap_inst [[$tap_net getFirstOutput] getInst]
  set node [odb::dbInst_create $block $spine_master clock_spine_[string range [$tap_net getName] 8 end]]
  lassign [$tap_inst getLocation] tap_x tap_y
  $node setLocation [expr {$tap_x - [$spine_master getWidth]}] $tap_y
  $node setPlacementStatus PLACED
  set node_net [odb::dbNet_create $block clk_spine_[string range [$tap_net getName] 8 end]]
  $node_net setSigType CLOCK
  [$node findITerm A] connect $driven
  [$node findITerm Y] connect $node_net
  [$tap_inst findITerm A] connect $node_net
  set driven $node_net
}
puts "clock trunk buffers removed [llength $trunk], spine buffers [llength $taps]"

# leaf buffers at their registers
# The tree builder puts a small gated branch's leaf buffers on the points of its H-tree, which for the
# root separators, whose 32 registers are spread over up to 124 x 53 um, lay up to 40 um from the
# registers that they drive. Those pins read 77 ps of slew at TT in run route 7, against 60. Each buffer
# that drives registers only moves to the centre of its registers, and legalization finds it a site.
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$leaf || !$count} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr leaves_moved
}
detailed_placement
puts "clock leaf buffers centred on their registers: $leaves_moved"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock tree walks
proc clock_buffers {net} {
  set drivers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      lappend drivers $output
      lappend pending [$output getNet]
    }
  }
  return $drivers
}

proc register_arrivals {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$master isBlock]} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lappend arrivals [expr {$arrival + $::macro_advance}]
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

# macro clock gates on the tree
# Each gate first goes on the tree driver nearest to it. The balance below counts an SRAM clock pin as a register
# that wants its clock 40 ps early, which covers most of the SRAM's 50 ps input hold.
set macro_advance 40.0
set tree_drivers [clock_buffers $clock_net]
foreach pair $macro_gates {
  set gate_input [[lindex $pair 1] findITerm CLK]
  lassign [$gate_input getAvgXY] found gate_x gate_y
  set nearest {}
  foreach driver $tree_drivers {
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  $gate_input connect [$nearest getNet]
}

# tap balance
# On the spine the taps' mean register arrivals lie up to 210 ps apart at SS. Each round puts one delay buffer
# ahead of every tap whose registers come more than 12 ps before those of the latest tap as first measured. That target stays fixed, because a target taken afresh each round kept rising and added 70 ps to the
# whole tree. The parasitics are estimated afresh every round, because the estimate does not follow edits made
# through the database.
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set balance_tolerance 12.0
set delays [lrepeat [llength $taps] 0]
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach tap $taps {
    set arrivals [register_arrivals [lindex $tap 1]]
    if {[llength $arrivals]} {
      lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    } else {
      lappend means {}
    }
  }
  if {$round == 0} {
    set means_before $means
    set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $means {}]]
  }
  set early 0
  foreach tap $taps mean $means index [lsearch -all $taps *] {
    if {$mean eq {} || $mean >= $latest - $balance_tolerance} {
      continue
    }
    set tap_inst [[[lindex $tap 1] getFirstOutput] getInst]
    set tap_input [$tap_inst findITerm A]
    set count [lindex $delays $index]
    set delay [odb::dbInst_create $block $delay_master [$tap_inst getName]_delay_$count]
    $delay setLocation {*}[$tap_inst getLocation]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block [[lindex $tap 1] getName]_delay_$count]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect [$tap_input getNet]
    [$delay findITerm Y] connect $delay_net
    $tap_input disconnect
    $tap_input connect $delay_net
    lset delays $index [incr count]
    incr early
  }
  if {!$early} {
    break
  }
}
estimate_parasitics -placement
set tap_report [open $report_dir/cts_taps.txt w]
puts $tap_report [format "%-10s %8s %8s %10s %10s %8s" tap x_um sinks before_ps after_ps delays]
foreach tap $taps before $means_before count $delays {
  lassign $tap x tap_net
  set arrivals [register_arrivals $tap_net]
  if {[llength $arrivals]} {
    set after [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    set before [format %.1f $before]
  } else {
    set after -
    set before -
  }
  puts $tap_report [format "%-10s %8.2f %8d %10s %10s %8d" [$tap_net getName] [expr {double($x) / $dbu}] \
    [llength $arrivals] $before $after $count]
}
close $tap_report

# tree driver for a clock input
# The input moves to the tree driver within reach whose arrival, plus the delay from the present driver to the
# measured arrival, brings that arrival closest to the target. The input stays where it is when no driver does
# better.
proc hang_on_tree {iterm arrival target drivers reach} {
  set present [get_pins [[[[$iterm getNet] getFirstOutput] getInst] getName]/Y]
  set wanted [expr {$target - ($arrival - [get_property $present arrival_max_rise])}]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_error [expr {abs($arrival - $target)}]
  foreach driver $drivers {
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set error [expr {abs([get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] - $wanted)}]
    if {$error < $best_error} {
      set best $driver
      set best_error $error
    }
  }
  if {$best ne {}} {
    $iterm disconnect
    $iterm connect [$best getNet]
  }
  return $best
}

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# register clock gates
# The tree builder leaves the registers behind the separator clock gates up to 90 ps apart at FF, which turns the
# separator shifts and scan paths between them into hold misses. Each register clock gate whose registers' mean
# arrival lies more than 15 ps from the mean of all registers moves to the tree driver within 30 um that brings
# it nearest, in two passes.
set gate_reach [expr {30 * $dbu}]
set macro_gate_names {}
foreach pair $macro_gates {
  lappend macro_gate_names [[lindex $pair 1] getName]
}
set tree_drivers [clock_buffers $clock_net]
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set all_arrivals [register_arrivals $clock_net]
  set register_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set moved 0
  set gate_count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} {
      continue
    }
    set clock_input [$inst findITerm CLK]
    if {[lsearch -exact [lmap driver $tree_drivers {$driver getNet}] [$clock_input getNet]] < 0} {
      continue
    }
    incr gate_count
    set arrivals [register_arrivals [[$inst findITerm GCLK] getNet]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($mean - $register_mean) <= 15.0} {
      continue
    }
    if {[hang_on_tree $clock_input $mean $register_mean $tree_drivers $gate_reach] ne {}} {
      incr moved
    }
  }
  puts [format "register clock gates %d, register mean %.1f ps, moved %d" $gate_count $register_mean $moved]
}

# port registers
# Sign-off holds the clock of every register on a port path within 5% of the period (45 ps) of their mean at every
# corner. Each such register on the free tree of clk that lies more than 20 ps from the mean moves to the tree
# driver within 30 um that brings it nearest the mean, with at most four added loads a driver. Registers behind a
# clock gate stay on their gate.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_pins {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path_end startpoint]
}
set tree_drivers [clock_buffers $clock_net]
set tree_nets {}
foreach driver $tree_drivers {
  dict set tree_nets [[$driver getNet] getName] 0
}
set port_registers {}
foreach pin $port_pins {
  if {![string match *_p_Pin $pin]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {[dict exists $tree_nets [[$clock_iterm getNet] getName]]} {
    dict set port_registers [$inst getName] $clock_iterm
  }
}
set port_reach [expr {30 * $dbu}]
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name clock_iterm} $port_registers {
    lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set moved 0
  dict for {name clock_iterm} $port_registers {
    if {abs([get_property [get_pins $name/CLK] arrival_max_rise] - $port_mean) <= 20.0} {
      continue
    }
    set open_drivers {}
    foreach driver $tree_drivers {
      if {[dict get $tree_nets [[$driver getNet] getName]] < 4} {
        lappend open_drivers $driver
      }
    }
    set chosen [hang_on_tree $clock_iterm [get_property [get_pins $name/CLK] arrival_max_rise] $port_mean \
      $open_drivers $port_reach]
    if {$chosen ne {}} {
      dict incr tree_nets [[$chosen getNet] getName]
      incr moved
    }
  }
  puts [format "port registers %d, mean %.1f ps, spread %.1f ps, moved %d" [dict size $port_registers] $port_mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $moved]
}
estimate_parasitics -placement

# tap above a clock input
proc tap_arrival {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_[0-9]+$} [$inst getName]]} {
      return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
}

# macro clocks ahead of their registers
# Each gate then moves to the tree driver within 40 um that brings the SRAM clock closest to 40 ps ahead of the
# mean clock of the registers that drive the SRAM's inputs. A second pass corrects for the gate delay on the new
# driver. This runs after the register moves above, which change the registers that it measures.
# The root compare into the L1 address is the longest path of the block, so the L1 SRAM leads by 20 ps only, and
# its other inputs take hold buffers instead. That lead is taken as the setup check sees it. The check derates
# the SRAM clock's own branch below the tap early by 5% against the late registers, so the L1 lead gains
# ocv_gap times that branch's delay. In run route 6 the L1 led by 27 ps in late arrivals and by 54 ps in the
# routed setup check.
set ocv_gap [expr {1.0 - 0.95 / 1.05}]
set tree_drivers [clock_buffers $clock_net]
set reach [expr {40 * $dbu}]
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set hookups {}
  foreach pair $macro_gates {
    lassign $pair macro gate
    set macro_name [$macro getName]
    set register_arrivals {}
    foreach pin [get_fanin -to [get_pins $macro_name/*_in*] -startpoints_only -flat] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    set target [expr {$mean - $macro_advance}]
    if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
      set tap [tap_arrival [$gate findITerm CLK]]
      if {$tap eq {}} {
        error "no clock tap above [$gate getName]"
      }
      set target [expr {($mean - 20.0 - $ocv_gap * $tap) / (1.0 - $ocv_gap)}]
    }
    hang_on_tree [$gate findITerm CLK] [get_property [get_pins $macro_name/clk] arrival_max_rise] $target \
      $tree_drivers $reach
    lappend hookups [list $macro_name $mean $gate]
  }
}

# unloaded clock buffers
# A tap whose SRAM gates all moved to other drivers is left without a load, and so is its delay chain.
set removed 1
while {$removed} {
  set removed 0
  foreach driver [clock_buffers $clock_net] {
    set net [$driver getNet]
    if {[llength [$net getITerms]] == 1} {
      puts "removed unloaded [[$driver getInst] getName]"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
estimate_parasitics -placement
set advance_report [open $report_dir/cts_macro_clocks.txt w]
puts $advance_report [format "%-32s %12s %12s %10s %12s" macro registers_ps macro_ps advance_ps setup_lead_ps]
foreach hookup $hookups {
  lassign $hookup macro_name mean gate
  set arrival [get_property [get_pins $macro_name/clk] arrival_max_rise]
  set tap [tap_arrival [$gate findITerm CLK]]
  set setup_lead [expr {$tap eq {} ? "-" : [format %.1f [expr {$mean - $arrival + $ocv_gap * ($arrival - $tap)}]]}]
  puts $advance_report [format "%-32s %12.1f %12.1f %10.1f %12s" $macro_name $mean $arrival [expr {$mean - $arrival}] \
    $setup_lead]
}
close $advance_report

# skew and insertion before repair
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

# timing repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The margin covers the 53 ps that run route 6 lost from this estimate to global routing.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 5
keep_ports_on_buffers

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold.txt
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
  report_clock_latency -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(OUT_ODB)
