include = "signoff/sheema_rst.limits.toml"
# The patched copy of release 1.0's sources, whose design.json names every source under the copy.
design = "$build/eco/design.json"
patience = 3

# The build folder can be named with -D build=FOLDER, as make signoff does for BUILD.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/sheema_rst.v"
odb = "$build/eco/pnr/11_guard.odb"
gds = "$build/eco/pnr/11_guard.gds"

# Release 1.0's final database is the start. The ECO adds its cells in sites freed from fill and moves no other
# cell, so placement, the clock tree, the ports, their pins and order and the outline are kept. The check does
# not count the two decap fill cells that the ECO removes (FILLER_171_6845 and FILLER_171_6982), and refuses an
# exception that matches no change, so none is listed.
[frozen]
start = "$build/pnr/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "an ECO on the signed-off layout of release 1.0: new cells go into sites freed from fill only"

# targets of the ECO: setup at SS within 1 ps of release 1.0's worst (+10.652 ps, run route 20), hold at FF
# at least the +6 ps that the project keeps for flat timing at the top, and no start cell moved
[[goal]]
figure = "setup_slack_ns"
min = 0.009652

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cells_moved"
max = 0

[platform]
lef = [
  "$build/platform/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Activity comes from the mixed window of the workload run, where lookups and updates overlap. The feed points
# repeat build/pnr/feed_points.toml from the power grid stage, and make signoff stops if the two differ.
[power]
mode = "func"
# The patched copy's runs read its own vectors, so each run's name carries the vector folder.
workload = "test=workload,cases=cases"
from_ns = "mixed_start_ns"
to_ns = "mixed_end_ns"
sources.VDD = [
  ["M7", 27.536, 29.700], ["M7", 27.536, 84.780], ["M7", 77.456, 29.700], ["M7", 77.456, 84.780],
  ["M7", 127.376, 29.700], ["M7", 127.376, 84.780], ["M7", 177.296, 29.700], ["M7", 177.296, 84.780],
  ["M7", 227.216, 29.700], ["M7", 227.216, 84.780], ["M7", 277.136, 29.700], ["M7", 277.136, 84.780],
  ["M7", 327.056, 29.700], ["M7", 327.056, 84.780], ["M7", 376.976, 29.700], ["M7", 376.976, 84.780],
  ["M7", 426.896, 29.700], ["M7", 426.896, 84.780], ["M7", 476.816, 29.700], ["M7", 476.816, 84.780],
  ["M7", 526.736, 29.700], ["M7", 526.736, 84.780],
]
sources.VSS = [
  ["M7", 52.496, 29.700], ["M7", 52.496, 84.780], ["M7", 102.416, 29.700], ["M7", 102.416, 84.780],
  ["M7", 152.336, 29.700], ["M7", 152.336, 84.780], ["M7", 202.256, 29.700], ["M7", 202.256, 84.780],
  ["M7", 252.176, 29.700], ["M7", 252.176, 84.780], ["M7", 302.096, 29.700], ["M7", 302.096, 84.780],
  ["M7", 352.016, 29.700], ["M7", 352.016, 84.780], ["M7", 401.936, 29.700], ["M7", 401.936, 84.780],
  ["M7", 451.856, 29.700], ["M7", 451.856, 84.780], ["M7", 501.776, 29.700], ["M7", 501.776, 84.780],
  ["M7", 551.696, 29.700], ["M7", 551.696, 84.780],
]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain flops after the floorplan and the chains are stitched by placement"

[[allow]]
what = "constant_output"
names = ["upd_rsp_status[3]"]
reason = "the status codes run from 0 to 5, so the top bit of the four-bit field is always low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and each passes a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["ring.core.core_request"]
reason = "request of the four-phase handshake from the ring node into the core registers"

[[crossing]]
scheme = "synchroniser"
from = ["ring.core.core_ack"]
reason = "acknowledge of the four-phase handshake from the core registers back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["ring.core.core_write", "ring.core.core_index", "ring.core.core_wdata"]
reason = "the request fields come from the ring node's message buffer, which holds them while core_request is high, and the core captures them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring.core.core_error", "ring.core.core_rdata"]
reason = "the core registers hold the reply while core_ack is high, and the ring node loads it after the synchronized acknowledge"

# The ECO's own fault: the patched copy without the guard range term must fail the bench.
[[fault]]
patch = "eco/faults/no_guard_term.patch"
build = "make -B eco-src"
fails = "bench"

# Release 1.0's faults planted in the patched copy. The copy is made again from release 1.0's sources and the
# ECO's patches, so a fault in a file that the patches leave alone is release 1.0's own patch. R2's line is the
# one that the guard range term changes, so it is rebased onto the ECO's patch.
[[fault]]
patch = "tests/faults/r1_sram_write_or.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/r2_hit_below_base.patch"
build = "make -B eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r3_no_separator_raise.patch"
build = "make -B eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s1_ring_out_overwrite.patch"
build = "make -B eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s2_limit_below_base.patch"
build = "make -B eco-src"
fails = "bench"

# The crossings check reads only the netlist, so the patched copy is synthesized and linked without a layout.
[[fault]]
patch = "tests/faults/crossing_single_flop.patch"
build = "make -B eco-src eco-synth && openroad -no_splash -exit eco/faults/link_netlist.tcl"
fails = "crossings:synchroniser/ring.core.core_request"
