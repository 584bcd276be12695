# svc_top_64x64: the derivative on the 64x64 register file, eight banks under one top
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 of the top's own logic

[timing]
max_delay_ns = 1.000           # any crossing or asynchronous input: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000              # 1 GHz, one eighth of an 8.0 Gb/s HBM pin rate
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0               # register ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "req*"                  # request inputs; ready takes the response side's budget
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wake_*"                # the wake network crosses the die in both directions
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_t*"               # ring_tms, ring_tdi, ring_tdo
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; each bank takes the other half

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ops_per_cycle"         # sustained workload, two ports to different banks
min = 2.0

[[goal]]
figure = "bench_wakes_per_cycle"       # sustained workload, wake phase
min = 1.0

[[goal]]
figure = "bench_latency_max_cycles"    # acceptance to response valid
max = 10

[[goal]]
figure = "latency_spread_cycles"       # identical for every request
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "die_area_um2"        # eight derivative bank outlines, channels of 12 um at most, result strips, spine and end regions
max = 132000
