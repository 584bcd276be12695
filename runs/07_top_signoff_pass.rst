.. ============================================================================
.. 07_top_signoff_pass.rst : full sign-off of the top and the own checks
.. ============================================================================

===============================================
Run 07: the top passes its sign-off
===============================================

The top was rebuilt from synthesis to GDS on commit 76cfc2d, on the views of
the bank of run 06, and the sign-off command ran every check on it with
``--record``. The project's own checks then ran on the signed-off layouts.
Synthesis to GDS of the top took about three minutes, and the sign-off run 30.

Sign-off
========

The run gave these lines.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS svc_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The following table gives the main figures against run 04, which ran the
timing, layout and decks groups alone. The banks are timed by their Liberty
views, whose array macros have a typical-only view, so slack, power and IR
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 07
   * - setup at SS (ps)
     - +30.1
     - +82.0, req1_data[25] to a port register
   * - hold at FF (ps)
     - +12.9
     - +12.1, inside the port 1 response queue
   * - port registers to the mean, clk at SS (ps)
     - 14.2
     - 12.7
   * - IR drop, VSS / VDD
     - 1.37% (group run)
     - 1.37% / 1.18%
   * - placed cells
     - 26,271
     - 26,085
   * - power at TT, workload (mW)
     - not run
     - 403
   * - wire length (um)
     - not run
     - 1,017,200

Global route ended with 1,515 gcell edges over their adjusted capacity by
1,544 tracks, and the router reported free tracks on all of them; the
tightest spot is 121% of what detailed routing can fill, at the spine where
the middle channel meets it, and 0.4% of the die is above 100%. Detailed
routing finished with no violation. Most of the excess lies in the spine where
the banks' pins meet it, and the largest cluster around the middle channel,
where the mid-block registers of the request buses and lanes stand within
20 um of the channel. A trial with that reach at 30 um, judged at global
route, left 1,309 edges over by 1,339 tracks but a tighter spot (128%, 0.7% of
the die above 100%) and 20.1 ps of setup slack, so it was not taken.

Own checks
==========

The checks gave these lines.

::

    PASS  check-flat-timing  SS setup: WNS 41.1 ps, TNS 0.0 ps
    PASS  check-flat-timing  SS hold: WNS 34.4 ps, TNS 0.0 ps
    PASS  check-flat-timing  FF hold: WNS 12.1 ps, TNS 0.0 ps
    PASS  check-scan  svc_bank: 5 chains, 3835 flip-flops, 987 shift cycles, 0 failing
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core and 133 ring samples, 0 unknown
    PASS  check-targets  channels     top: widest channel 11.880 um (spine), limit 12 um
    PASS  check-targets  clock        svc_top: skew 140.1 ps, insertion 511.5 ps, port skew 77.6 ps
    PASS  check-targets  ir_split     svc_bank 1.01% + svc_top 1.37% = 2.38% of the supply

Flat timing had failed before this run with -414 ps of setup and -356 ps of
hold. Its session read the SDC before it knew that the tree was built, so
every port budget counted from the ideal clock edge against registers
clocked about 290 ps later. With the tree flag set before the SDC, the port
budgets count from the mean arrival as sign-off counts them. In the flat
netlist the registers on port paths include the banks' scan flip-flops, so
the mean arrival is 540 ps against sign-off's 463 ps at the top, and input
paths read 41 ps of setup slack where sign-off reads 82. Every path through
a bank pin has positive slack: +119.8 ps setup at SS and +43.4 ps hold at
FF. The check read both levels' netlists and extracted parasitics from the
sign-off runs; 130 tie cells drive nets without parasitics.
