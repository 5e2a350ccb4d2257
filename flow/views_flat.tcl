# Flat port timing of the loaded design, in the terms of a Liberty timing model.
#
# views_flat_sdc SDC OUT writes OUT as SDC without its driving cells and port delays, which the measurement replaces.
# views_flat_ports OUT then writes one line per arc, tab separated:
#   port  kind  clock  transition  value_ps  endpoint
# kind is setup or hold at an input port (for the port's rise or fall) and clock_to_output at an output port (for its
# rise or fall), with clock the related clock of the model's arc. The values follow write_timing_model's terms, but
# with the derates of the constraints applied:
#   setup = latest data arrival from the port - earliest clock arrival at the register + setup time
#   hold = latest clock arrival at the register - earliest data arrival from the port + hold time
#   clock_to_output = latest arrival at the port from the clock's edge at its port
# each the worst over the registers that the port reaches, from an ideal (zero slew) input and into the constraints'
# output load. Every port also gets a line of kind port with its direction, so that a model that leaves out a port
# is seen.
#
# The launch or capture side of the port is a virtual clock of the same period as each real clock, and only the
# pairs of equal period are read, so that no edge alignment between unrelated periods enters a value.

# views_insertion OUT writes the mean register clock arrival of each clock (mean_clock_arrival of the sign-off SDC
# procedures, the reference of the port delays) in a session that has read the constraints unchanged, since the
# mean moves when the port delays are left out: clock, tab, ps.
proc views_insertion {out_file} {
  if {[info commands mean_clock_arrival] eq ""} {
    error "views: the constraints did not source the sign-off SDC procedures"
  }
  set channel [open $out_file.part w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel [format "%s\t%.3f" $name [expr {[sta::time_ui_sta [mean_clock_arrival $name]] * 1e12}]]
  }
  close $channel
  file rename -force $out_file.part $out_file
}

proc views_flat_sdc {sdc_file out_file} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
      continue
    }
    lappend kept $line
  }
  set channel [open $out_file w]
  puts $channel [join $kept \n]
  close $channel
}

proc views_flat_ports {out_file} {
  set real_clocks {}
  set virtual_of {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match views_* $name]} {
      continue
    }
    set period [get_property $clock period]
    set virtual views_$name
    create_clock -name $virtual -period $period
    dict set virtual_of $name $virtual
    lappend real_clocks $name
  }
  if {![llength $real_clocks]} {
    error "views_flat: no clock in the constraints"
  }
  set clock_names {}
  foreach name $real_clocks {
    foreach source [get_property [get_clocks $name] sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  set clock_ports [get_ports $clock_names]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set add {}
  foreach name $real_clocks {
    set_input_delay 0 -clock [dict get $virtual_of $name] {*}$add $inputs
    set_output_delay 0 -clock [dict get $virtual_of $name] {*}$add $outputs
    set add -add_delay
  }

  # written under another name and renamed when complete, so that a stopped session leaves no table behind
  set channel [open $out_file.part w]
  foreach port [concat $inputs $clock_ports $outputs] {
    puts $channel "[get_full_name $port]\tport\t-\t[get_property $port direction]\t0\t-"
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} kind {setup hold} {
      foreach transition {rise fall} {
        set worst {}
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 \
                            -endpoint_path_count 1000] {
          set clock [$path_end target_clk]
          if {$clock eq "NULL" || !([$path_end is_check] || [$path_end is_path_delay])} {
            continue
          }
          set clock [get_name $clock]
          if {![dict exists $virtual_of $clock]} {
            continue
          }
          if {[catch {get_name [get_property $path_end startpoint_clock]} start] || \
              $start ne [dict get $virtual_of $clock]} {
            continue
          }
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $value [get_full_name [[$path_end path] pin]]]
          }
        }
        dict for {clock found} $worst {
          lassign $found value endpoint
          puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name $kind $clock $transition [expr {$value * 1e12}] \
                           $endpoint]
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set worst {}
      foreach path_end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1000] {
        set capture [$path_end target_clk]
        if {$capture eq "NULL" || [catch {get_name [get_property $path_end startpoint_clock]} clock]} {
          continue
        }
        if {![dict exists $virtual_of $clock] || [get_name $capture] ne [dict get $virtual_of $clock]} {
          continue
        }
        set value [$path_end data_arrival_time]
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $value [get_full_name [get_property $path_end startpoint]]]
        }
      }
      dict for {clock found} $worst {
        lassign $found value startpoint
        puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name clock_to_output $clock $transition \
                         [expr {$value * 1e12}] $startpoint]
      }
    }
  }
  close $channel
  file rename -force $out_file.part $out_file
}
