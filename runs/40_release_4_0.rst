.. ============================================================================
.. 40_release_4_0.rst : release 4.0 from a clean checkout
.. ============================================================================

=========================================
Run 40: release 4.0 from a clean checkout
=========================================

Release 4.0 is commit 752a978. A clean clone of it, with the locked files
beside it, ran ``make signoff`` with the default four threads: release 3.1
and then the 64x64 derivative, each from sources to GDS and hand-off views,
every view read back, ``signoff run --release`` on the bank and then on the
top with the lock compared, and the own checks. CI ran on the same commit in
a clean clone with an empty home folder. This record holds the verdicts, the
layouts' repeatability and the derivative's power beside 3.1's. Every
figure that rests on the macros' typical-only view is an estimate.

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
    FAIL  check-targets  clock_skew   clk at SS: svc_top's own 4268 registers span 67.8 ps, insertion 461.3 ps, limit 60 ps
    signoff: 64x64 checks FAILED
    7 passed, 1 failed

The run took 95 minutes. All four configurations give SIGNOFF PASS at the
release bars with the lock compared, every hand-off view of both designs
reads back, and each level's netlist equals its synthesized netlist. The
own checks pass on release 3.1. On the derivative they pass but for one
item of the targets check: the top's own ``clk`` registers span 67.8 ps at
SS against the goal of 60 ps (run 39 gives the cause and three layouts that
meet it). The hold cells of the derivative's top and its global-route
overflow are printed OPEN on their pending rows.

Repeatability
=============

Release 3.1's synthesized netlists and its placed, clock-tree, global-route
and final DEFs of both levels are byte-identical to those of run 34, and the
derivative's are byte-identical to those of the working build that runs 38
and 39 signed off.

Own checks of the derivative
============================

::

    PASS  check-flat-timing  SS setup: WNS 49.0 ps, TNS 0.0 ps
    PASS  check-flat-timing  SS hold: WNS 24.8 ps, TNS 0.0 ps
    PASS  check-flat-timing  FF hold: WNS 11.4 ps, TNS 0.0 ps
    PASS  check-scan  svc_top: 46 chains, 35190 flip-flops, 988 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core, 112 ring and 889842 clock gate samples, 0 unknown
    PASS  check-targets  aspect       top: die 568.964 x 222.480 um, aspect 2.56, allowed 2.2 to 2.8
    PASS  check-targets  hold_cells   bank: 362 hold cells, 73 scan link, 10 port path, 279 other; limit 435 in all
    OPEN  check-targets  hold_cells   top: 1617 hold cells, 123 scan link, 500 port path, 994 other
    PASS  check-targets  slvt         block: 3300 of 125471 cells SLVT, 2.63%, limit 28%
    OPEN  check-targets  overflow     top: 6 gcell edges over the adjusted capacity by 6 tracks
    PASS  check-targets  ir_split     svc_bank 0.55% + svc_top 1.07% = 1.61% of the supply, limit 3% per rail
    PASS  check-macro-clocks  24 array clock pins, each through a gate of its own

Power
=====

The following table gives sign-off's power at TT in the workload by group,
in mW at 1 GHz (pJ a cycle), for a bank and for the top's own cells of each
design, from ``scripts/power_breakdown.py`` on the sign-off reports. The
idle figures come from ``signoff run ... --only power`` on the idle
configurations, over the ring run's window of 358 cycles.

================================== ======= ========== ======== ==========
Group                              3.1     Derivative 3.1 top  Derivative
                                   bank    bank       own      top own
================================== ======= ========== ======== ==========
Array macros, Liberty part         3.39    4.16
Array macros, added power          21.18   42.36
Registers                          1.08    1.07       3.03     3.02
Clock network                      1.16    1.11       2.31     2.33
Clock gates                        0.02    0.03       0.03     0.03
Hold cells                         0.01    0.01       0.06     0.08
Combinational cells                0.21    0.23       2.30     2.49
Total                              27.05   48.99      7.74     7.95
Idle                               23.88   45.80      4.63     4.65
================================== ======= ========== ======== ==========

The block draws 224.14 mW (3.1) and 399.85 mW (derivative) in the workload,
and 195.6 and 371.1 mW idle (the top's own cells and eight idle banks). An
idle derivative bank cannot draw less than its macros' added power and
leakage, 43.91 mW.

Continuous integration
======================

CI ran on commit 752a978 in a clean clone with an empty home folder, during
the release run: 17 steps passed, none failed, in 11 minutes 52 seconds,
against the 20-minute aim. The derivative's steps are its bench, array
lockstep, bank flow through global placement with the floorplan check and
equivalence, and early sign-off of both levels.

Not checked
===========

``make check-mutants`` (the proofs and the gate-enable mutants) is not part
of ``make signoff`` and was run on the derivative outside it (commit
62d3d42, all 13 gate-enable mutants caught). The three layouts that meet the
clock-skew goal were not signed off.
