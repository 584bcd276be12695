.. ============================================================================
.. 20_spare_cells.rst : spare-cell groups at both levels
.. ============================================================================

========================================
Run 20: spare-cell groups at both levels
========================================

Both levels now take spare-cell groups right after global placement
(``flow/common/spares.tcl``). A square grid is laid over the rows, each point
moves to the nearest row, and a group's cells are placed there for the
legalizer: two each of INV, NAND2, NOR2 and AND2, one each of XOR2, AOI22,
OAI22, AO21 and BUFx4, a TIELO that ties every input, and two SDFHx1 scan
flip-flops with D, SI and SE tied. Gates, tie cells and their nets are kept
from the optimizer. The flip-flops stay free, sit on ``clk`` before the tree
and so hang on its nearest leaf afterwards. At the top they stand only in the
west and east regions and the strips. Every spare's name begins with
``spare_``, which the stitch and both chain checks skip.

The grid pitch follows from the reach. No point of a square grid lies
farther than 0.71 pitch from a grid point, so 18 um in a bank and 36 um at
the top leave about 2 um for legalization within 15 and 30 um. The bank's
outline counts one group for each pitch square of row area, and its growth
factor for repair, taps and tree was set to the 11% measured once the chains
followed the clock leaves (it was 14%).

The following table gives the spares and their reach on the layouts of
commit 4343d85 (check-targets).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - svc_bank
     - svc_top
   * - groups, cells
     - 18, 288
     - 50, 776 (spare flip-flops in 38)
   * - area
     - 36.5 um2, 1.7% of the cell area
     - 92.6 um2, 2.7%
   * - farthest logic cell from a group's gates
     - 12.62 um (limit 15)
     - 27.11 um (limit 30)
   * - spare flip-flops
     - 36, all on leaf buffers
     - 76, on the lane, east and west taps' trees
   * - utilization
     - 53.33% (52.46% with the old growth factor)
     - n/a
   * - die
     - 105.840 x 72.900 um, 7,715.7 um2
     - 489.037 x 201.960 um

::

    PASS  check-targets  spares       bank: 18 groups, 288 cells (36.5 um2, 1.7% of the cell area),
          farthest of 11453 logic cells output1257 at 12.62 um from spare_17
    PASS  check-targets  spare_flops  bank: 36 spare flip-flops, clocked from leaf 36, with D, SI and SE tied
    PASS  check-targets  spares       top: 50 groups, 776 cells (92.6 um2, 2.7% of the cell area),
          farthest of 21829 logic cells _12248_ at 27.11 um from spare_18
    PASS  check-spare-prefix-fault  expected failure: 3835 of 3836 scan flip-flops on chains

The reach check failed, as it should, on a copy of the routed bank with group
``spare_7`` removed (17.38 um) and on the top with ``spare_31`` removed
(33.60 um), and the flip-flop check failed on a spare flip-flop moved onto
the clock port. The chain check passes with the spares in and fails on a
database in which one spare flip-flop has lost its prefix.

Sign-off's structure, equiv and routing checks accept the spares: their tied
inputs and open outputs raise nothing, and equivalence does not pair the
spare flip-flops, which drive nothing. Their output nets have no loads and
carry no parasitics, so the flat timing check now counts only loaded drivers
without parasitics (3,010 unloaded ones over both levels). The 36 clocked
spare flip-flops of a bank add their clock pins to the tree, which is the
main part of the bank's power rise over 1.1 (run 24).

.. image:: ../doc/img/svc_bank_placed.png

The placed bank, with the spare groups in orange.
