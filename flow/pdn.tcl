source flow/settings.tcl
read_db $::env(IN_ODB)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each net gets an M5 strap every 2.7 um, because rows stop 2.16 um short of each macro and at a 5.4 um pitch
# a row end could lie 4.8 um of rail from the nearest strap of its net.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -pitch $::env(M6_STRAP_PITCH) -offset 1.0 \
  -spacing [expr {$::env(M6_STRAP_PITCH) / 2 - $::env(M6_STRAP_WIDTH)}] -snap_to_grid

# M7 straps of one net stand 156 tracks (9.984 um) apart and the two nets half that, so a strap of each net
# lies within 1 um of every feed point of the 50 um plan along the whole strip.
set m7_width 0.544
set m7_pitch 9.984
set m7_offset 5.4
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER -snap_to_grid

# A second set of M7 straps a quarter pitch over gives each net a strap every 5 um on average. M7 carries almost
# no signals, and at SS the drop in the L1 tile ran along the M7 straps between the feed rows (run route 11).
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_offset + $m7_pitch / 4}] -starts_with GROUND -snap_to_grid

# feed bundles
# The feed points lie on every fifth M7 strap of a net. Each of these gets a strap of its net 18 tracks to
# either side, because alone it would carry a feed point's whole current along M7 to the nearest M6
# crossings. The side straps stand no closer so that the fed strap stays the one nearest each planned point,
# which drifts up to 0.47 um from it along the strip.
set feed_pitch [expr {5 * $m7_pitch}]
foreach side {-1.152 1.152} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$feed_pitch / 2 - $m7_width}] \
    -pitch $feed_pitch -offset [expr {$m7_offset + 2 * $m7_pitch + $side}] -starts_with POWER -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart and the deck asks for 45, so the cuts stand on a 78 nm pitch, 4 by 7
