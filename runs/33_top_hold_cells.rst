.. ============================================================================
.. 33_top_hold_cells.rst : the top's hold cells traced and its global route
.. ============================================================================

=========================================================
Run 33: the top's hold cells traced, and its global route
=========================================================

Release 3.0's top holds 1,958 hold cells (2.0: 1,731) and ends its global
route with 3 edges over capacity. This record traces the cells to the paths
that they serve, gives the fixes and each layout that judged them, and the
attempts on the edges over capacity. Each layout below was judged after
global route, or after routing where it says so, with the router's own
estimate of setup at SS and hold at FF.

Trace of the 3.0 top
====================

A script walked each hold cell's chain to the pin that it feeds and back to
the register or port that drives it, on run 30's routed top, and timed both
ends at FF.

- Scan links: 263 scan inputs take 277 cells. 195 of them are links between
  registers of one clock leaf, 1.3 um apart on average, with the capture
  clocked between 20 ps before and 20 ps after the launch. 152 are links
  from one ``SDFHx4_ASAP7_75t_L`` to another, and 187 cells sit on links
  launched by the wake port registers ``u_east.wake_data``, 189 of which the
  setup repair had sized up to ``SDFHx4`` in LVT for its 60 ps margin. Their
  paths to the ports keep 72.6 ps and more at SS. Release 2.0 had 86 such
  registers in LVT, and only 5 hold cells on links within a leaf.
- Port registers: 501 cells stand before the 256 registers of the two
  request words, two a bit. Their inputs have a minimum delay of 0 from the
  mean clock arrival, and they were clocked 4 ps after that mean at FF.
- Before logic: most of the 945 cells before gate inputs feed the same
  registers' enable muxes and the select registers from the same inputs.
  The count fell to 287 once those registers were clocked earlier.
- After routing, with sign-off's parasitics, the cells' ends keep 10 to 70
  ps of hold slack, about 420 cells at 50 ps and more.

Trials
======

The following table gives each layout. A, C and D ran on 3.0's bank views,
the rest on the 3.1 bank's.

=========================================================== ===== ==== ========== ======= ========= ========
Layout                                                      Total Scan Port+other Edges   Setup, ps Hold, ps
=========================================================== ===== ==== ========== ======= ========= ========
3.0 (run 30)                                                1,958 277  1,681      4 / 3   +23.3     +12.5
A: wake registers kept, hold repaired at global route only  1,632 69   1,563      15 / 12 +20.4     +1.2
C: wake kept, hold repaired on global-route parasitics      2,171 98   2,073      30 / 15 -15.4     +13.4
D: wake kept, request words on an early tap (40 ps)         1,332 103  1,229      25 / 10 +27.0     +4.1
D on the 3.1 bank, routed                                   1,077 93   984        35 / 23 +54.2     +14.5
D, wake registers free                                      1,260 107  1,153      7 / 31  n/a       n/a
D, cells padded around the repair's cells                   1,077 93   984        35 / 41 +29.2     +14.3
D, soft blockage at the spine's east end                    1,031 87   944        3 / 14  +9.6      +12.1
D, soft blockages at the spine's and lanes' ends, routed    731   96   635        10 / 8  +57.0     +13.9
as above, words 15 ps early, synchronizers together, routed 1,483 95   1,388      4 / 4   +21.4     +12.2
final: as above, spine words gated, routed                  1,289 96   1,193      0 / 1   +49.0     +11.5
=========================================================== ===== ==== ========== ======= ========= ========

Edges are those over the adjusted capacity before and after the repair on
global routes; setup and hold are the router's at the end of global route,
or after detailed routing where the layout says routed.

The hypothesis that the clock-tree stage's repair on placement parasitics
padded paths that routing then delays was not borne out: repaired on
global-route parasitics (C), the top took more cells, not fewer, and moving
the whole repair to global route (A) left it short of its margin. Neither is
kept. The causes that hold are the wake registers' size and the request
words' clock, and the fixes kept are those of D: the wake port registers keep
their synthesized size, and the request words take a tap of their own ahead
of the others.

Sign-off then failed the 40 ps lead: its port-skew check found the request
words at 0.391 ns against the mean of 0.444 ns at SS (at most 50 ps), so the
lead is 15 ps. It also failed crossings, on a lockup latch after the east
ring's acknowledge synchronizer's first stage; the restitch now keeps each
synchronizer's two stages together. The final layout carries both, and its
hold cells stay within 2.0's bounds by class.

Edges over capacity
===================

On the 3.1 bank views the 3.0 scripts with the hold fixes ended at 23 edges,
all 26 before the repair at the spine's east end (x 443 to 446 um, y 96 to
108 um), where every spine signal turns into the east region between the
last column's banks. Padding the repair's cells made it 41. A soft blockage
across the spine's east end kept placed cells out of that mouth and left 3
edges before the repair and 14 after, with the rest in the strips along the
merged lanes' way east; soft blockages across the lane regions' east ends
left 8. The final layout has none before the repair and ends at 1. The goal
of 0 edges is missed after these attempts and 3.0's four; it stays pending
as ``target-top-overflow``.
Detailed routing has been clean in every layout.

Energy of the top's own cells
=============================

With the hold fixes the top's own cells drew 8.29 mW in sign-off's workload
against the goal of 3.0's 8.26 mW: the clock network rose from 2.18 to 2.41
mW (the request words' tap, and taps padded to the later bank clocks), while
the registers fell from 3.42 to 3.30 mW. The mid-spine copies of the two
eastbound request words (256 registers) loaded in every cycle, though an
eastern bank reads a word only under its select, which moves with it; they
now sit behind two clock gates on a tap of their own. The locked bench's
twelve runs, coverage and the mutant draw passed on the changed RTL in
sign-off. The final top draws 7.74 mW of its own (registers 3.03, clock
network 2.31, combinational cells 2.30 mW), 224.14 mW with its eight banks.

Sign-off of the final top passed every check but ``levels``, which found the
bank's report older than the top's RTL change; the release run signs both
levels off in order:

::

    PASS  goals        8 of 8 items passed, 0 s
    fail svc_bank: build/signoff/svc_bank/report.json says PASS, but changed since: rtl/top/svc_request_bus.sv, rtl/top/svc_top.sv
    SIGNOFF FAIL svc_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

Setup at SS is +49.0 ps, hold at FF +2.6 ps (the wake credit input), the
static drop 0.65% on VSS and 0.60% on VDD. By the same trace as for 3.0,
385 of the final top's 1,289 hold cells stand before the request-word
registers (3.0: 501), which the locked minimum input delay of 0 calls for,
and 1 on a scan link launched by a wake port register (3.0: 187). Flat timing with the eight banks:
setup +44.9 ps at SS, hold +40.8 ps at SS and +6.5 ps at FF.

Repeatability
=============

The global-route stage, run twice on the same database at four threads, gave
byte-identical DEFs, and four syntheses of the bank gave one netlist. The
spread of the table's edge counts comes from changed inputs: each change of
the clock-tree stage moves the repair's cells, and the edges over capacity,
one track each, follow them.
