# ============================================================================
# settings.tcl : layout settings of the bank partition
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized from the synthesized area so that cells, taps and macros
# fill 53% of it after scan, repair and the clock tree. Scan twins add their
# own area, and repair, taps and the tree are taken as 11% of the cells, as
# measured once the chains follow the clock leaves and need little hold
# padding.
set utilization          0.53
set utilization_margin   0.03
set growth               1.11
set aspect               [expr {105.0 / 72.0}]
set core_margin          1.08
set width_step           0.432
set height_step          0.54

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Three facing pairs stand on the south edge, one 64-bit column slice each,
# and each macro clock pin has a gate of its own.
set macro_master         fakeregfile_128x64
set macro_pairs          3
set macro_clock_gates    12
set macro_halo           1.0
set macro_back_gap       0.0
set m5_in_channels       0

# ----------------------------------------------------------------------------
# Rows, taps and pins
# ----------------------------------------------------------------------------
set site                 asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25
set pin_layer            M5
set pin_depth            0.192

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M6
set supply_layer         M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by clock domain, as scan port indices, at most 1,000 flip-flops each.
set scan_chains          {clk {0 1 2 3} ring_clk {4}}
set scan_chain_limit     1000
set scan_enable_port     scan_en
set scan_enable_fanout   16
set scan_buffer          BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A group stands on each point of a square grid over the rows. No cell of a
# square grid lies farther than 0.71 pitch from a point, so 18 um keeps every
# cell within the 15 um reach with about 2 um for legalization.
set spare_pitch          18.0
set spare_gates          {
    INVx1_ASAP7_75t_R    2
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    AND2x2_ASAP7_75t_R   2
    XOR2x2_ASAP7_75t_R   1
    AOI22x1_ASAP7_75t_R  1
    OAI22x1_ASAP7_75t_R  1
    AO21x1_ASAP7_75t_R   1
    BUFx4_ASAP7_75t_R    1
}
set spare_tie            TIELOx1_ASAP7_75t_R
set spare_flop           SDFHx1_ASAP7_75t_R
set spare_flops          2
set spare_clock_gate     ICGx1_ASAP7_75t_R
set spare_clock          clk
set spare_flop_regions   {}