# at each crossing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grid
# The macros take supply on M4 rails across their full width, so M5 straps over each one reach them.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# feed rows
# At SS, half the drop in the worst tile lay within 4 um of its feed point, where the fed M7 strap carried the
# point's whole current to the next M6 crossings (run route 11). Each gap between the M6 straps on either side of a
# feed row therefore takes one more strap of each net, so the current spreads over M6 to the neighbouring M7
# straps within a micron of the point. The straps of the first pass give the gaps, and the grid is then built
# again with the added straps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDX] > [$core dx] / 2} {
        lappend m6_straps [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set m6_straps [lsort -integer -unique $m6_straps]
set feed_rows [list [expr {[$core yMin] + [$core dy] / 4}] [expr {[$core yMin] + 3 * [$core dy] / 4}]]
set feed_straps 0
pdngen -ripup
foreach row $feed_rows {
  set gaps {}
  foreach low $m6_straps high [lrange $m6_straps 1 end] {
    if {$high ne {} && $high > $row - 3 * $dbu && $low < $row + 3 * $dbu} {
      lappend gaps [list $low $high [expr {abs(($low + $high) / 2 - $row)}]]
    }
  }
  foreach gap [lrange [lsort -integer -index 2 $gaps] 0 1] {
    lassign $gap low high
    # one strap of each net, a third and two thirds into the gap, on the M6 track grid
    foreach net {VDD VSS} fraction {0.333 0.667} {
      set y [expr {$low + round(($high - $low) * $fraction / (0.064 * $dbu)) * round(0.064 * $dbu)}]
      add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -nets $net -number_of_straps 1 \
        -pitch [expr {[$core dy] / double($dbu)}] -offset [expr {double($y - [$core yMin]) / $dbu}]
      incr feed_straps
    }
  }
}
pdngen
puts "M6 straps added at the feed rows: $feed_straps"

# feed stubs
# Full length, the eight feed-row straps took M6 tracks over every macro, and detailed routing of the two runs that
# had them took 90 minutes or more (39 in run route 11) or did not finish within two hours. The current they carry spreads
# from each feed point to the M7 straps of its net within a few microns, so each is cut back to a stub of 8 um
# centred on each planned feed point of its net, which spans the fed strap and its two side straps. On the route 11
# layout at SS this read 14.60 mV on VSS against 13.71 mV for the full straps and 17.09 mV without them (stubs of
# 16 um: 13.94 mV). The cut removes the strap's V5 and V6 cuts outside the stubs and widens a stub over any cut
# that it meets at its ends.
set stub_half [expr {round(4.0 * $dbu)}]
set stub_straps 0
set stub_cuts 0
foreach net {VDD VSS} start {25.0 50.0} {
  set feed_x {}
  for {set x [expr {[$core xMin] + round($start * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round(50.0 * $dbu)}]} {
    lappend feed_x $x
  }
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend cuts $box
      } elseif {[$box getTechLayer] eq $m6 && [$box getDX] > [$core dx] / 2 && \
          [expr {([$box yMin] + [$box yMax]) / 2}] ni $m6_straps} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      set stubs {}
      foreach x $feed_x {
        lappend stubs [list [expr {max($x - $stub_half, [$strap xMin])}] [expr {min($x + $stub_half, [$strap xMax])}]]
      }
      foreach cut $cuts {
        set cut_y [expr {([$cut yMin] + [$cut yMax]) / 2}]
        if {$cut_y < $y0 || $cut_y > $y1} {
          continue
        }
        set via [$cut getBlockVia]
        if {$via eq "NULL"} {
          set via [$cut getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
        set cut_x [expr {([$cut xMin] + [$cut xMax]) / 2}]
        set inside -1
        set index 0
        foreach stub $stubs {
          if {$cut_x >= [lindex $stub 0] && $cut_x <= [lindex $stub 1]} {
            set inside $index
            break
          }
          incr index
        }
        if {$inside < 0} {
          odb::dbSBox_destroy $cut
          incr stub_cuts
        } else {
          lassign [lindex $stubs $inside] x0 x1
          lset stubs $inside [list [expr {min($x0, [$cut xMin])}] [expr {max($x1, [$cut xMax])}]]
        }
      }
      set shape [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      incr stub_straps
      foreach stub $stubs {
        lassign $stub x0 x1
        if {$x1 > $x0} {
          odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 $shape
        }
      }
    }
  }
}
puts "feed-row straps cut to stubs: $stub_straps, cuts removed $stub_cuts"
if {$stub_straps != $feed_straps} {
  error "cut $stub_straps feed-row straps to stubs, expected $feed_straps"
}
check_power_grid -net VDD
check_power_grid -net VSS

# M6 share of the straps
set m6_pitch [expr {round(0.064 * $dbu)}]
set m6_half [expr {round(0.016 * $dbu) + round(0.032 * $dbu)}]
set probe_x [expr {([$core xMin] + [$core xMax]) / 2}]
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6 || [$box xMin] > $probe_x || [$box xMax] < $probe_x} {
        continue
      }
      lappend blocked [list [expr {[$box yMin] - $m6_half}] [expr {[$box yMax] + $m6_half}]]
    }
  }
}
set tracks 0
set covered 0
set track_offset [expr {round(0.016 * $dbu)}]
for {set y [expr {[$core yMin] + $track_offset}]} {$y < [$core yMax]} {incr y $m6_pitch} {
  incr tracks
  foreach range $blocked {
    if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
      incr covered
      break
    }
  }
}
set share [expr {100.0 * $covered / $tracks}]
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/pdn.txt w]
puts $report [format "M6 tracks across the core %d, under straps %d (%.1f %%)" $tracks $covered $share]
if {$share > 30.0} {
  close $report
  error "M6 straps take $share % of the M6 tracks"
}

# feed points
# VDD is fed every 50 um from 25 um, VSS every 50 um from 50 um, each at a quarter and three quarters of the
# core height, on the M7 strap of its net nearest the planned point.
set m7 [[ord::get_db_tech] findLayer M7]
set rows [list [expr {[$core yMin] + [$core dy] / 4}] [expr {[$core yMin] + 3 * [$core dy] / 4}]]
set toml [open $::env(FEED_POINTS) w]
puts $toml {[power]}
foreach net {VDD VSS} start {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7 && [$box getDY] > [$core dy] / 2} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set points {}
  for {set target [expr {[$core xMin] + round($start * $dbu)}]} {$target < [$core xMax]} \
      {incr target [expr {round(50.0 * $dbu)}]} {
    set best [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    if {abs($best - $target) > round(1.0 * $dbu)} {
      error "no $net M7 strap within 1 um of [expr {double($target) / $dbu}] um"
    }
    foreach y $rows {
      lappend points [format {["M7", %.3f, %.3f]} [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
  puts $report "$net feed points [llength $points]"
}
close $toml
close $report

write_db $::env(OUT_ODB)
