set design sheema_rst
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set reduced_dir $build_dir/platform

# technology
set tech_lef $reduced_dir/asap7_tech_m7.lef
set rc_tcl $reduced_dir/setRC.tcl
set tracks_tcl $reduced_dir/make_tracks.tcl
set klayout_tech $reduced_dir/asap7_m7.lyt
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set min_routing_layer M2
set min_clock_routing_layer M5
set max_routing_layer M7

# outline, fixed at RTL freeze (commit 5d56949) from 52% starting utilization at 5:1
set die_area {0 0 559.872 114.480}
set core_area {2.16 2.16 557.712 112.320}

# standard cells, LVT first
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set cell_lefs {}
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# liberty by corner
foreach corner {SS TT FF} {
  set corner_libs {}
  foreach vt $vt_names {
    lappend corner_libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  dict set cell_libs $corner $corner_libs
}
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# macros, typical view only
set macros {fakeram_256x128 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the negative-edge, set/reset and latch cells have no place in a full-scan design.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set synth_dont_use_cells [concat $dont_use_cells SDF*]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# input ports on buffers only
# A repair can rebuffer a port's net and leave some of its loads on the port itself (scan_en in run route 18).
# Each such load is moved behind the nearest buffer on the same net, so every port still meets one buffer.
proc keep_ports_on_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    set buffers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$loads ne {} && $buffers eq {}} {
      error "port [$bterm getName] drives logic and no buffer"
    }
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set nearest {}
      foreach buffer $buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$nearest eq {} || $distance < $best} {
          set nearest $buffer
          set best $distance
        }
      }
      foreach buffer_pin [$nearest getITerms] {
        if {[$buffer_pin isOutputSignal]} {
          set output [$buffer_pin getNet]
        }
      }
      $iterm disconnect
      $iterm connect $output
      puts "port [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$output getName]"
    }
  }
}
