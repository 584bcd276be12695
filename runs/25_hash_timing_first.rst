.. ============================================================================
.. 25_hash_timing_first.rst : the top's hash change in spares, timed first
.. ============================================================================

===============================================================
Run 25: the top's request-hash change in spare gates, timed first
===============================================================

Release 2.1 folds address bits 27 to 25 into the bank field (*SVC
Specification*, section 16). The top's worst setup path in 2.0 is the
request hash itself, at +97.4 ps at SS, and only two spare groups stand near
the request pins, so the top's change was made on a copy of the routed 2.0
top and timed before any patch was written. The script was
``flow/top/eco.tcl`` of commit 6b2b7c4, run on ``build/svc_top/7_route.odb``
with the 2.0 bank's views; it made all three of the top's places in spare
gates.

Choices
=======

Each bank bit of a port is the parity of request bits *b*, 19 + *b* and
22 + *b*, each a full adder's input in the 2.0 netlist. The script timed the
three leaves of each bit with the router's timer (SS, no derate) and joined
the new pin at the leaf with the most slack. The following table gives the
leaves, and the XOR form and group each bit took. Groups 31 and 17 are the
two nearest the request pins; the next lies 47 um away.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 22 18

   * - Bank bit
     - Leaf slack before (ps)
     - Leaf taken
     - Form
     - Group, distance
   * - port 0, bit 0
     - a[0] 124.8, a[19] 120.9, a[22] 123.8
     - a[0]
     - AOI22 with two INV
     - 31, 11.4 um
   * - port 0, bit 1
     - a[1] 122.2, a[20] 119.9, a[23] 121.4
     - a[1]
     - XOR2
     - 31, 11.0 um
   * - port 0, bit 2
     - a[2] 137.0, a[21] 131.6, a[24] 135.2
     - a[2]
     - AND2 and two NOR2
     - 31, 12.4 um
   * - port 1, bit 0
     - a[0] 93.8, a[19] 111.2, a[22] 114.5
     - a[22]
     - XOR2
     - 17, 9.1 um
   * - port 1, bit 1
     - a[1] 130.2, a[20] 103.6, a[23] 128.8
     - a[1]
     - AOI22 with two INV
     - 17, 8.7 um
   * - port 1, bit 2
     - a[2] 136.3, a[21] 135.7, a[24] 118.3
     - a[2]
     - AND2 and two NOR2
     - 17, 8.0 um

The write-through acknowledge took two XNOR forms of group 15 and one of
group 30 (13.8, 8.9 and 21.8 um away), since its new term comes from
registers that give only QN. In all, 20 spares were used and 42 nets
edited; the DEF differs from 2.0's in 44 nets. Detailed routing took 3 s and
left no violation.

Timing
======

The sign-off command's timing groups (``--only timing``) ran on the result
with the ECO bank's views, at every corner with 5% OCV and the specification's
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (func mode)
     - 2.0 (run 24)
     - Spares (this run)
     - Change
   * - Setup at SS
     - +97.4 ps
     - +49.7 ps
     - -47.7 ps
   * - Setup at TT
     - +260.0 ps
     - +229.2 ps
     - -30.8 ps
   * - Hold at FF
     - +14.9 ps
     - +14.9 ps
     - 0
   * - Hold at SS
     - +33.1 ps
     - +33.0 ps
     - -0.1 ps

The changed paths, timed by ``scripts/risk_paths.tcl`` on each sign-off
run's own layout and parasitics, moved as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup at SS, 2.0 / spares
     - Hold at FF, 2.0 / spares
   * - Request pins through the hash to the ready and select registers
     - +97.4 / +49.7 ps
     - +22.0 / +24.2 ps
   * - Write-through register to the acknowledge register
     - +628.0 / +319.8 ps
     - +86.1 / +90.4 ps

The six request-hash XOR functions leave their paths within a few ps of each
other. The worst setup path through each, on the same parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bank bit
     - Form
     - Worst setup at SS through it
   * - port 0, bit 0
     - AOI22 with two INV
     - +49.7 ps
   * - port 0, bit 1
     - XOR2
     - +55.5 ps
   * - port 0, bit 2
     - AND2 and two NOR2
     - +50.5 ps
   * - port 1, bit 0
     - XOR2
     - +50.8 ps
   * - port 1, bit 1
     - AOI22 with two INV
     - +55.0 ps
   * - port 1, bit 2
     - AND2 and two NOR2
     - +52.2 ps

The worst path runs from ``req0_data[24]`` through ``spare_31_inv_0`` and
``spare_31_aoi22_0`` into the full adder of bank bit 0 and on through the
same-bank compare to ``u_port_in.bus1_sel[3]``::

    530.0 1015.4 ^ input external delay
     38.9 1055.7 ^ input5713/Y (BUFx2_ASAP7_75t_R)
     22.8 1079.5 v spare_31_inv_0/Y (INVx1_ASAP7_75t_R)
     38.8 1118.5 ^ spare_31_aoi22_0/Y (AOI22x1_ASAP7_75t_R)
     72.3 1192.0 v _15062_/SN (FAx1_ASAP7_75t_R)
    ...
                  49.7   slack (MET)

Flat timing
===========

The whole sign-off of this top passed 29 checks, every layout, equivalence,
function and timing group among them. It failed three: its planted
flat-timing fault stopped because the flat check failed without the fault,
the record check compared it with the rows of release 1.1's ECO
configuration, and the levels check read an ECO bank report that had failed
that same record check. The flat check
(``make check-flat-timing-eco``, both levels' netlists and parasitics read
flat) gave:

::

    FAIL  check-flat-timing  SS setup: WNS -3.1 ps, TNS -3.3 ps
    PASS  check-flat-timing  SS hold: WNS 31.7 ps
    PASS  check-flat-timing  FF hold: WNS 15.1 ps

Flat, the ports' budgets count from the mean clock arrival of every register
of the design, the banks' included, which lies 38 ps later than that of the
top's own registers. The 2.0 top's worst flat setup was +42.0 ps against
+97.4 ps in its sign-off, and the request hash now ends at -3.1 ps
(``bus1_sel[3]``) and -0.2 ps (``req1_ready``).

No other spare assignment closes it. With the measured paths above, the
XOR2 costs about 8 ps less than the AOI22 and 10 ps less than the AND2 and
NOR2 form, and each port has one XOR2 within reach; any reassignment of the
three forms among a port's bits leaves a bit at +47 to +50 ps, that is
about -3 to -6 ps flat. The next XOR2 stands 47 um away, which costs more
than it saves.

Decision
========

The acceptance path cannot close in metal with the own checks, so the top's
request hash takes new XOR2 cells beside its leaf gates, as an all-layer
change (run 26). The write-through acknowledge keeps its spare gates, with
+319.8 ps, and the bank's change stays in metal.

The following picture shows this attempt's top, with its 20 used spares
framed in red and the unused ones in blue.

.. image:: ../doc/img/svc_top_hash_spares.png
   :width: 100%
