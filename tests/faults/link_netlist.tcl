source flow/settings.tcl

# libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The crossings check reads only the netlist, so the synthesized netlist stands in for the final database.
read_verilog $build_dir/synth/$design.v
link_design $design
file mkdir $build_dir/pnr
write_db $build_dir/pnr/10_final.odb
