# ============================================================================
# settings_64x64.tcl : bank layout settings of the 64x64 derivative
# ============================================================================

source flow/bank/settings.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Six pairs of 8.36 um macros leave (W - 2.16 - 100.32) / 6 um for each pair
# channel. At 127 um a channel is 4.1 um and holds about 2 um of rows beside
# the halos; the top steps banks by 10 um strap pitches, so from about 128 um
# the die's aspect passes 2.8.
set bank_width           127.0

# Repair, the clock tree's 24 gates and buffers and the hold cells take 15%
# of the cells: at release 3.1's 11% the routed bank stood at 54.3%.
set growth               1.15

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Six facing pairs, two quarters of one column each, and 24 clock gates
set macro_master         fakeregfile_64x64
set macro_pairs          6
set macro_clock_gates    24
set m5_in_channels       1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Sign-off feeds the bank at the top on an M6 strap at the bank's middle
# (63.5 um, 3.5 um into a 10 um strap pitch), and 1.0 um of M6 from there to
# the nearest VDD crossing at 2.5 um took the top's VDD drop to 1.36%. With
# the top's VDD straps at 3.95 um the nearest VDD crossing and the second
# pair's VSS crossing (3.1 um) stand 0.45 and 0.40 um from the middle.
set m7_vdd_offset        3.95
