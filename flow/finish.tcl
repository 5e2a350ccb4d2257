source flow/settings.tcl
set_thread_count 6
read_db $::env(IN_ODB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# final database and DEF
# Both are written before extraction, which drops the router's patches from the database.
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)

# GDS on the reduced stack
# The layer map and database unit are the reduced platform's. The SRAMs have no layout in the kit and stay empty
# cells, and LEF obstructions and blockages are not streamed, as in the platform's own technology file.
set tech_file [open $klayout_tech]
set tech_text [read $tech_file]
close $tech_file
regexp {<dbu>([0-9.]+)</dbu>} $tech_text -> gds_dbu
regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $tech_text -> map_terms
set layer_map [string map {' {}} $map_terms]
exec strm2gds $::env(OUT_DEF) $::env(OUT_GDS) -id $gds_dbu -od $gds_dbu -im $layer_map \
  --lefdef-no-implicit-lef --lefdef-lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] \
  --lefdef-lef-layouts=[join $cell_gds ,] --lefdef-cell-outline-layer=DIEAREA \
  --lefdef-dont-produce-obstructions --lefdef-dont-produce-blockages >@ stdout 2>@ stderr

# extraction
define_corners slow fast
foreach lib [concat [dict get $cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [dict get $cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OUT_SPEF)
read_spef -corner slow $::env(OUT_SPEF)
read_spef -corner fast $::env(OUT_SPEF)

# final timing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/final_hold.txt
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# layout picture
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/final.png
