.. ============================================================================
.. 42_release_4_1.rst : release 4.1 from a clean checkout
.. ============================================================================

=========================================
Run 42: release 4.1 from a clean checkout
=========================================

Release 4.1 is commit b786fe5. A clean clone of it, with the locked files
beside it, ran ``make signoff``: the product and then the derivative, each
from sources to GDS and hand-off views, every view read back,
``signoff run --release`` on the bank and then on the top with the lock
compared, and the own checks. The clone's layout stages had run before its
last commits, which touched records and documents alone, and ``make
signoff`` found them up to date. Every figure that rests on the macros'
typical-only view is an estimate.

Verdicts
========

::

    signoff: 3.1 signoff-build passed
    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 3.1 signoff-bank passed
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 3.1 signoff-top passed
    signoff: 3.1 checks passed
    signoff: 64x64 signoff-build passed
    SIGNOFF PASS svc_bank_64x64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 64x64 signoff-bank passed
    SIGNOFF PASS svc_top_64x64: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 64x64 signoff-top passed
    signoff: 64x64 checks passed
    8 passed, 0 failed

The run took 76 minutes with the layout stages up to date. All four
configurations give SIGNOFF PASS at the release bars with the lock and the
records compared, every hand-off view of both designs reads back, and each
level's netlist equals its synthesized netlist. The own checks pass on both
designs; the pending targets are printed OPEN within their rows' bounds.
Lines of the own checks, the product first and the derivative second:

::

    PASS  check-flat-timing  func SS setup: WNS 49.1 ps / 31.7 ps
    PASS  check-flat-timing  func FF hold: WNS 10.3 ps / 14.8 ps
    PASS  check-flat-timing  shift SS setup: WNS 313.1 ps / 301.4 ps
    PASS  check-flat-timing  shift FF hold: WNS 10.3 ps / 14.8 ps
    PASS  check-scan  svc_top: 46 chains, 35174 / 35190 flip-flops, 0 failing
    OPEN  check-targets  hold_cells   bank: 468 / 621 hold cells; pending, within the bounds 468 / 621
    PASS  check-targets  hold_cells   top: 798 hold cells (product)
    OPEN  check-targets  hold_cells   top: 2201 hold cells, 115 scan link, 477 port path, 1609 other (derivative)
    PASS  check-targets  clock_skew   clk at SS: svc_top's own 4268 registers span 43.6 / 44.3 ps, limit 60 ps
    OPEN  check-targets  overflow     top: 3 / 1 gcell edges over the adjusted capacity
    PASS  check-targets  ir_split     svc_bank 0.36% + svc_top 0.66% = 1.01% / 0.55% + 1.07% = 1.62%
    PASS  check-macro-clocks  12 / 24 array clock pins, each through a gate of its own

Repeatability
=============

The synthesized netlists and the placed, global-route and final DEFs of
both levels of both designs are byte-identical to those of the working
build that run 41 signed off.

Power
=====

The following table gives sign-off's power at TT in the workload by group,
in mW at 1 GHz (pJ a cycle), for a bank and for the top's own cells of each
design, from ``scripts/power_breakdown.py`` on run 41's sign-off reports. The
idle figures come from ``signoff run ... --only power`` on the idle
configurations, over the ring run's window of 358 cycles.

================================== ======= ========== ======== ==========
Group                              Product Derivative Product  Derivative
                                   bank    bank       top own  top own
================================== ======= ========== ======== ==========
Array macros, Liberty part         3.39    4.16
Array macros, added power          21.18   42.36
Registers                          1.07    1.08       3.02     3.04
Clock network                      0.94    0.97       2.32     2.24
Clock gates                        0.02    0.03       0.03     0.03
Hold cells                         0.02    0.02       0.04     0.10
Combinational cells                0.21    0.24       2.26     2.51
Total                              26.82   48.86      7.69     7.92
Idle                               23.64   45.66      4.63     4.59
================================== ======= ========== ======== ==========

The block draws 222.27 mW (product) and 398.82 mW (derivative) in the
workload, and 193.8 and 369.9 mW idle (the top's own cells and eight idle
banks).

Continuous integration
======================

CI ran on commit 7152d49 in a clean clone with an empty home folder: 19
steps passed, none failed, in 12 minutes 10 seconds. The new steps are the
directed merge test of each design.

Not checked
===========

``make check-mutants`` is not part of ``make signoff``; its gate-enable
mutants were run outside it on both designs' mended sources (the RTL of
commit ec96d9d, all caught: 9 on the product, 13 on the derivative), and its
four proofs were not run again. No signed-off mode times ``scan_en``.
