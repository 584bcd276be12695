.. ============================================================================
.. 27_release_2_1.rst : release 2.1 from a clean checkout
.. ============================================================================

==========================================
Run 27: release 2.1 from a clean checkout
==========================================

Release 2.1 is commit 116b3a0. A clean clone of it, with the locked files
beside it, ran ``make signoff`` (91 minutes). It laid out both 2.0 levels
from sources to GDS and hand-off views and read every view back, passed
``signoff run --release`` on ``svc_bank`` and ``svc_top`` and the own checks,
then applied the patches, made the ECO at both levels on the routed 2.0
databases, read back the views of the ECO bank and of the top with ECO banks,
passed ``signoff run --release`` on ``svc_bank_eco`` and ``svc_top_eco`` and
passed the own checks on the ECO layouts. Each run compared the lock and the
records of ``runs/signoff.csv``.

::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: checks passed
    PASS  check-eco-lef  the ECO bank's LEF equals the 2.0 bank's
    SIGNOFF PASS svc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS svc_top_eco: 32 passed; not applicable: antenna, rebuilt
    signoff: checks-eco passed
    8 passed, 0 failed

All four routed DEFs equal those of the working build that runs 24 and 26
read, byte for byte. The ECO bank's LEF equals the 2.0 bank's, and all 24
readbacks passed (twelve for 2.0, twelve for 2.1).

Own checks on the ECO layouts
=============================

::

    PASS  check-flat-timing  SS setup: WNS 13.0 ps, TNS 0.0 ps
    PASS  check-flat-timing  SS hold: WNS 31.7 ps, TNS 0.0 ps
    PASS  check-flat-timing  FF hold: WNS 15.1 ps, TNS 0.0 ps
    PASS  check-scan  svc_bank: 5 chains, 3835 flip-flops, 987 shift cycles, 0 failing
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core and 133 ring samples, 0 unknown
    PASS  check-targets  spares  bank: 18 groups, 11 used as listed, 18 tie nets, reach 12.62 um
    PASS  check-targets  spares  top: 50 groups, 6 used as listed, 50 tie nets, reach 27.00 um
    OPEN  check-targets  power   svc_bank_eco: 49.774 mW; pending as target-power-svc_bank
    OPEN  check-targets  power   svc_top_eco: 405.044 mW; pending as target-power-svc_top
    PASS  check-targets  ir_split  svc_bank_eco 0.65% + svc_top_eco 1.22% = 1.87%

The sign-off figures equal run 26's: the bank +162.5 ps setup at SS and
+15.7 ps hold at FF, no cell changed and 26 nets rerouted; the top +63.4 ps
and +14.9 ps, six cells added and 35 nets rerouted. Both ECO configurations'
planted faults failed their checks as they must, among them the spare list
one short and the flat check with slowed bank outputs. The two power rows
are those of 2.0, whose base layers 2.1 keeps. CI passed on commit 116b3a0
in a clean clone with an empty home folder: 11 steps in 856 s, both ECO
configurations' bench and mutants among them.

Paths through the change
========================

``make paths-eco`` timed the worst path through the output of every used
spare and new cell, at SS for setup and at FF for hold, on the sign-off
runs' layouts and parasitics of run 26, whose DEFs equal these. The
following table gives the worst of each place.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Place
     - Setup at SS, cell and path
     - Hold at FF, cell and path
   * - Top request hash (new cells)
     - +63.4 ps, ``eco_hash1_0``, ``req1_data[49]`` to ``bus1_sel[3]``
     - +39.6 ps, ``eco_hash0_0``, ``req0_data[24]`` to ``bus0_sel[0]``
   * - Top acknowledge (spares)
     - +319.0 ps, ``spare_15_nor2_0`` and ``spare_15_ao21_0``,
       ``out_word[54]`` to ``wt_ack_q[6]``
     - +125.5 ps, ``spare_15_xor2_0``, ``out_word[55]`` to ``wt_ack_q[3]``
   * - Bank write-through address (spares)
     - +459.8 ps, ``spare_11_xor2_0``, ``u_wt.head[0]`` to ``word[34]``
     - +60.1 ps, ``spare_17_xor2_0``, entry 3's ``tag[14]`` to ``word[32]``
   * - Bank wake entry address (spares)
     - +627.3 ps, ``spare_17_nor2_0`` and ``spare_17_ao21_0``,
       ``result_tag[16]`` to entry 0's ``data[162]``
     - +68.0 ps, ``spare_16_ao21_0``, ``result_tag[11]`` to entry 1's
       ``data[160]``

Not run for 2.1
===============

The protocol models and the mutant proofs (``make model``,
``make check-mutants``) were not run again, since the protocol and the
surviving mutants are those of 2.0. The bank's change was not tried with
new cells, and the top's request hash was not tried with spares of groups
farther than 12 um.
