# =============================================================================
# svc_bank_eco.toml : sign-off of the bank after the hash ECO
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
# Metal-only ECO on the routed 2.0 bank
# -----------------------------------------------------------------------------
[frozen]
start  = "build/svc_bank/final/svc_bank.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
reason = "address bits 27 to 25 join the bank field in metal alone: spare gates are rewired where they stand, so every cell, fill included, the clock tree, the pins and the outline stay as the routed 2.0 bank and the top's views have them"

# No cell changes. The script edits 26 nets: the six leaf nets whose loads
# move, the six nets of the new terms, the output nets of the eleven spares
# it uses and the three tie nets that they leave. Ten more are allowed for
# neighbours that the router rips up and routes again, since that number
# follows the crowding around the spares, not the size of the change.
[[goal]]
figure = "cells_added"
max    = 0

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
max    = 36

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------

[[fault]]
name    = "scan_link_cut"
build   = "tclsh tests/faults/scan_link.tcl cut build/svc_bank_eco/final/svc_bank.v"
command = "make check-scan-bank-eco"
says    = "does not return the pattern"
needs   = ["build/svc_bank_eco/final/svc_bank.v", "build/svc_bank/4_global.log"]

# The spare check on the ECO bank, with its list of used spares one short.
[[fault]]
name    = "spare_list_short"
build   = "sed -i '2d' build/svc_bank_eco/eco_spares.rpt"
command = "make check-targets-layout-eco"
says    = "used but not listed"
needs   = ["build/svc_bank_eco/9_eco.odb", "build/svc_bank_eco/eco_spares.rpt", "build/svc_top_eco/8_eco.odb",
           "build/svc_top_eco/eco_spares.rpt"]
