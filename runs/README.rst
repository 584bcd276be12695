.. ============================================================================
.. README.rst : table of layout and sign-off runs
.. ============================================================================

====
Runs
====

Each row is one run that decided something, in the order they were made. The
commit is the one whose files the run read. Slack is in ps at the slow corner
(SS) with 5% derates and 35 ps setup uncertainty; from run 13 on, the array
macros carry the corner factors of the specification, section 8. Hold is at the fast corner
(FF) where a clock tree exists, otherwise ideal. Area is the placed cell area
without macros. Figures that rest on the macros' typical-only view are
estimates. Each run has a record of its own under its number.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 1733946
     - svc_bank
     - synthesis, placement (WAKE_DEPTH 4)
     - +178
     - 0
     - +25.8 (ideal)
     - not run
     - not run
     - 1,330 (synthesis)
   * - 01
     - 8e1d866
     - svc_bank
     - synthesis, placement (WAKE_DEPTH 8)
     - +256
     - 0
     - not run
     - not run
     - not run
     - 2,094
   * - 02
     - 6febb57
     - svc_top
     - placement on placed bank views
     - +75.9
     - 0
     - not run
     - 0.08%
     - not run
     - 1,916 (synthesis)
   * - 03
     - da7c9ac
     - svc_bank
     - routed, GDS, full sign-off
     - +141
     - 0
     - +14.9
     - 0
     - 0
     - 2,163
   * - 04
     - 68624b9
     - svc_top
     - routed, GDS, sign-off groups
     - +30.1
     - 0
     - +12.9
     - 4,131 edges at global route
     - 0
     - 26,271 cells
   * - 05
     - 11d95a5
     - svc_bank
     - full sign-off, SIGNOFF PASS
     - +141
     - 0
     - +14.9
     - 0
     - 0
     - 2,163
   * - 06
     - 76cfc2d
     - svc_bank
     - rebuilt after the ring fix, full sign-off, SIGNOFF PASS
     - +134
     - 0
     - +12.8
     - 0
     - 0
     - 2,166
   * - 07
     - 76cfc2d
     - svc_top
     - rebuilt, full sign-off, SIGNOFF PASS
     - +82.0
     - 0
     - +12.1
     - 1,515 edges over adjusted capacity, all with free tracks
     - 0
     - 3,646
   * - 08
     - 4822cb0
     - both
     - clean checkout to GDS, full sign-off of each level, own checks
     - +134 / +82.0
     - 0
     - +12.8 / +12.1
     - as runs 06 and 07
     - 0
     - as runs 06 and 07
   * - 09
     - 0bf6535
     - svc_bank (array wrapper)
     - RTL lockstep against the withdrawn array, seeds 1 to 5 of 200,000
       cycles, 0 mismatches; fails with the same-row forwarding removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 10
     - 4822cb0
     - both
     - sustained workload from run 08's bench and gate-level runs: 2.0
       operations and 1.0 wake per cycle, latency 9 to 9 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 11
     - 13fb74f
     - svc_bank (mutants)
     - proofs from reset of the two mutant survivors: neither closed, one
       without an answer, one visible only in counter fields without meaning
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 12
     - e31b432
     - svc_top
     - global route with the result wires out of the spine, trials to
       detailed routing
     - +44.8
     - 0
     - +13.7
     - 8 edges, all with free tracks
     - 0
     - 24,962 cells
   * - 13
     - df19da0
     - svc_bank
     - rebuilt on the macro corner factors, full sign-off, SIGNOFF PASS
     - +138.3
     - 0
     - +13.7
     - 0
     - 0
     - 2,147
   * - 14
     - 705e5b7
     - svc_top
     - rebuilt on run 13's bank, full sign-off, SIGNOFF PASS
     - +95.1
     - 0
     - +13.5
     - 23 edges, all with free tracks
     - 0
     - 3,706
   * - 15
     - 7dce733
     - both
     - release 1.0: clean checkout to GDS and views, sign-off at the release
       bars of each level, own checks
     - +138.3 / +95.1
     - 0
     - +13.7 / +13.5
     - as runs 13 and 14
     - 0
     - as runs 13 and 14
   * - 16
     - d20b25b
     - svc_bank
     - ACQUIRE as an all-layer ECO on the routed 1.0 bank: 219 cells added,
       2 removed, 9 resized, 0 moved, 427 nets rerouted; sign-off
     - +96.0
     - 0
     - +13.7
     - not run (incremental route)
     - 0
     - 2,173.1
   * - 16
     - d20b25b
     - svc_top
     - 1.0 top with eight ECO banks: views, GDS merge, sign-off
     - +95.1
     - 0
     - +13.5
     - as run 14
     - 0
     - as run 14
   * - 17
     - e50f9ae
     - all four
     - release 1.1: clean checkout, 1.0 and the ECO to GDS and views,
       sign-off at the release bars of 1.0 and of both ECO configurations
       with the lock, own checks of both releases
     - +138.3 / +95.1; ECO +96.0 / +95.1
     - 0
     - +13.7 / +13.5; ECO +13.7 / +13.5
     - as runs 14 and 16
     - 0
     - as runs 13, 14 and 16
   * - 18
     - acd72c5
     - svc_bank_eco, svc_top_eco
     - bench case for the write-through queue survivor; both ECO
       configurations again at the release bars with the lock
     - +96.0 / +95.1
     - 0
     - +13.7 / +13.5
     - as run 17
     - 0
     - as run 17
   * - 19
     - e546824
     - svc_bank, svc_top
     - 2.0 sources with the 1.x flow; the re-stitch moved the bank's reset
       tree, equiv and crossings failed
     - +145.9 (global route stage) / not run
     - 0
     - +17.1 (global route stage) / not run
     - 0 / 25 edges
     - not run
     - 2,152 (stage) / not run
   * - 20
     - 4343d85
     - svc_bank, svc_top
     - spare-cell groups at both levels
     - +158.9 / +98.2
     - 0
     - +16.2 / +14.1
     - 0 / 4 edges
     - 0
     - 2,188 / 3,431
   * - 21
     - 4343d85
     - svc_bank, svc_top
     - chains re-stitched by clock leaf, lockup latches; hold cells by class
     - as run 20
     - 0
     - as run 20
     - as run 20
     - 0
     - as run 20
   * - 22
     - 96def5b
     - svc_top
     - clock gates of each tap balanced; skew measured flat
     - as run 20
     - 0
     - flat +12.2
     - as run 20
     - 0
     - as run 20
   * - 23
     - 7c3dd52
     - svc_top
     - edges over capacity at global route: straps narrowed at the bank
       edges, two attempts not kept; second strap pair moved for IR
     - +67.0 (stage)
     - 0
     - +13.3 (stage)
     - 11 edges (7 in run 24)
     - not run
     - n/a
   * - 24
     - 1659689
     - svc_bank, svc_top
     - release 2.0 from a clean checkout; delay cells for the top's hold
       repair, single-cycle checks on latch-launched scan links
     - +158.9 / +97.4
     - 0
     - +16.2 / +14.9
     - 0 / 7 edges
     - 0
     - 2,188 / 3,422
   * - 25
     - 6b2b7c4
     - svc_top_eco
     - the top's hash change in spare gates, timed first; flat timing
       missed by 3.1 ps
     - +49.7 (flat -3.1)
     - 0 (flat -3.3)
     - +14.9
     - 7 edges (2.0's)
     - 0
     - 3,422
   * - 26
     - 3a1a791
     - svc_bank_eco, svc_top_eco
     - the wider bank hash: the bank in spares, the top's hash in six new
       XOR2; record runs of both ECO configurations
     - +162.5 / +63.4 (flat +13.0)
     - 0
     - +15.7 / +14.9
     - 0 / 7 edges (2.0's)
     - 0
     - 2,188 / 3,423
   * - 27
     - 116b3a0
     - svc_bank, svc_top, svc_bank_eco, svc_top_eco
     - release 2.1 from a clean checkout: 2.0 rebuilt and signed off, the
       ECO at both levels, all four configurations at the release bars
     - +158.9 / +97.4; +162.5 / +63.4 (flat +13.0)
     - 0
     - +16.2 / +14.9; +15.7 / +14.9
     - 0 / 7 edges
     - 0
     - 2,188 / 3,422; 2,188 / 3,423
   * - 35
     - 8da6cf7
     - svc_bank, svc_top
     - release 3.1 rebuilt after the shared scripts changed, final DEFs
       compared byte for byte
     - as run 34
     - as run 34
     - as run 34
     - as run 34
     - as run 34
     - as run 34
   * - 38
     - 4f291c5
     - svc_bank_64x64
     - the derivative's bank, routed and signed off
     - +74.4
     - 0
     - +7.6
     - 1 edge
     - 0
     - 2,324
   * - 39
     - a659312
     - svc_top_64x64
     - the derivative's top, routed and signed off
     - +55.4 (flat +49.0)
     - 0
     - +9.2 (flat +11.4)
     - 6 edges
     - 0
     - 3,641
   * - 41
     - 54343d6, 189fcda
     - svc_bank, svc_top; svc_bank_64x64, svc_top_64x64
     - both designs laid out again after the write-through mend, with late
       gated branches padded and higher strips, and signed off
     - +69.2 / +41.8 (flat +49.1); +41.8 / +30.1 (flat +31.7)
     - 0
     - +16.0 / +10.4 (flat +10.3); +14.8 / +11.8 (flat +14.8)
     - 0 / 3 edges; 0 / 1 edge
     - 0
     - 2,210 / 3,460; 2,343 / 3,644
   * - 42
     - b786fe5
     - svc_bank, svc_top, svc_bank_64x64, svc_top_64x64
     - release 4.1 from a clean checkout, all four configurations at the
       release bars
     - as run 41
     - as run 41
     - as run 41
     - as run 41
     - as run 41
     - as run 41

Runs 28 to 34 and 38 to 41 are recorded in their records and in
``signoff.csv``; run 36 traces a path on run 34's layout, and run 37 is a
simulation.

The records are *Run 01: first synthesis and wake depth*, *Run 02: first top
placements*, *Run 03: routed bank and its first sign-off*, *Run 04: routed top
and its sign-off groups*, *Run 05: the bank passes its sign-off*, *Run 06:
ring fix across a core reset and the rebuilt bank*, *Run 07: the top
passes its sign-off*, *Run 08: both levels rebuilt from a clean
checkout*, *Run 09: the array wrapper in lockstep with the withdrawn array*
*Run 10: sustained workload on the RTL and routed netlists*, *Run 11: the
two survivors of the sign-off's mutants check*, *Run 12: result wires and the
spine at the top's global route*, *Run 13: the bank re-closed on the macro's
corner factors* and *Run 14: the top re-closed on the new bank views and
result straps*, *Run 15: release 1.0 from a clean checkout*, *Run 16:
ACQUIRE as an ECO on the routed 1.0 bank*, *Run 17: release 1.1 from a
clean checkout*, *Run 18: merges and the replacement guard on every
queue entry*, *Run 19: first layout from the 2.0 sources, a moved reset
tree*, *Run 20: spare-cell groups at both levels*, *Run 21: scan chains by
clock leaf, with lockup latches*, *Run 22: clock gates of each tap balanced
at the top*, *Run 23: edges over capacity at the top's global route*,
*Run 24: release 2.0 from a clean checkout*, *Run 25: the top's
request-hash change in spare gates, timed first*, *Run 26: the wider
bank hash on both routed 2.0 levels*, *Run 27: release 2.1 from a clean
checkout*, *Run 28: the top's request acceptance at 1 GHz, timed first*,
*Run 29: both levels laid out and signed off at 1 GHz*, *Run 30:
release 3.0 from a clean checkout*, *Run 31: the power of release 3.0
by group, idle*, *Run 32: the bank laid out with gated array clocks and
valid enables*, *Run 33: the top's hold cells traced, and its global
route*, *Run 34: release 3.1 from a clean checkout*, *Run 35: release 3.1
rebuilt after the shared scripts changed*, *Run 36: the wake credit hold of
the 3.1 top traced*, *Run 37: the derivative's array wrapper in lockstep*,
*Run 38: the derivative's bank floorplan*, *Run 39: the derivative's top laid
out*, *Run 40: release 4.0 from a clean checkout*, *Run 41: both designs laid
out again after the write-through mend* and *Run 42: release 4.1 from a
clean checkout*.
