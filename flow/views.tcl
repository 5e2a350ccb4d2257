source flow/settings.tcl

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

  default {
    error "views: unknown view $::env(VIEW), expected abstract or timing"
  }
}
