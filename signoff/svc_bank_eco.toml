# =============================================================================
# svc_bank_eco.toml : sign-off of the bank after the ACQUIRE ECO
# =============================================================================
include = ["signoff/svc_bank.limits.toml", "signoff/svc_bank.power.toml"]
design  = "designs/svc_bank_eco.json"
patience = 2

[files]
synth = "build/svc_bank_eco/synth/svc_bank.v"
def   = "build/svc_bank_eco/final/svc_bank.def"
gds   = "build/svc_bank_eco/final/svc_bank.gds"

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
# Every bank port is registered next to its pin. Of the 1,176 ps core period
# the top takes 700 ps for its register and wire into the bank and 600 ps from
# the bank's output register to its own, which leaves each bank port path at
# least 440 ps (input) and 540 ps (output) after the 35 ps uncertainty.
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
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.600]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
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
# ECO on the routed 1.0 bank
# -----------------------------------------------------------------------------
[frozen]
start  = "build/svc_bank/final/svc_bank.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_10793_", "_10796_"]
reason = "ACQUIRE is added as an ECO on the signed-off 1.0 bank: its ports, pins, outline and clock tree stay as the top's views have them, and no start cell moves. The two inverters that gave bits 0 and 3 of the row opcode to the result register and the decode are removed, replaced by gates of the effective opcode"

# The ceilings follow the change's size. Added: four decodes of three gates,
# 64 forcing gates, two compares of 63 gates, two selects and their inverter,
# and 12 gates of the effective and result opcodes make 219, with a tenth
# more for repair. Removed: the two inverters above. Resized: the 32
# row_expected registers at most, each upsized in place. Rerouted: the 390
# nets created or edited, and a tenth more that the router moves.
[[goal]]
figure = "cells_added"
max    = 240

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 32

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 430

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------
[[fault]]
name    = "scan_link_cut"
build   = "tclsh tests/faults/scan_link.tcl cut build/svc_bank_eco/final/svc_bank.v"
command = "make check-scan-bank-eco"
says    = "does not return the pattern"
needs   = ["build/svc_bank_eco/final/svc_bank.v", "build/svc_bank/4_global.log"]
