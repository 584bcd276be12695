.. ============================================================================
.. 21_chains_by_leaf.rst : scan chains by clock leaf with lockup latches
.. ============================================================================

=========================================================
Run 21: scan chains by clock leaf, with lockup latches
=========================================================

The top's chains were stitched by location after global placement, and most
of its registers sit in the two response queues, where each entry has its
own clock gate. A link from one entry to the next then crossed two gated
branches of one tap, and hold repair padded such links with 2,993 buffers in
run 19. After the tree, both levels now cut their chains again
(``restitch_by_clock_leaf`` in ``flow/common/scan_stitch.tcl``):

- the top's regions are walked in the order west, lower strip, spine, upper
  strip, east, each register's region read from the tap above it;
- a region is walked in 40 um bins, and within a bin the nearest leaf comes
  next, where a leaf behind another clock gate must be 20 um nearer to win;
- within a leaf the registers follow nearest first.

Chain counts, lengths, ports, domains, register strings and the limit of
1,000 stay, and the ring chain still ends on its falling-edge register. Each
chain keeps its old last register, so its path to the scan output, which
may share a repair buffer with functional loads, is never touched (run 19).

Where the two leaves of neighbours differ at FF by more than 20 ps, a
``DLLx1`` lockup latch, clocked from the launching register's leaf, joins
them. The 20 ps is the scan input's hold margin from the kit's FF Liberty:
about 38 ps from clock to QN of SDFHx1, less 11 ps of SI hold and the 8 ps
hold uncertainty. The skew is read from the fast scene, whose arrivals equal
those of a fast-only session. The latch's D hold slack at FF was +29 and
+33 ps, and its path to the next SI, launched on the falling edge, has about
4.9 ns of slack in shift. The chain tracing of the stitch, of the CI chain
check and of the scan shift check passes through latches and clock
inverters. In a copy of the bank with 2,101 latches forced in, the chain
check traced all of them and the scan shift passed with no added cycle.

The following table compares run 19's layout with that of commit 4343d85.
Hold cells are the repair's ``hold*`` cells, classed by path with
``scripts/hold_cells.tcl``. The 1.x line is the 1.0 top rebuilt from its
commit (5,380 hold cells, 3,142 on scan links, as released), classed by the
same script.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.x top
     - run 19
     - commit 4343d85
   * - top hold cells: scan link, port path, other
     - 3,142, 1,548, 690
     - 2,993, 1,169, 976
     - 105, 897, 643
   * - top hold cells, by the pin fed: data pins and outputs, bank pins and logic
     - 1,994, 244
     - 1,940, 205
     - 1,347, 193
   * - bank hold cells (scan link)
     - 406 (144)
     - 347 (111)
     - 259 (74)
   * - lockup latches, top and bank
     - 0, 0
     - 0, 0
     - 3 (on the ring chain), 0
   * - top worst hold at FF, stage report
     - +13.5 ps
     - +14.1 ps
     - +14.8 ps

::

    PASS  check-targets  hold_cells   top: 1645 hold cells, 105 scan link, 897 port path, 643 other;
          limits scan_link 300, port_path 1548, other 690
    PASS  check-targets  hold_by_pin  top: 1347 before data pins and output ports (1.x 2001),
          193 before bank pins and logic (1.x 237)
    PASS  check-scan  svc_bank: 5 chains, 3835 flip-flops, 987 shift cycles, 0 failing
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing

The run 14 count of 1.x by the pin fed (2,001 and 237) is also judged; the
rebuilt 1.x top gives 1,994 and 244 by this script, which differs from
run 14's hand count by a few cells of the last class.

Order by leaf was judged at global route. On the same tree, with and without
the re-stitch, the top's first routes overflowed on 73,760 and 75,001 edges
and its hold cells came to 2,929 and 6,078, so keeping each region's leaves
together did not cost routing, unlike the 1.x trial without region order.

.. image:: ../doc/img/svc_top.png

The routed top of release 2.0 (run 24). The figures above come from the
layouts that the text names.
