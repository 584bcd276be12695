.. ============================================================================
.. 16_acquire_eco.rst : ACQUIRE as an ECO on the routed 1.0 bank
.. ============================================================================

==================================================
Run 16: ACQUIRE as an ECO on the routed 1.0 bank
==================================================

Opcode 12 becomes ACQUIRE in release 1.1 (*SVC Interface Specification*,
sections 5.1 and 6.3). The 1.0 RTL, constraints and layout scripts stay as
they are. The RTL, reference model and testbench changes are patches in
``eco/``, and ``flow/bank/eco.tcl`` makes the change on the routed 1.0 bank
database (``build/svc_bank/8_route.odb``), at commit d20b25b. The released
bank has no spare cells, so this is an all-layer ECO: new cells in free
sites, new wires on every routing layer of the bank.

The patched logic
=================

The patched RTL forces an ACQUIRE's operand to all ones and its expected
value to 0 at the row register, and stage 4 then reuses the adder and the
expected-value compare. In the 1.0 netlist, stage 4 already does everything
an ACQUIRE needs, as an ADD of all ones when the value differs from the
expected value and as a WAIT_NE when it equals it. The ECO therefore leaves
the 1.0 logic of stage 4 untouched and changes what it is given. The
equivalence checker compares next states from any register contents, so
every cell below implements the patched RTL exactly, and none rests on the
forced values.

The following table gives the cells that the script adds, 219 in all, and
where they connect.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Function
     - Cells
     - Connection
   * - ACQUIRE decode of read_opcode
     - 12
     - four copies of NOR2, AND3 and NAND3 on the read register's QN, each
       for eight bits
   * - forcing at the row register
     - 64
     - OR2 into each row_operand D, AND2 into each row_expected D, on the
       1.0 D nets
   * - expected-value compare
     - 126
     - XOR2 of row_expected with result_value and with row_data[63:32],
       and a tree of NOR2 and NAND2 for each source
   * - bypass select of the compare
     - 3
     - row_follows inverted, and one AOI22 for each of the two opcode bits
       that depend on the compare
   * - effective opcode
     - 10
     - decode of row_opcode, and the gates that give bits 3 to 0 of ADD or
       WAIT_NE for an ACQUIRE; every load of row_opcode's QN but the scan
       input moves to them
   * - result opcode
     - 4
     - an inverter from row_opcode's QN into each result_opcode D, so the
       response and the write-through carry 12

The routed netlist keeps no single net of the compare or of the sum: the
1.0 compare is merged into the and-or gates of stage 4. The compare is
therefore built again beside stage 4, against both sources of the old value,
and selected by ``row_follows`` as the bypass selects. Two inverters of 1.0
(``_10793_`` and ``_10796_``), which gave bits 0 and 3 of the row opcode to
the result register and to the decode, are removed and replaced by gates of
the effective opcode, so that the compare passes through one gate before the
1.0 decode. Nine of the 32 row_expected registers, which now drive the
compare too, are upsized in place where the sites to their right are free
(seven to SDFHx4, one to SDFHx3); the other 23 had no free site and keep
their size. No flip-flop is added, so the scan chains and the clock tree
are those of 1.0.

Placement and routing
=====================

Every start cell is locked while the legalizer places the new cells, each
started at the mean of the cells that it connects to. They lie in a region of
14 by 16 um (x 25.7 to 39.5 um, y 47.0 to 63.2 um) beside the row and
result registers, the largest move 3.8 um. Fill is taken out before the
legalizer and put back after routing, and the frozen check counts no filler. The wires of the
390 nets that the script created or edited were removed, and the router took
them from 36 violations to 0 in three passes. In the picture below the new
cells are red and the upsized registers blue.

.. image:: ../doc/img/svc_bank_eco.png

