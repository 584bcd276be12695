# =============================================================================
# svc_top.toml : sign-off configuration of the top level
# =============================================================================
include  = ["signoff/svc_top.limits.toml", "signoff/svc_top.power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/svc_top/synth/svc_top.v"
def   = "build/svc_top/final/svc_top.def"
gds   = "build/svc_top/final/svc_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/svc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svc_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Energy
# -----------------------------------------------------------------------------
# Energy per cycle at TT in the workload, at most 3% above release 2.1's
# 476.3 pJ, which keeps the static drop at 1 GHz within its share.
[[goal]]
figure = "energy_per_cycle_pj"
value  = "power_mw * period_ns"
max    = 490.6

# Energy of the standard cells per cycle, without the macros' Liberty and
# added power and, at the top, without the banks. Release 3.0's cells spent
# 8.26 pJ (476.319 - 468.062 mW) in the breakdown of its sign-off power (run 31), and
# release 3.1 holds the top's own cells to no more.
[[goal]]
figure = "cell_energy_per_cycle_pj"
value  = "(power_mw - macro_power_mw) * period_ns"
max    = 8.26

# Static drop on each rail, at most 1.35% at the top, the level at which its
# grid was to be strengthened in 3.0 (3.0: VSS 1.40%, VDD 1.29%).
[[goal]]
figure = "ir_drop_pct"
max    = 1.35

# -----------------------------------------------------------------------------
# Scan ports in the functional mode
# -----------------------------------------------------------------------------
# With scan_en low no register reads scan_in and nothing reads scan_out, so
# the clk scan ports take 100 ps outside the block. A bank's chains pass
# through from the west edge's scan inputs to the east edge's scan outputs,
# and that wire leaves no room for the request budgets at 1 GHz. Shift mode
# holds every scan port to the specification's 4 ns.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Other ports
# -----------------------------------------------------------------------------
# The specification's budgets cover the functional ports in mode func and the
# scan ports in mode shift. Every other port (the clocks, the resets, scan_en
# and the functional ports in shift) takes the request and response budgets,
# so no port is left without a driver, load or delay.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Hardened bank and its macros
# -----------------------------------------------------------------------------
[[macro]]
name = "svc_bank"
lef  = "build/svc_bank/views/svc_bank.lef"
gds  = "build/svc_bank/final/svc_bank.gds"
lib  = { slow = "build/svc_bank/views/svc_bank_ss.lib", typical = "build/svc_bank/views/svc_bank_tt.lib", fast = "build/svc_bank/views/svc_bank_ff.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rsp0_data[58]", "rsp0_data[59]", "rsp0_data[60]", "rsp0_data[61]", "rsp0_data[62]", "rsp0_data[63]",
          "rsp1_data[58]", "rsp1_data[59]", "rsp1_data[60]", "rsp1_data[61]", "rsp1_data[62]", "rsp1_data[63]",
          "wt_data[76]", "wt_data[77]", "wt_data[78]", "wt_data[79]"]
reason = "reserved bits of the response and write-through words, driven low as the interface specification states"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on scan links whose capturing flip-flop's clock leaf is later, at the fast corner, than the launching one's by more than the scan input's hold margin; each is transparent while clk is low and clocked from the launching flip-flop's leaf (specification, section 13)"

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk, and the reset pins
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.capture_q"]
reason = "the core reset pin enters through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_sync.capture_q"]
reason = "the ring reset pin enters through its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.ring_request"]
to     = ["u_ring_west.u_request_sync.capture_q", "u_ring_east.u_request_sync.capture_q"]
reason = "toggle from the TAP: the counter snapshot request of the top's two segments"

[[crossing]]
scheme = "other"
from   = ["u_tap.ring_request"]
to     = ["g_bank[*].u_bank.ring_request"]
reason = "the snapshot request toggle enters each bank at a pin and meets the bank's own two-stage synchronizer there, which the bank's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_west.request_seen_q", "u_ring_east.request_seen_q"]
reason = "toggles from the core: the acknowledge of a counter snapshot in the top's two segments"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_west.snapshot_q", "u_ring_east.snapshot_q"]
reason = "each counter snapshot is held in clk from its request until the acknowledge toggle has crossed and loads the ring copy"

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------
# The flat check reads both levels' hand-off netlists and parasitics, which
# lie outside the sign-off folders that a faults copy holds as their report
# alone.
[[fault]]
name    = "flat_slow_bank_outputs"
build   = "tclsh tests/faults/slow_outputs.tcl build/views/svc_bank/svc_bank.v 'rsp_*' HB4xp67_ASAP7_75t_R"
command = "make check-flat-timing"
says    = "SS setup: WNS -"
needs   = ["build/views/svc_bank/svc_bank.v", "build/views/svc_bank/svc_bank_slow.spef",
           "build/views/svc_bank/svc_bank_fast.spef", "build/views/svc_top/svc_top.v",
           "build/views/svc_top/svc_top_slow.spef", "build/views/svc_top/svc_top_fast.spef",
           "build/svc_bank/8_route.odb", "build/svc_top/7_route.odb", "build/svc_bank/views/svc_bank_ss.lib"]

[[fault]]
name    = "scan_link_bypass"
build   = "tclsh tests/faults/scan_link.tcl bypass build/svc_top/final/svc_top.v"
command = "make check-scan-top"
says    = "delays the pattern by"
needs   = ["build/svc_bank/final/svc_bank.v", "build/svc_top/final/svc_top.v"]

[[fault]]
name    = "xprop_unreset_count"
patch   = "tests/faults/xprop_unreset_count.patch"
command = "make check-xprop"
says    = "xprop: unknown control output"
needs   = ["build/svc_bank/synth/svc_bank.v", "build/svc_top/synth/svc_top.v"]

# The targets of the layout alone, since a whole run empties this level's
# sign-off folder before its faults are planted. The outline fault reroutes the
# bank in the copy, which takes under a minute. The IR split, which reads both
# levels' sign-off reports, has its planted fault in the own checks.
# A pending target fails once its figure passes the row's bound: the top's
# global route ending 500 edges over, and every hold-cell row's bound set to 0.
[[fault]]
name    = "targets_overflow_beyond_bound"
build   = "sh -c 'echo \"[WARNING GRT-9010] 500 gcell edges exceed the adjusted capacity by 500 tracks.\" >> build/svc_top/logs/6_global_route.log'"
command = "make check-targets-overflow"
says    = "FAIL  check-targets  overflow"
needs   = ["build/svc_top/logs/6_global_route.log"]

[[fault]]
name    = "targets_hold_cells_beyond_bound"
build   = "sed -i -E 's/^(target-[a-z0-9-]*hold-cells[a-z0-9-]*  )\\[bound [^]]*\\]/\\1[bound 0]/' tb/pending"
command = "make check-targets-hold"
says    = "is beyond the bound 0 of pending row"
needs   = ["build/svc_bank/8_route.odb", "build/svc_top/7_route.odb"]

[[fault]]
name    = "targets_loose_outline"
patch   = "tests/faults/bank_loose_outline.patch"
build   = "make route-bank"
command = "make check-targets-layout"
says    = "FAIL  check-targets  utilization"
needs   = ["build/svc_bank/synth/svc_bank.v", "build/svc_bank/8_route.odb", "build/svc_top/7_route.odb"]
