.. ============================================================================
.. 38_bank_64x64_floorplan.rst : the derivative's bank floorplan decided
.. ============================================================================

=======================================
Run 38: the derivative's bank floorplan
=======================================

The derivative's bank holds twelve ``fakeregfile_64x64`` macros (8.36 x 28.0
um, pins on the long edge on M4) in one tier along its south edge, as six
facing pairs. Each pair holds two quarters of one column pin edge to pin edge
across a channel, the columns stand in bit order from west to east and the
quarters of a column side by side. Logic, ports and registers keep their
release 3.1 places between the tier and the north (spine) edge. The first
floorplan takes a bank width of 127 um (``bank_width`` in the derivative's
settings), where each channel is (W - 2.16 - 100.32) / 6 = 4.088 um between
macro edges and holds 2.1 um of rows between the 1.0 um halos. The M5 straps
take the pairs' period in seven pitches (2.973 um, offset 1.329 um), so one
VDD and VSS pair stands in the middle of each channel. Three layouts were
made, each through detailed routing, and each was judged at its global route
with the router's congestion report.

Layouts
=======

In the first (wrapper of commit 8baa4c8, 11% growth), synthesis flattened
the depth mux and built it from AO221 and AO332 cells that read one macro of
a pair together with another pair's data, so no cell read both macros of a
pair, and the placer spread the mux over the channels and the logic region.
The global route started 51 gcell edges over capacity, horizontal, in the
channels and over the macros beside them. In the second, the first stage is a
module of its own (``svc_pair_mux``), kept whole by synthesis, and each bit is
one AO32 cell on the pair's two macros. All 64 of each pair's cells stand in
its channel, and the global route started 6 edges over capacity. That bank
routed at 54.3% utilization, over the 53% +- 1 target, because its repair,
24 gates with their buffers and hold cells took more than release 3.1's 11%
growth. The third gives 15% growth and is kept (commit 4f291c5).

The following table gives the three layouts' figures, from the stage reports
and the targets check; sign-off ran on the third.

=================================== =============== =============== ================
Figure                              Flattened mux   Kept mux, 11%   Kept mux, 15%
=================================== =============== =============== ================
Die, um                             127.0 x 78.3    127.0 x 78.8    127.0 x 79.9
First-stage cells in their channel  0 of 384        384 of 384      384 of 384
Edges over capacity, first route    51              6               1
Edges after the repair's reroute    29              1               1
Utilization, routed                 54.59%          54.32%          53.48%
Setup at SS, router's figure        +48.7 ps        +33.6 ps        +71.1 ps
Hold at FF, router's figure         +17.9 ps        +15.8 ps        +14.2 ps
Hold cells (goal at most 435)       758             428             362
Router violations                   0               0               0
=================================== =============== =============== ================

In the kept layout each channel holds 128 tie cells (one a macro write-mask
pin), 62 to 68 AO32 cells of the first stage, the 24 gates and buffers of
its two macros' clock pins and, in four of the six channels, the OR3 cells of
the column's second stage (145 of 192 in all) and 15 to 44 registers that the
placer drew to the read data. The plan put the second stage in the logic
region; the placer takes it into the channel nearer the pair that it reads
at no cost in routing, and it is left there. The map below shows the kept
layout at its global route, one hatched square over capacity at the macro
tier's north edge.

.. image:: ../doc/img/svc_bank_64x64_congestion.png

Decision
========

The width stays at 127 um. The congestion map and the paths give no cause to
move it within the window of 121.6 to 129 um: the channels route with one
edge over capacity before repair, the first stage stands in them, and the
worst setup path (+74.4 ps at sign-off) runs from the request port to the
input register's clock gate, not through the tier. The first stage stays in
the channels, so no pair sends 128 read-data nets north.

Sign-off
========

``signoff run signoff/svc_bank_64x64.toml --record`` on the kept layout gave
``SIGNOFF PASS svc_bank_64x64: 29 passed`` (not applicable: frozen, antenna,
rebuilt, levels, record after its first run). The following table gives its
figures beside release 3.1's bank (run 34); slack, power and IR rest on the
macros' typical-only view and are estimates.

=================================== ============== ==============
Figure                              3.1 (run 34)   Derivative
=================================== ============== ==============
Setup at SS, both modes             +91.2 ps       +74.4 ps
Hold at FF, both modes              +15.1 ps       +7.6 ps
Standard cells' energy a cycle      2.48 pJ        2.47 pJ (goal 2.85)
Total power in the workload         27.05 mW       48.99 mW
Macros' Liberty power               3.39 mW        4.16 mW
Added macro power (3.53 mW each)    21.18 mW       42.36 mW
Static drop                         0.36%          0.67%, 0.55% in run 39
Die area                            7,716 um2      10,150 um2 (goal 10,500)
Utilization                         53.65%         53.48%
Hold cells                          435            362
=================================== ============== ==============

The read cycle of the known risk, at SS on sign-off's layout (``make
VARIANT=64x64 paths-bank``), keeps +288.6 ps from the input register to the
twelve macros' read enables (3.1: +365.9 ps) and +248.8 ps from the macro
read through both mux stages to the row register (3.1: +380.6 ps). The
macro clock pins are clocked at 234.5 ps (rclk, 223.8 to 240.9) and 234.9
ps (wclk) at SS, 19 ps ahead of the result registers that write them.

Not checked
===========

The second mux stage was not held to the logic region. The spare groups'
reach into the channels was judged only by the targets check on the whole
layout.
