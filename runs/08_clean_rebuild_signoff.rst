.. ============================================================================
.. 08_clean_rebuild_signoff.rst : full sign-off from a clean checkout
.. ============================================================================

==================================================
Run 08: both levels rebuilt from a clean checkout
==================================================

This run shows that ``make signoff`` rebuilds every result from the committed
files alone. A fresh clone of commit 4822cb0, with an empty build folder, was
taken through synthesis, layout, GDS and hand-off views of the bank and the
top, the sign-off command on each level in turn, and the project's own
checks. The RTL is that of the freeze at commit 76cfc2d, and the later
commits changed only documents, the benches and the checks.

The run used 4 layout threads and 8 sign-off jobs and took about 34 minutes,
of which the top's sign-off took 24. Its steps reported the following lines.

::

    signoff: signoff-build passed
    SIGNOFF PASS svc_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    signoff: signoff-bank passed
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS svc_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    signoff: signoff-top passed
    signoff: checks passed
    4 passed, 0 failed

Both levels' record checks compared the run's main figures with the ones
recorded in runs 06 and 07, and every figure came out equal, to the last
digit written (setup +134.17 ps and hold +12.83 ps in the bank, setup
+81.99 ps and hold +12.14 ps at the top, 17,024 timed endpoints in the bank).
This is the first run in which the top's figures were compared with a record,
since run 07 wrote them. The layout steps therefore repeat exactly at a fixed
thread count. The routed pictures of both levels, scaled as for the
documents, came out equal pixel for pixel to the committed ones
(``svc_top.png`` and ``svc_bank.png`` under ``doc/img``), which therefore
stand for this run.

The own checks gave the figures of run 07 again.

::

    PASS  check-flat-timing  SS setup: WNS 41.1 ps, TNS 0.0 ps
    PASS  check-flat-timing  FF hold: WNS 12.1 ps, TNS 0.0 ps
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core and 133 ring samples, 0 unknown
    PASS  check-targets  utilization  bank: 52.42% of the 7421.1 um2 core
    PASS  check-targets  ir_split     svc_bank 1.01% + svc_top 1.37% = 2.38% of the supply

The following table gives the main figures against runs 06 and 07. Slack,
power and IR drop rest on the array's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 06 and 07
     - Run 08
   * - bank setup at SS / hold at FF (ps)
     - +134.2 / +12.8
     - +134.2 / +12.8
   * - top setup at SS / hold at FF (ps)
     - +82.0 / +12.1
     - +82.0 / +12.1
   * - top IR drop, VSS (%)
     - 1.37
     - 1.37
   * - top power at TT, workload (mW)
     - 403
     - 403
   * - top wire length (um)
     - 1,017,238
     - 1,017,238
   * - mutants caught, bank / top
     - 29 of 30 / 29 of 30
     - 29 of 30 / 29 of 30

The continuous-integration command (``.ci/run``) ran beside the first part
of this run in a second clean clone, with an empty home folder and only the
kit's and tools' variables set, and gave 7 passed, 0 failed. An earlier try
of it with the kit's variable unset failed late in synthesis on a missing
library, so the build now stops at once when that variable is not set.

Not run here: the protocol models (``make model``), which stand outside this
target. DRC read the sign-off command's drawn sample of windows, as in runs
06 and 07.
