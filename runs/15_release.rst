.. ============================================================================
.. 15_release.rst : release 1.0 from a clean checkout
.. ============================================================================

============================================
Run 15: release 1.0 from a clean checkout
============================================

A fresh clone of commit 7dce733, with an empty build folder, was taken
through ``make signoff`` at 4 layout threads and 8 sign-off jobs. The target
now builds both levels from sources to GDS and their hand-off views (``make
views``, every readback passed), runs ``signoff run --release`` on the bank
and then on the top, and runs the own checks. It took 35 minutes and gave
the following lines.

::

    signoff: signoff-build passed
    PASS  goals        1 of 1 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS svc_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    signoff: signoff-bank passed
    PASS  goals        5 of 5 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS svc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    signoff: signoff-top passed
    PASS  check-flat-timing  SS setup: WNS 41.0 ps, TNS 0.0 ps, 104 drivers without parasitics
    PASS  check-flat-timing  SS hold: WNS 36.3 ps, TNS 0.0 ps, 104 drivers without parasitics
    PASS  check-flat-timing  FF hold: WNS 14.1 ps, TNS 0.0 ps, 104 drivers without parasitics
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-targets  ir_split     svc_bank 1.02% + svc_top 1.38% = 2.40% of the supply, limit 3% per rail
    signoff: checks passed
    4 passed, 0 failed

Both record checks compared the run's figures with those that runs 13 and 14
wrote, and every one came out equal (setup +138.25 ps and hold +13.67 ps in
the bank, setup +95.11 ps and hold +13.52 ps at the top). The routed DEF of
each level and the top's routed picture came out equal, byte for byte, to
those of runs 13 and 14, so the pictures under ``doc/img`` and the figures of
those records stand for the release.

The clone had no copy of the locked limits beside it, so its lock check had
nothing to compare (not applicable). The same ``signoff run --release`` of
each level in the working copy, on the same layouts and with the lock beside
it, gave the following lines, with the lock compared and passed.

::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The workload figures of run 10 came out unchanged at both levels, on the RTL
and on the routed netlists: 2.0 operations and 1.0 wake per cycle, latency 9
cycles for every request.

Not run here: the protocol models (``make model``) and the mutant proofs
(``make check-mutants``), which stand outside this target. DRC read the
sign-off command's drawn sample of windows.
