.. ============================================================================
.. 23_top_global_route.rst : edges over capacity at the top's global route
.. ============================================================================

=====================================================
Run 23: edges over capacity at the top's global route
=====================================================

The goal of 2.0 is a global route of the top that ends with no gcell edge
over its adjusted capacity. Release 1.x ended with 23, run 19 with 25, and
the layout of commit 91d3b76, with the spares and the new chains, with 10.
Every edge was over by one track and had free tracks, and detailed routing
was clean in each. Each attempt below was judged at global route, on the
same clock tree, from the stage that it changed.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Attempt
     - Edges over
     - Kept
   * - commit 91d3b76, as built
     - 10
     - start
   * - 1: the top's M7 straps narrowed below and above the banks' result pins
     - 4
     - yes (commit 4343d85)
   * - 2: soft placement keep-outs of 3 um at the east corners of the last bank column
     - 13
     - no
   * - 3: a whole second global route after repair, rounds not cut short
     - 5
     - no
   * - second M7 pair moved to the bank's middle, for the IR drop (commit 7c3dd52)
     - 11
     - yes, the IR limit is the specification's
   * - delay cells freed for the top's hold repair (commit 2208b7a, run 24)
     - 3
     - yes
   * - single-cycle checks on latch-launched scan links in the flow (run 24)
     - 7
     - yes, a latch's link failed setup in flat timing without it

Attempt 1 took away a cause. Two edges of capacity 1 sat at the south edges
of banks 0 and 2, on result wires that come down over the bank on M7 to the
lane repeaters in the strip. Over the result pins the bank grid narrows its
M7 straps to 0.288 um, but the core grid's straps in the strips kept 0.544 um,
so a wire between two narrow straps met a wide one at the bank's edge, where
no other layer is free. The core grid now narrows the same pairs. They get
their full width back 1.2 um away from the bank edges, which left the IR drop
as it was.

The edges left were in the strips at the mouths of the bank channels and at
the four east corners of the last bank column, where the lanes of the strips
and of the spine turn into the east region, each with 13 to 27 tracks and one
over. Keeping global placement out of those corners moved the crowding into
the strips (attempt 2). A whole second route after repair let every net move
again, reached 2 edges after 23 rounds and ended at 5 (attempt 3).

The IR fix of the same day moved the second strap pair over each bank, so the
result wires' tracks over the banks moved too, and that layout ended with 11
edges. Delay cells freed for the top's hold repair took about 1,200 cells out
of the strips and the east region, and that layout ended with 3 edges. The
last change, single-cycle checks kept on the links that a lockup latch
launches (run 24), moved the repair again, and the release layout ends with
7 edges, each over by one track with free tracks. Detailed routing is clean
(sign-off's routing and DRC checks). The goal stays open, with 7 edges in the
release and 3 as the best layout seen, and is listed as pending.

::

    [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.

.. image:: ../doc/img/svc_top.png

The routed top of release 2.0 (run 24). The figures above come from the
layouts that the text names.
