# =============================================================================
# svc_bank_64x64.toml : sign-off configuration of the 64x64 derivative's bank
# =============================================================================
include = ["signoff/svc_bank_64x64.limits.toml", "signoff/svc_bank_64x64.power.toml"]
design  = "designs/svc_bank_64x64.json"
patience = 2

[files]
synth = "build/64x64/svc_bank/synth/svc_bank.v"
def   = "build/64x64/svc_bank/final/svc_bank.def"
gds   = "build/64x64/svc_bank/final/svc_bank.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/svc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svc_bank_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every bank port is registered next to its pin. Of the 1,000 ps core period
# the top takes 600 ps for its register and wire into the bank and 600 ps from
# the bank's output register to its own, which leaves each bank port path
# 365 ps after the 35 ps uncertainty (specification, section 17).
[[timing.port]]
name     = "ring_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "scan_*"
modes    = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# -----------------------------------------------------------------------------
# Energy
# -----------------------------------------------------------------------------
# Energy of the standard cells per cycle, without the macros' Liberty and
# added power, at most 115% of release 3.1's 2.48 pJ, since the derivative
# adds twelve macro clock gates and the first stage of the depth mux.
[[goal]]
figure = "cell_energy_per_cycle_pj"
value  = "(power_mw - macro_power_mw) * period_ns"
max    = 2.85

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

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
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on scan links whose capturing flip-flop's clock leaf is later, at the fast corner, than the launching one's by more than the scan input's hold margin; each is transparent while clk is low and clocked from the launching flip-flop's leaf (specification, section 13)"

[[allow]]
what   = "unread_input"
names  = ["req0_word[24]", "req0_word[25]", "req0_word[26]", "req1_word[24]", "req1_word[25]", "req1_word[26]"]
reason = "address bits 2 to 0 of the request word: the bank rebuilds them from its bank number and the tag, since the hash makes them a function of both"

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["ring_request", "u_ring.settings_toggle"]
reason = "toggles from the ring: the TAP's counter snapshot request and the segment's settings update"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_seen"]
reason = "toggle from the core: the acknowledge of a counter snapshot"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot"]
to     = ["u_ring.copy"]
reason = "the counter snapshot is held in clk from its request until the acknowledge toggle has crossed and loads the ring copy"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.settings_ring"]
reason = "settings held in ring_clk from an update until the settings toggle has crossed and loads them in clk"

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------
[[fault]]
name    = "array_no_forward"
patch   = "tests/faults/array_64x64_no_forward.patch"
command = "make VARIANT=64x64 ci-array"
says    = "ARRAY LOCKSTEP FAIL: read data differs from the model"

[[fault]]
name    = "scan_link_cut"
build   = "tclsh tests/faults/scan_link.tcl cut build/64x64/svc_bank/final/svc_bank.v"
command = "make VARIANT=64x64 check-scan-bank"
says    = "does not return the pattern"
needs   = ["build/64x64/svc_bank/final/svc_bank.v"]
