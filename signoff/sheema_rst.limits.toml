kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# assumed macro power, added to liberty
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram7_64x256 = 3.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets
[[timing.port]]
name = ["lk_req_*", "lk_rsp_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["upd_req_*", "upd_rsp_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# throughput and latency
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "lookup_rate_glps"
value = "bench_lookups_per_kcycle / 1000 / period_ns"
min = 1.1

[[goal]]
figure = "bench_lookup_latency"
max = 13

# outline at RTL freeze: 559.872 x 114.480 um die from 52% starting utilization at 5:1
[[goal]]
figure = "die_area_um2"
max = 64100
