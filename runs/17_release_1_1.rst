.. ============================================================================
.. 17_release_1_1.rst : release 1.1 from a clean checkout
.. ============================================================================

============================================
Run 17: release 1.1 from a clean checkout
============================================

A fresh clone of commit e50f9ae, with an empty build folder and the locked
limits beside it, was taken through ``make signoff`` at 4 layout threads and
8 sign-off jobs. The target builds release 1.0 from its sources to GDS and
hand-off views, runs ``signoff run --release`` on the bank and the top and the
own checks, and then builds release 1.1: the patched sources, the ECO on the
routed 1.0 bank, its views and GDS, the top's GDS and views with the ECO
bank, ``signoff run --release`` on both ECO configurations and the own checks
on the ECO layouts. It took 88 minutes and gave the following lines.

::

    signoff: signoff-build passed
    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: signoff-bank passed
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: signoff-top passed
    signoff: checks passed
    signoff: signoff-build-eco passed
    SIGNOFF PASS svc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: signoff-bank-eco passed
    SIGNOFF PASS svc_top_eco: 32 passed; not applicable: antenna, rebuilt
    signoff: signoff-top-eco passed
    signoff: checks-eco passed
    8 passed, 0 failed

Every lock check compared the project's limits with the locked ones and
passed, and every record check compared the run's figures with
``runs/signoff.csv`` and passed (20 and 21 items at each level). The ECO
bank's lines, with its own figures:

::

    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    cells_added=219 cells_removed=2 cells_resized=9 cells_moved=0 nets_rerouted=427
    setup_slack_ns=0.096 hold_slack_ns=0.0137 mutants_percent=96.67 control_mutants_percent=100

and the ECO top's:

::

    PASS  frozen       3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       21 of 21 items passed
    setup_slack_ns=0.0951 hold_slack_ns=0.0135 power_mw=404.2 ir_drop_pct=1.385

The own checks on the ECO layouts gave flat timing +41.0 ps setup at SS,
+36.1 ps hold at SS and +14.1 ps at FF, the scan shift through the bank's 5
chains and the top's 46 with none failing, no unknown control output after
reset, and an IR split of 1.02% + 1.39% = 2.40%.

The routed DEFs of both 1.0 levels and of the ECO bank, and the ECO bank's
Liberty views, came out equal, byte for byte, to those in the working copy
that runs 13, 14 and 16 read. The GDS files differ from the working copy's
only in the first few hundred bytes of their headers, which hold the time of
writing. The workload figures are those of run 16: 2.0 operations and 1.0
wake per cycle, latency 9 cycles for every request.

CI (``.ci/run``) ran on the same commit in another clean clone, with an
empty environment but for the path, the kit's location and an empty home
folder, and 4 sign-off jobs beside this run. It passed every step, the ECO's
bench and mutants included, in 10 minutes 47 seconds.

::

    ci: ci-function passed
    ci: ci-function-eco passed
    ...
    9 passed, 0 failed

New survivor
============

The mutants check of the ECO top draws its mutants from the top's bench over
both levels' patched RTL, a draw that no earlier run made. It passed at 93.3%
of 30 (at least 85%) and 100% of 20 in control logic, and left three
survivors. Two are 1.0's listed survivors (run 11). The third is new:
``svc_wt_queue.sv:79``, bit 2 of ``pop_mask`` inverted in a bank's
write-through queue, which clears the occupied flag of entry 2 a cycle after
it is allocated and keeps later updates from merging into it. The bench's
merges and replacement guards evidently never rest on an entry 2 that has
stood for more than a cycle, so it can't tell. It is listed as open here; run 18 gives the test that catches it.

Not run here: the protocol models (``make model``) and the mutant proofs
(``make check-mutants``), which stand outside this target. DRC read the
sign-off command's drawn sample of windows.
