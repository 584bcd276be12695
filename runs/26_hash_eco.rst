.. ============================================================================
.. 26_hash_eco.rst : the wider bank hash on both routed 2.0 levels
.. ============================================================================

======================================================
Run 26: the wider bank hash on both routed 2.0 levels
======================================================

This run makes release 2.1's change on the working build of both routed 2.0
levels and signs it off with the record runs of ``svc_bank_eco`` and
``svc_top_eco``, at commit 3a1a791 (scripts) with the records written at
f52ca44. The bank's change is in metal alone, and the top's request hash
takes six new cells after run 25 (*SVC Specification*, section 16).

The changes
===========

In the bank, ``flow/bank/eco.tcl`` joined the new terms at the wake entry's
leaves fed by ``result_tag[13:11]`` and at the D nets of ``word``'s address
bits 2 to 0, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Place
     - Form
     - Group, distance
     - Spares
   * - wake entry a[0]
     - AO21 and NOR2 (XNOR)
     - 16, 3.3 um
     - ``spare_16_nor2_0``, ``spare_16_ao21_0``
   * - wake entry a[1]
     - XOR2 and INV (XNOR)
     - 16, 3.2 um
     - ``spare_16_inv_0``, ``spare_16_xor2_0``
   * - wake entry a[2]
     - AO21 and NOR2 (XNOR)
     - 17, 9.0 um
     - ``spare_17_nor2_0``, ``spare_17_ao21_0``
   * - write-through a[0]
     - XOR2
     - 17, 7.5 um
     - ``spare_17_xor2_0``
   * - write-through a[1]
     - AOI22 and two INV
     - 17, 7.7 um
     - ``spare_17_inv_0``, ``spare_17_inv_1``, ``spare_17_aoi22_0``
   * - write-through a[2]
     - XOR2
     - 11, 25.7 um
     - ``spare_11_xor2_0``

At the top, ``flow/top/eco.tcl`` added ``eco_hash0_0`` to ``eco_hash1_2``
(``XOR2x2``) on the leaves of run 25, legalized within about a micron of
their leaf gates while every other cell was locked, and made the acknowledge from the
same six spares as run 25. The bank's DEF differs from 2.0's in the 26 nets
that the script edited, on M1 to M6; the top's in the 32 edited and three
neighbours, on M1 to M7. Detailed routing left no violation at either level.

Sign-off
========

Both record runs passed.

::

    SIGNOFF PASS svc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS svc_top_eco: 31 passed; not applicable: antenna, rebuilt, record

The following table gives their figures against 2.0's (run 24).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - bank 2.0
     - bank 2.1
     - top 2.0
     - top 2.1
   * - Setup at SS
     - +158.9 ps
     - +162.5 ps
     - +97.4 ps
     - +63.4 ps
   * - Hold at FF (SS)
     - +16.2 (+36.1) ps
     - +15.7 (+39.9) ps
     - +14.9 (+33.1) ps
     - +14.9 (+33.0) ps
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 6, 0, 0, 0
   * - Nets rerouted (ceiling)
     - n/a
     - 26 (36)
     - n/a
     - 35 (42)
   * - Static IR drop, worst rail
     - 0.65%
     - 0.65%
     - 1.22%
     - 1.22%
   * - Power at TT in the workload
     - 49.757 mW
     - 49.774 mW
     - 404.81 mW
     - 405.04 mW
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 96.7% / 100%
     - 96.7% / 100%
     - 96.7% / 100%

The cause of the bank's 3.6 ps of setup gained was not looked into. Both
mutant draws took logic of the changed units (the write-through queue, the
port logic and ``svc_pkg``), among them the new term of the request hash
(``req1_data[50]`` stuck at 0), which the backpressure run caught. The survivors are the two of 2.0: the ring-side
synchronizer's reset value in the bank's draw and ``settings_seen`` in the
top's.

Changed paths
=============

The paths were timed by ``make paths`` on each sign-off run's layout and
parasitics (``build/paths_20`` for 2.0, ``build/paths_eco`` for 2.1).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - Setup at SS, 2.0 / 2.1
     - Hold at FF, 2.0 / 2.1
   * - Top: request pins through the hash to the ready and select registers
     - +97.4 / +63.4 ps
     - +22.0 / +24.1 ps
   * - Top: write-through register to the acknowledge register
     - +628.0 / +319.0 ps
     - +86.1 / +90.3 ps
   * - Bank: entry tag registers through the head select to ``word``'s a[2:0]
     - +751.5 / +662.7 ps
     - +54.0 / +60.1 ps
   * - Bank: ``result_tag`` to the wake entries' a[2:0]
     - +760.7 / +627.3 ps
     - +49.8 / +51.1 ps

The top's worst path now starts at the new term's pin::

    req1_data[49] (in)
    eco_hash1_0/Y (XOR2x2_ASAP7_75t_R)     56.5 ps from its B input
    ...
    u_port_in.bus1_sel[3]$_DFF_P_/D                         63.4   slack (MET)

Own checks
==========

On the ECO layouts, with their hand-off views:

::

    PASS  check-flat-timing  SS setup: WNS 13.0 ps, TNS 0.0 ps
    PASS  check-flat-timing  SS hold: WNS 31.7 ps, TNS 0.0 ps
    PASS  check-flat-timing  FF hold: WNS 15.1 ps, TNS 0.0 ps
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core and 133 ring samples, 0 unknown
    PASS  check-targets  spares       bank: ... 11 used as listed ... reach 12.62 um
    PASS  check-targets  spares       top: ... 6 used as listed ... reach 27.00 um
    OPEN  check-targets  power        svc_top_eco: 405.044 mW ...; pending as target-power-svc_top

All twelve readbacks of the ECO views passed (GDS, abstract, netlist
equivalence, SPEF, SDC and Liberty against the routed level, at both
levels). The flat check's worst path is the top's request hash, at 13.0 ps
against 42.0 ps in 2.0. The planted fault that leaves one used spare out of
the bank's list failed the spare check as it must
(``spare_16_nor2_0 is used but not listed``).

Power stays under the pending rows of 2.0 (``target-power-svc_bank`` and
``target-power-svc_top``), which the base layers carry; 2.1 adds 0.017 mW in
a bank and 0.23 mW at the top with eight banks.

The following pictures show the ECO bank, with its eleven used spares framed
in red and the unused ones in blue, and the ECO top, with its six new cells
framed in green at the west edge.

.. image:: ../doc/img/svc_bank_hash.png
   :width: 60%

.. image:: ../doc/img/svc_top_hash.png
   :width: 100%