The figures of sign-off's frozen check are given in the following table with
their ceilings, which the specification's ECO configuration sets from the
change's size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Ceiling
   * - cells added
     - 219
     - 240
   * - cells removed
     - 2 (listed under frozen.except with the reason)
     - 2
   * - cells resized
     - 9
     - 32
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 427
     - 430

Ports, pins, pin order, outline, clock tree and placement are unchanged from
the routed 1.0 bank, and the ECO bank's LEF equals 1.0's byte for byte
(``make check-eco-lef``), so the top keeps its 1.0 netlist and layout. The
stage takes 4 s at 4 or 8 threads and gives the same DEF at both.

Timing
======

Each step of the script was judged on the stage's own extracted timing at
SS with the flow's margins. The first form, with AND4 trees and two-gate
opcode bits, lost 92 ps against 1.0 (+37.6 ps for +129.9 ps). The worst path
then ran from a row_expected register, weak at SDFHx1 and now loaded with
two more inputs, through the compare and the 1.0 decode into result_value.
Trees of two-input gates alone gave nothing (+2.7 ps), because the select
and the opcode gates got slower. Inverting selects and one-gate opcode bits
gave +33.6 ps, replacing the two inverters and upsizing the free registers
+65.0 ps, and a select for each opcode bit +78.4 ps.

At sign-off the ECO bank's setup slack at SS is +96.0 ps, against +138.3 ps
for 1.0. The atomic with its bypass, 1.0's tightest internal path at
+201.2 ps, is now +118.6 ps re-timed, and the new tightest path starts at
``row_expected[14]`` (+96.0 ps). The worst slack of each endpoint group,
read from sign-off's endpoint tables of the two runs, is given in the
following table.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 1.0 setup SS
     - ECO setup SS
     - 1.0 hold FF
     - ECO hold FF
   * - u_atomic (result register)
     - +201.2
     - +96.0
     - +18.2
     - +18.2
   * - u_pipe (row and read registers)
     - +208.3
     - +208.2
     - +18.8
     - +18.8
   * - u_input (bank input register)
     - +138.3
     - +138.1
     - +18.1
     - +18.1
   * - u_array (macro pins)
     - +462.9
     - +462.5
     - +18.1
     - +18.1
   * - u_wake, u_wt (queues)
     - +236.6
     - +236.5
     - +14.1
     - +14.2
   * - u_ring (register ring)
     - +221.0
     - +221.0
     - +13.7
     - +13.7
   * - output ports
     - +237.0
     - +237.1
     - +51.1
     - +51.3

