# ============================================================================
# settings_route.tcl : bank settings from the clock tree to routing
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree's upper levels run. The skew
# bound keeps every port register well within sign-off's window of the mean
# arrival, and the slew aim lies below the clock pins' limit of 60 ps. The
# macros' clock gates hang on the register tree two levels above its leaves
# and then move up until the macros are clocked clock_macro_lead (slow corner)
# ahead of the ungated registers: so they need fewer hold buffers on their
# 50 ps input hold, and their read data comes earlier. Other gates more than
# clock_gate_late behind those registers are lifted and padded back to them.
set clock_layer          M5
set clock_routing_layers M4-M6
set clock_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer    BUFx12f_ASAP7_75t_R
set clock_macro_buffer   BUFx12f_ASAP7_75t_R
set clock_macro_lift     2
set clock_macro_lead     30
set clock_gate_late      8
set clock_root_fix       BUFx4_ASAP7_75t_R
set clock_max_skew       30
set clock_max_slew       45

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Slack kept in hand for routing and extraction. The hold margin leaves about
# 10 ps at sign-off, of which flat timing of the top takes 4 to 6 ps.
set setup_margin         20
set hold_margin          17

# The kit's delay cells, barred with the other thin cells, give three times a
# small buffer's delay in the same area. They are freed for hold padding
# alone, so that no logic path is sized down to them.
set hold_cells           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing keeps a quarter of each layer's tracks for the detailed
# router, as the platform does. Fill holds only plain filler cells: decap
# cells placed beside routed M1 pins could break spacing.
set routing_adjustment   0.25
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
# Leaves are taken in bins of about one leaf cluster's width, and a leaf of
# another clock gate must lie this much nearer to be taken first. A link
# whose capture leaf is later than its launch leaf by more than the scan
# input's hold margin at FF gets a lockup latch. SDFHx1 at FF gives 38 ps
# from clock to QN (20 ps clock slew, 1.4 fF), less 11 ps of SI hold and the
# 8 ps hold uncertainty.
set scan_bin_width       40
set scan_gate_detour     20
set scan_lockup_cell     DLLx1_ASAP7_75t_R
set scan_lockup_skew     20
