.. ============================================================================
.. 34_release_3_1.rst : release 3.1 from a clean checkout
.. ============================================================================

=========================================
Run 34: release 3.1 from a clean checkout
=========================================

Release 3.1 is commit 005262b. A clean clone of it, with the locked files
beside it, ran ``make signoff`` with the default four threads: both levels
from sources to GDS and hand-off views, every view read back, ``signoff run
--release`` on the bank and then on the top with the lock compared, and the
own checks. This record holds its verdicts, the layouts' repeatability, the
known-risk paths of the top before and after, and the continuous-integration
run. Every figure that rests on the macros' typical-only view is an estimate.

Verdicts
========

::

    signoff: signoff-build passed
    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: signoff-bank passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: signoff-top passed
    PASS  check-flat-timing  FF hold: WNS 6.5 ps, TNS 0.0 ps, ...
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core, 112 ring and 660786 clock gate samples, 0 unknown, ...
    OPEN  check-targets  hold_cells   bank: 435 hold cells, ...; limit 289 in all; pending as target-bank-hold-cells
    PASS  check-targets  hold_cells   top: 1289 hold cells, 96 scan link, 703 port path, 490 other; limits scan_link 105, ...
    OPEN  check-targets  overflow     top: 1 gcell edges over the adjusted capacity by 1 tracks ...; pending as target-top-overflow
    PASS  check-macro-clocks  12 array clock pins, each through a gate of its own
    signoff: checks passed
    4 passed, 0 failed

The run took 51 minutes. Every view's readback passed, the netlists of both
levels equal their synthesized netlists, and the own checks give the same
figures as on the working build (README, release 3.1).

Both layouts repeat the working build that the records were taken from: the
final DEFs of the bank and the top are byte-identical to those of runs 32
and 33.

Known-risk paths of the top
===========================

The following table gives the top's known-risk paths of ``make paths`` on
3.0's layout (run 30) and on 3.1's, setup at SS and hold at FF, in ps.

============== ================ ================
Risk           3.0 setup / hold 3.1 setup / hold
============== ================ ================
port_input     +63.3 / +16.2    +49.0 / +15.7
bus_west       +208.5 / +62.0   +243.5 / +40.1
bus_mid        +242.2 / +126.7  +286.6 / +121.0
bus_east       +239.6 / +37.2   +254.5 / +38.0
lane_west      +205.1 / +97.9   +209.0 / +101.0
lane_east      +107.4 / +105.8  +155.6 / +98.9
request_hash   +63.3 / +16.7    +49.0 / +15.7
wt_acknowledge +446.6 / +76.7   +456.5 / +82.3
ready_inputs   +40.7 / +18.7    +54.4 / +11.0
wake_credit    +24.4 / +25.7    +85.4 / +2.6
============== ================ ================

The acceptance path (``port_input``, ``request_hash``) keeps +49.0 ps of
setup against 3.0's +63.3 ps, and the wake credit input +85.4 ps against
+24.4 ps. The wake credit input keeps only +2.6 ps of hold at FF, the top's
worst hold (3.0: +25.7 ps); its cause was not traced in this release.

Continuous integration
======================

``.ci/run`` on a clean clone of 005262b with an empty HOME passed in 8 min
20 s:

::

    ci: ci-array passed
    ci: ci-flow-bank passed
    ci: ci-early-top passed
    10 passed, 0 failed

Not run again for this record
=============================

The mutant proofs (``make check-mutants``: two of four undecided, as
listed), the protocol models (six runs passed), the gate mutants (all nine
caught) and the array lockstep (five seeds, no mismatch) ran on the sources
of commit a2b7914, whose bank and ring RTL the release keeps; the gating of
the spine's request words came after, and sign-off's bench, coverage and
mutant draw ran on it. The idle-window power ran on the layouts of runs 32
and 33, which the release run repeats: a bank 23.88 mW, the block 4.63 +
8 x 23.88 = 195.6 mW.
