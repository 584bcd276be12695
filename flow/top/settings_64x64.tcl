# ============================================================================
# settings_64x64.tcl : top layout settings of the 64x64 derivative
# ============================================================================

source flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The lanes run about 17% longer than in release 3.1, with more repeaters, and
# at 3.1's 22.68 um the upper strip ended its global route 11 edges over
# capacity over banks 6 and 7. At 23.76 um the strips ended with 4 edges; with
# the VDD straps moved (below) the lower strip's east end took 15 more, and
# at 24.30 um (six rows more than 3.1's 22.68) the top ended with 6. On the
# banks of the merge mend 24.30 um left 13 edges over the lower strip's east
# half, and 24.84, 25.38 and 25.92 um left 10, 1 and 1. With the request
# words' lead below, 25.38 um left the port path from req0_valid 1.7 ps short
# at SS in flat timing, and 25.92 um routes with 40 ps in hand.
set strip_height         25.92

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The request words' port registers lead the top's other registers by 5 ps
# at the fast corner. Balanced at the slow corner, as in release 3.1, their
# lead of 14 ps there came out 1.4 ps late at the fast corner, and they took
# 700 hold cells (3.1: 385, also 0.7 ps late at the fast corner). A lead of
# 15 ps at the fast corner became 29 ps at the slow one, beyond the 60 ps
# span of the top's registers. On the banks of the merge mend the 5 ps lead
# left 2,201 hold cells with 25.92 um strips (2,042 with the 15 ps lead) and
# 1,639 with 25.38 um strips, where the span was 44.5 ps.
set port_words_lead      5.0
set port_words_corner    fast

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The port budgets are read again on the global routes, so that the wake
# credit input is repaired against sign-off's reference register. With the
# request words' 5 ps lead, sign-off's reference at FF is a request-word
# register, 5 ps ahead of the repair's, and the wake credit input missed hold
# by 1.9 ps after the repair's 12 ps margin (setup +62.1 ps at SS): it takes
# one delay cell more.
set sdc_on_wires         1
set hold_pads            {u_east.u_wake_credit.returned_q$_DFF_P_/D}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# VDD straps over each bank at the offset that the bank's settings give its
# supply points (m7_vdd_offset): see flow/bank/settings_64x64.tcl.
set bank_vdd_x           3.95
