# svc_bank_64x64: one bank partition of the derivative on the 64x64 register file
kind = "block"
kit = "asap7"
cells = 38000                  # ceiling: twice the planned 19,000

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

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 3.53 }    # 3 mW at 850 MHz, scaled to 1 GHz

[[goal]]
figure = "die_area_um2"        # outline at 53% utilization of twelve macros and release 3.1's cells, 127 x 79 um
max = 10500
