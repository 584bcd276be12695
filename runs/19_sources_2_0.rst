.. ============================================================================
.. 19_sources_2_0.rst : first layout from the 2.0 sources
.. ============================================================================

===========================================================
Run 19: first layout from the 2.0 sources, a moved reset tree
===========================================================

The ACQUIRE patches were applied to ``rtl/``, ``model/`` and ``tb/`` (commit
e546824), and both levels were laid out from these sources with the 1.x
flow, unchanged. The whole build, both levels to GDS and hand-off views,
took 4 minutes 18 seconds. CI passed on the commit in a clean clone (9 steps,
8 minutes 45 seconds).

The hand-off readback stopped on the bank: its routed netlist was not
equivalent to the synthesized one. A sign-off run of the bank on the same
layout (not a release run) agreed:

::

    FAIL  equiv        5 of 6 items passed, 60 s
          fail registers: 270 of 3835 registers' next states differ from the synthesised netlist
    FAIL  crossings    5 of 6 items passed, 74 s
          fail synchroniser/ring_request: ... logic between stage 1 (u_ring.u_settings_sync.capture_q)
          and u_ring.u_settings_sync.q takes u_ring.counter[1][2]
    FAIL  gatesim      12 of 24 items passed, 520 s

Netlists written from each stage and compared with the RTL located the fault
in the clock-tree stage. In the placed bank the repair buffer ``rebuffer295``
took the core reset register's output; after the tree it took the output of
``u_ring.counter[1][2]``, and with it the whole core reset tree. The 1.x
re-stitch by clock leaf reconnected the load that led from a chain's last
register to its scan output to the new last register. Here that load was a
repair buffer that also drove the reset tree, so the tree moved with it. The
1.0 netlist had no such shared buffer, which is why 1.0 and 1.1 were
equivalent. The CI equivalence check reads the bank after global placement,
before the re-stitch, and passed.

The re-stitch of 2.0 (run 21) keeps each chain's last register, so its path
to the scan output is never touched. Every later layout passed the readback's
equivalence of both levels, and sign-off's equiv, crossings and gatesim.

The same build gave the 2.0 "before" figures of the following runs: 5,138
hold cells at the top (2,993 on scan links), 347 in the bank, and 25 edges
over capacity at the end of the top's global route.
