source flow/settings.tcl

# libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The crossings check reads only the netlist, so the patched copy's synthesized netlist stands in for the ECO's
# database.
read_verilog $build_dir/eco/synth/$design.v
link_design $design
file mkdir $build_dir/eco/pnr
write_db $build_dir/eco/pnr/11_guard.odb
