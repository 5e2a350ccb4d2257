source flow/settings.tcl
yosys -import

set pass $::env(SYNTH_PASS)
if {$pass ni {final units}} {
  error "SYNTH_PASS must be final or units, not '$pass'"
}
set out_dir $build_dir/synth
if {$pass eq "units"} {
  set out_dir $build_dir/synth/units
}
file mkdir $out_dir

# cells and macros as black boxes
foreach lib [concat [dict get $cell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}

# sources
set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# keep the units apart for the count by unit
# read_slang gives each instance its own module, named after the module and the instance path.
set units {lookup_pipe root_node rsp_queue leaf_check split_fence update_engine reg_ring reset_sync sram_256x128 sram_64x256 clock_gate sync_2ff}
if {$pass eq "units"} {
  foreach unit $units {
    select -assert-any "$unit\$*"
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
  }
}

# generic synthesis
# synth leaves out its own quick ABC pass, which maps for area, so that only the timed pass below chooses the gates.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# registers keep their names
splitnets
# Tcl's own rename hides the Yosys command of that name.
yosys rename -wire t:*DFF*
opt_clean -purge

# flops
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# gates
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib [dict get $cell_libs SS] {
  lappend liberty_args -liberty $lib
}
# A target of half the period makes ABC map every path for least delay. At 820 ps the level compares missed by over 100 ps.
abc -D 450 -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $out_dir/check.txt check -mapped -assert
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/stat.txt stat {*}$stat_args
if {$pass eq "final"} {
  write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
}

# count by unit, kit cells and macros only
if {$pass eq "units"} {
  set summary [open $out_dir/units.txt w]
  puts $summary "unit instances cells flops"
  foreach unit $units {
    set instances [llength [tee -q -s result.string select -list-mod "$unit\$*"]]
    regexp {(\d+) objects} [tee -q -s result.string select -count "$unit\$*/t:*_ASAP7_75t_*" "$unit\$*/t:fakeram*"] -> cells
    regexp {(\d+) objects} [tee -q -s result.string select -count "$unit\$*/t:DFF*"] -> flops
    puts $summary "$unit $instances $cells $flops"
  }
  close $summary
}