The five worst endpoints of each mode and corner (``make paths-bank-eco``,
from this run's sign-off layout and parasitics) are the following, in ps.

::

    func SS setup    96.0 result_value[5]   99.5 result_value[23]  103.7 result_value[15]
                    104.0 result_value[12] 109.8 result_value[26]   (all from row_expected[14])
    func SS hold     37.1 u_wt.transit_index[10][6]/SI   44.2 row_tag[0]   45.1 u_wake.tail[3]/SI
                     47.9 result_value[23]/SI   48.1 u_wake.g_entry[4].data[34]/SI
    func TT setup   238.3 to 240.3, u_input.in_word[23], [21], [18], [20], [19] from req0_sel
    func TT hold     27.0 u_wt.transit_index[10][6]/SI   27.0 u_ring.segment[71]   27.8 u_ring.snapshot[17]/SI
                     28.1 u_wt.g_entry[1].value[2]/SI   28.2 u_wt.g_entry[1].index[3]/SI
    func FF setup   288.0 to 290.2, u_input.in_word[23], [21], [22], [20], [19] from req0_sel
    func FF hold     13.7 u_ring.snapshot[17]/SI   14.2 u_wt.g_entry[1].index[3]/SI
                     14.3 u_wt.g_entry[1].value[2]/SI   15.5 u_wt.g_entry[1].tag[22]/SI
                     15.6 u_wake.g_entry[4].data[34]/SI
    shift SS setup  972.6 u_ring.count_enable   973.8 u_ring.coalesce_enable   977.7 u_ring.u_ring_sync.capture_q
                    994.1 u_ring.u_settings_sync.capture_q   (ring paths, as in 1.0)
    shift hold      as func: 37.1 at SS, 13.7 at FF, on the same scan links

Hold is met at FF and SS and unchanged from 1.0 but for 0.2 ps at SS: the
new paths are longer than any they sit beside. The top, timed with the ECO
bank's views, gives setup +95.1 ps and hold +13.5 ps as in 1.0, and flat
timing with eight ECO banks gives +41.0 ps setup and +14.1 ps hold at FF,
both on paths of the top.

Sign-off
========

The first whole run of ``signoff/svc_bank_eco.toml`` on this layout ran the
1.0 bench on the patched RTL, which failed where the random mixes send
opcode 12 and expect LOAD, as it should. Every layout check passed. With the
testbench patch the run gave the following lines (``--record``).

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 88 windows; --seed draws others
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS svc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence checker proved the ECO netlist against the synthesized
patched RTL and against the patched RTL on the first attempt. Its figures:
setup +96.0 ps, hold +13.7 ps at FF and +37.1 ps at SS, power 49.6 mW,
static drop within the bank's share, 12,146 placed cells. The faults of the
configuration (a cut scan link in the ECO bank's netlist) were added after
this run and passed in a run of their own. The release runs of run 17
repeat every check.

The top was then signed off with ``signoff/svc_top_eco.toml``: the 1.0 top's
netlist and layout, the ECO bank's views and GDS, and the bank's run above as
its level below (``--record``). Its frozen check compares the top with the
routed 1.0 top as the 1.0 sign-off run exported it.

::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS svc_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Its figures equal those of 1.0 but for the banks' power: setup +95.1 ps,
hold +13.5 ps at FF and +41.9 ps at SS, static drop 1.39%, power 404.2 mW
(403 mW in run 14). The own checks passed on the ECO layouts (``make
checks-eco``): flat timing of the top with eight ECO banks on the hand-off
views of release 1.1 (+41.0 ps setup at SS, +36.1 ps hold at SS, +14.1 ps at
FF), the scan shift through the ECO bank's 5 chains and the top's 46, no
unknown control output after reset on the patched sources and the patched
bank's synthesized netlist, and the targets (bank utilization 52.51%, IR
split 1.02% + 1.39% = 2.40%).

The bench, on the patched RTL and on the routed netlists, gives the same
workload figures as 1.0 with ACQUIREs and releases of contended semaphores in
its mix: 2.0 operations and 1.0 wake per cycle, latency 9 cycles for every
request. The mutants drawn from the patched bank RTL were caught 28 of 30
over all modules and 20 of 20 in control logic, and the one mutant drawn in
the new decode was caught. Both survivors are in the register ring, which the
change does not touch. One is 1.0's listed survivor, the reset value of the
ring-side synchronizer's first stage (run 11). The other inverts
``request_sync`` in the bank's snapshot request edge, so that the snapshot
follows the live counters and the ring copy gets their values when the
acknowledge returns. The bench read snapshots only of counters at rest, so it
could not tell. The ring run now takes three snapshots while a bank
performs a LOAD in about every cycle and checks each against the window
that the snapshot's instant allows (*SVC Interface Specification*, section
10.5): 80 in a window of 75 to 88 on the design, 102 with the mutant, which
fails the run. The mutants check then caught 29 of 30 (96.7%) and 20 of 20,
with 1.0's listed survivor left.

Not run or left open
====================

- 23 of the 32 row_expected registers keep SDFHx1, since no site beside
  them is free. Upsizing them would move start cells.
- The five directed case files of the bench run ``acquire`` were first
  written with a short script that was not kept, and are maintained by hand.
- The macro timing figures rest on the array's typical-only view and are
  estimates, as in 1.0.
