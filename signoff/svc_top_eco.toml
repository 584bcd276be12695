# =============================================================================
# svc_top_eco.toml : sign-off of the top after the hash ECO, with ECO banks
# =============================================================================
include  = ["signoff/svc_top.limits.toml", "signoff/svc_top.power.toml"]
design   = "designs/svc_top_eco.json"
patience = 3

[files]
synth = "build/svc_top_eco/synth/svc_top.v"
def   = "build/svc_top_eco/final/svc_top.def"
gds   = "build/svc_top_eco/final/svc_top.gds"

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
# Other ports
# -----------------------------------------------------------------------------
# The specification's budgets cover the functional ports in mode func and the
# scan ports in mode shift. Every other port (the clocks, the resets, scan_en,
# the scan ports in func and the functional ports in shift) takes the request
# and response budgets, so no port is left without a driver, load or delay.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Hardened bank and its macros
# -----------------------------------------------------------------------------
# The ECO bank, whose LEF equals the 2.0 bank's.
[[macro]]
name   = "svc_bank"
lef    = "build/svc_bank_eco/views/svc_bank.lef"
gds    = "build/svc_bank_eco/final/svc_bank.gds"
lib    = { slow = "build/svc_bank_eco/views/svc_bank_ss.lib", typical = "build/svc_bank_eco/views/svc_bank_tt.lib", fast = "build/svc_bank_eco/views/svc_bank_ff.lib" }
report = "build/signoff/svc_bank_eco/report.json"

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
# ECO on the routed 2.0 top
# -----------------------------------------------------------------------------
[frozen]
start  = "build/svc_top/final/svc_top.def"
keep   = ["placement", "clock_tree", "ports", "pins", "outline"]
reason = "address bits 27 to 25 join the bank field of both request ports and of the write-through acknowledge. The acknowledge rewires spare gates; the request hash, the top's worst path, missed flat timing by 3.1 ps with spares, so it takes six new XOR2 cells beside its leaf gates and the base layers are not kept. No cell of the routed 2.0 top moves or is removed, and its clock tree, pins and outline stay as they are"

# Six XOR2 are added and no cell is removed, resized or moved. The script
# edits 32 nets: at the request hash the six leaf nets, the six pin nets of
# the new terms and the six XOR outputs; at the acknowledge the three leaf
# nets, the three register nets of the new terms, the output nets of the six
# spares it uses and the two tie nets that they leave. Ten more are allowed
# for neighbours that the router rips up and routes again, since that number
# follows the crowding around the edits, not the size of the change.
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 42

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------
# The checks on the ECO layouts. The flat check reads the hand-off views of
# release 2.1.
[[fault]]
name    = "flat_slow_bank_outputs"
build   = "tclsh tests/faults/slow_outputs.tcl build/views_eco/svc_bank/svc_bank.v 'rsp_*' HB4xp67_ASAP7_75t_R"
command = "make check-flat-timing-eco"
says    = "SS setup: WNS -"
needs   = ["build/views_eco/svc_bank/svc_bank.v", "build/views_eco/svc_bank/svc_bank_slow.spef",
           "build/views_eco/svc_bank/svc_bank_fast.spef", "build/views_eco/svc_top/svc_top.v",
           "build/views_eco/svc_top/svc_top_slow.spef", "build/views_eco/svc_top/svc_top_fast.spef",
           "build/svc_bank_eco/9_eco.odb", "build/svc_top_eco/8_eco.odb", "build/svc_bank_eco/views/svc_bank_ss.lib"]

[[fault]]
name    = "scan_link_bypass"
build   = "tclsh tests/faults/scan_link.tcl bypass build/svc_top_eco/final/svc_top.v"
command = "make check-scan-eco"
says    = "delays the pattern by"
needs   = ["build/svc_bank_eco/final/svc_bank.v", "build/svc_top_eco/final/svc_top.v", "build/svc_bank/4_global.log",
           "build/svc_top/logs/4_place.log"]

[[fault]]
name    = "xprop_unreset_count"
patch   = "tests/faults/xprop_unreset_count.patch"
command = "make check-xprop-eco"
says    = "xprop: unknown control output"
needs   = ["build/svc_bank_eco/synth/svc_bank.v", "build/svc_top_eco/synth/svc_top.v"]
