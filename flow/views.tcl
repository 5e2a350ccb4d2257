source flow/settings.tcl
source flow/views_flat.tcl

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      error "views: $name is not set"
    }
  }
}

require_env {IN_ODB VIEW}
if {![file exists $::env(IN_ODB)]} {
  error "views: $::env(IN_ODB) not found"
}
read_db $::env(IN_ODB)

# reduced stack only
foreach layer {M8 M9 V7 V8} {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    error "views: $::env(IN_ODB) has layer $layer, but the views are written on the M1 to M7 stack"
  }
}

# one corner's Liberty, the SRAMs' typical view and a SPEF
proc views_load_corner {corner spef} {
  if {![dict exists $::cell_libs $corner]} {
    error "views: unknown corner $corner, expected one of [dict keys $::cell_libs]"
  }
  if {![file exists $spef]} {
    error "views: $spef not found"
  }
  foreach lib [concat [dict get $::cell_libs $corner] $::macro_libs] {
    read_liberty $lib
  }
  read_spef $spef
}

switch $::env(VIEW) {
  abstract {
    require_env {OUT_LEF OUT_VERILOG}

    # abstract and netlist
    # Every layer that the block uses is a full obstruction in the abstract, so the top routes over the block
    # only on layers that it leaves free.
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
    # Fill, decap and tap cells hold no logic, so the netlist leaves them out. The GDS keeps them.
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(OUT_VERILOG)
  }

  timing {
    require_env {CORNER SDC_FILE SPEF OUT_LIB}
    set corner $::env(CORNER)
    if {![dict exists $cell_libs $corner]} {
      error "views: unknown corner $corner, expected one of [dict keys $cell_libs]"
    }
    foreach file [list $::env(SDC_FILE) $::env(SPEF)] {
      if {![file exists $file]} {
        error "views: $file not found"
      }
    }

    # one corner in this session
    # With several corners loaded, write_timing_model gives the fast view the slow corner's clock to output
    # delays, so every corner's view is written by a session of its own. The SRAMs have a typical view only,
    # which serves every corner.
    foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
      read_liberty $lib
    }
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # timing model of the functional mode
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB)
  }

  flat {
    # flat port timing at one corner, in a session of its own like the model
    # VIEW=flat measures it for the calibration of the model; VIEW=check reads a hand-off SPEF back instead, reports
    # its annotation and measures the flat timing that the check compares the finished model with.
    require_env {CORNER SDC_FILE SPEF OUT_FLAT}
    views_load_corner $::env(CORNER) $::env(SPEF)
    views_flat_sdc $::env(SDC_FILE) $::env(OUT_FLAT).sdc
    set ::clock_tree_built 1
    read_sdc $::env(OUT_FLAT).sdc
    views_flat_ports $::env(OUT_FLAT)
  }

  check {
    require_env {CORNER SDC_FILE SPEF OUT_FLAT OUT_ANNOTATION}
    views_load_corner $::env(CORNER) $::env(SPEF)
    views_flat_sdc $::env(SDC_FILE) $::env(OUT_FLAT).sdc
    set ::clock_tree_built 1
    read_sdc $::env(OUT_FLAT).sdc
    # The report lists every driver without parasitics. A driver whose net reaches no load (the SRAMs' unused read
    # bits) has no wire to extract, so the drivers are split by whether their net has a load.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation_text [sta::redirect_string_end]
    set loaded {}
    set unloaded {}
    foreach line [split $annotation_text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set loads 0
      if {$pin ne ""} {
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] in {input inout}} {
              incr loads
            }
          }
          foreach other [get_ports -quiet -of_objects $net] {
            if {[get_property $other direction] in {output inout}} {
              incr loads
            }
          }
        }
      }
      if {$pin eq "" || $loads > 0} {
        lappend loaded $name
      } else {
        lappend unloaded $name
      }
    }
    set channel [open $::env(OUT_ANNOTATION) w]
    puts $channel $annotation_text
    puts $channel "unannotated drivers with a load: [llength $loaded]"
    foreach name $loaded {
      puts $channel "  $name"
    }
    puts $channel "unannotated drivers without a load: [llength $unloaded]"
    puts $channel "views-spef-readback: done"
    close $channel
    views_flat_ports $::env(OUT_FLAT)
  }

  insertion {
    require_env {CORNER SDC_FILE SPEF OUT_INSERTION}
    views_load_corner $::env(CORNER) $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    views_insertion $::env(OUT_INSERTION)
  }

  default {
    error "views: unknown view $::env(VIEW), expected abstract, timing, flat, check or insertion"
  }
}
