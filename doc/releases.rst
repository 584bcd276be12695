==============
 SVC Releases
==============

1. Releases
===========

The synchronization-variable cache is built on ASAP7 as eight hardened bank
partitions (``svc_bank``) under one top (``svc_top``). Releases 1.0 to 2.1
run the core clock ``clk`` at 850 MHz (1.176 ns), and releases 3.0 and 3.1
run it at 1 GHz (1.000 ns). Release 4.0 adds a derivative of 3.1 whose banks
hold twelve 64x64 register files, and release 4.1 lays out both designs
again after a mend of the write-through queue; its targets and results are
in the README. Each release is named by its commit and recorded in the run
record of its release run, and the README gives how each is rebuilt from its
commit today. The releases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 50 16

   * - Release
     - Commit
     - ``clk``
     - Change
     - Release run
   * - 4.1
     - b786fe5
     - 1.000 ns
     - both designs laid out again from sources whose write-through queue
       merges into the youngest entry of an index alone
     - run 42
   * - 4.0
     - 752a978
     - 1.000 ns
     - a derivative whose banks hold twelve 64x64 register files, beside
       release 3.1, which is rebuilt unchanged
     - run 40
   * - 3.1
     - 005262b
     - 1.000 ns
     - gated array macro clocks, valid enables on the bank's data registers
       and the top's spine words, the top's hold cells traced to their
       causes
     - run 34
   * - 3.0
     - 9506b5a
     - 1.000 ns
     - both levels laid out again from sources that hold the 2.1 hash, with
       SLVT cells
     - run 30
   * - 2.1
     - 116b3a0
     - 1.176 ns
     - address bits 27 to 25 in the bank field, as an ECO on the routed 2.0
       levels
     - run 27
   * - 2.0
     - 1659689
     - 1.176 ns
     - both levels laid out again from sources that hold ACQUIRE, with spare
       cells, scan chains by clock leaf and balanced clock gates
     - run 24
   * - 1.1
     - e50f9ae
     - 1.176 ns
     - ACQUIRE (opcode 12) as an ECO on the routed 1.0 bank
     - runs 17 and 18
   * - 1.0
     - 7dce733
     - 1.176 ns
     - first release
     - run 15

The array macros have typical-only views, derated to each corner by factors
from the kit's flip-flops (*SVC Specification*, section 8), so every slack,
power, energy and IR figure is an estimate.

2. Release 4.1: the write-through merge mend
============================================

2.1 Changes
-----------

Release 4.1 lays out both designs again, the product on six
``fakeregfile_128x64`` macros a bank and the derivative on twelve
``fakeregfile_64x64``, from sources whose write-through queue merges a
changing update into the youngest queued entry of its index alone. Up to
release 4.0 it merged into every queued entry of the index, so entries
queued while ``coalesce_enable`` was 0 all left with the newest value
(*SVC Interface Specification*, section 6.4). The release also holds each
pending target to the figure that its row records, runs the flat timing
check in the shift mode as well, and times the scan enable in both levels'
layouts at its shift budget. The layouts take the late gated branches of a
bank up the tree and pad them back, raise both tops' result strips (23.76
and 25.92 um), lead the derivative's request-word tap by 5 ps at FF in
place of 15, which meets the 60 ps span of the top's registers, and pad the
derivative's wake credit input by one delay cell (run 41). The targets and
figures of both designs are in the README, and the release run is run 42.

2.2 Open points
---------------

No signed-off mode times ``scan_en`` (*SVC Integration Notes*, section 7.2).
The pending list holds the hold cells of both designs' banks (468 and 621)
and of the derivative's top (2,201), and the tops' global-route overflow (3
and 1 edges), each with its attempts and bounded by its figure.


3. Release 4.0: the 64x64 derivative
====================================

3.1 Targets and results
-----------------------

Release 4.0 adds a derivative whose banks build the array from twelve
``fakeregfile_64x64`` macros, four deep by three wide, beside release 3.1,
which it rebuilds unchanged (*SVC Specification*, section 19). The following
table gives the derivative's targets with release 3.1's figures beside
them, from the sign-off and own checks of runs 38 and 39 on the layouts that
run 40, the release run of commit 752a978, rebuilds. Every figure that rests
on the macros' typical-only view (slack, power, energy, IR) is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Goal of the derivative
     - 3.1 (run 34)
     - Derivative (runs 38, 39)
   * - Setup at SS in both modes: bank, top, flat
     - at least 0 at 1.000 ns
     - +91.2, +49.0, +44.9 ps
     - +74.4, +55.4, +49.0 ps
   * - Hold at FF in both modes: bank, top, flat
     - at least 0; the wake credit input's cause fixed
     - +15.1, +2.6 (wake credit input), +6.5 ps
     - +7.6, +9.2 (wake credit input, repaired on wired budgets), +11.4 ps
   * - Standard cells' energy per cycle at TT, ``(power_mw - macro_power_mw) * period_ns``: bank, top's own
     - at most 2.85, 8.90 pJ
     - 2.48, 7.74 pJ
     - 2.47, 7.95 pJ
   * - Macros' Liberty energy per cycle, a bank (stand-in view)
     - reported
     - 3.39 pJ
     - 4.16 pJ
   * - Total energy per cycle in the workload: bank, top
     - reported
     - 27.1, 224.1 pJ
     - 49.0, 399.9 pJ
   * - Energy of an idle cycle: bank, block
     - reported
     - 23.9, 195.6 pJ
     - 45.8, 371.1 pJ (a bank's floor: 43.91 pJ of added power and macro leakage)
   * - Static drop: bank; top, VSS and VDD
     - within the limits (1.5%); top at most 1.35%
     - 0.36%; 0.65%, 0.60%
     - 0.55%; 1.06%, 1.07%
   * - Bank utilization; spine and channels; die aspect
     - 53% within one point; at most 12 um; 2.2 to 2.8
     - 53.7%; 11.88 and 3.7 um; 2.38
     - 53.5%; 11.88 and 2.99 um; 2.56
   * - Die area: bank, top
     - at most 10,500 and 132,000 um2
     - 7,716, 100,310 um2
     - 10,150, 126,583 um2
   * - Hold cells: bank; top's scan link, port and other, total
     - not above 3.1's
     - 435; 96, 1,193, 1,289
     - 362; 123, 1,494, 1,617, pending
   * - Edges over capacity at the end of the top's global route
     - 0
     - 1
     - 6, pending
   * - SLVT share: bank, top's own cells, block
     - at most 28%
     - 0.47%, 11.02%, 2.48%
     - 0.18%, 12.49%, 2.63%
   * - Skew among the top's own ``clk`` registers at SS
     - at most 60 ps
     - 46.0 ps
     - 67.8 ps, missed (the request words' tap leads by 29 ps)
   * - Latency and throughput in the workload
     - 9 cycles; 2.0 operations and 1.0 wake a cycle
     - met
     - met, on the RTL and both routed netlists
   * - Read cycle at SS: read address, read data (known risk)
     - reported
     - +365.9, +380.6 ps
     - +288.6, +284.0 ps
   * - Array clock insertion at SS, macro clock pins
     - reported
     - 231.4 ps
     - 234.5 ps (rclk), 234.9 ps (wclk)

3.2 Open points
---------------

The derivative's top held 1,617 hold cells against 3.1's 1,289 and ended
its global route 6 edges over capacity, both on the pending list, and its
own ``clk`` registers spanned 67.8 ps at SS against the 60 ps goal, because
the request words' tap was led 15 ps at FF. Its flat timing figures come
from the functional mode alone, and its write-through queue merged into
every queued entry of an index. Release 4.1 mends the queue, runs the flat
check in both modes, lays both designs out again and meets the span with a
5 ps lead.

4. Release 3.1: gated array clocks at 1 GHz
===========================================

4.1 Targets and results
-----------------------

Release 3.1 lays out both levels again from sources at 1 GHz, with the
function, ports, pin sides, latency, modes, clock, port delays and locked
limits of 3.0. Each of a bank's twelve array macro clock pins has its own
clock gate, the bank's input, read, row and result registers and the
forwarded write data load only with a valid operation, and so do the top's
eastbound request words in the spine (*SVC Specification*, section 18;
runs 31 to 33). The following table gives the targets of 3.1 against the
figures of 3.0. The 3.1 figures come from run 34, the release run of commit
005262b; the idle figures come from the window runs on the same layouts.
Every figure that rests on the macros' typical-only view (slack, power,
energy, IR) is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Goal
     - 3.0 (runs 30, 31)
     - 3.1 (run 34)
   * - Setup at SS, bank, top, flat
     - at least 0 at 1.000 ns
     - +78.4, +24.4, +21.5 ps
     - +91.2, +49.0, +44.9 ps
   * - Hold at FF, bank, top, flat
     - at least 0
     - +15.5, +11.8, +13.7 ps
     - +15.1, +2.6, +6.5 ps
   * - Standard cells' energy a cycle at TT, bank and top's own
     - bank at most 3.41 pJ, top at most 8.26 pJ
     - 4.26, 8.26 pJ
     - 2.48, 7.74 pJ
   * - Macros' Liberty energy a cycle, a bank
     - reported
     - 33.07 pJ
     - 3.39 pJ
   * - Total energy a cycle in the workload, bank and top
     - reported
     - 58.5, 476.3 pJ
     - 27.1, 224.1 pJ
   * - Energy of an idle cycle, bank and block
     - reported
     - 57.8, 467.2 pJ
     - 23.9, 195.6 pJ
   * - Static drop of the top, VSS and VDD
     - at most 1.35%
     - 1.40%, 1.29%
     - 0.65%, 0.60%
   * - Static drop of a bank
     - reported
     - 0.76%
     - 0.36%
   * - Hold cells at the top: scan link, port and other, total
     - at most 105, 1,626, 1,731
     - 277, 1,681, 1,958
     - 96, 1,193, 1,289
   * - Hold cells in a bank
     - at most 289
     - 289
     - 435, pending
   * - Die area of the top; bank utilization
     - at most 100,321 um\ :sup:`2`; 53% within one point
     - 100,321 um\ :sup:`2`; 53.5%
     - 100,310 um\ :sup:`2`; 53.7%
   * - Edges over capacity at the end of the top's global route
     - 0
     - 3
     - 1, pending
   * - SLVT share: bank, top's own cells, block
     - at most 28%
     - 0.17%, 12.09%, 2.53%
     - 0.47%, 11.02%, 2.48%
   * - Skew among the top's own ``clk`` registers at SS
     - at most 60 ps
     - 33.1 ps
     - 46.0 ps
   * - ``clk`` insertion at the port registers at SS, bank and top
     - reported
     - 216.3, 453.6 ps
     - 235.9, 440.0 ps

4.2 Open points
---------------

A bank holds 435 hold cells against 3.0's 289 (run 32), the top's global
route ends one edge over capacity (run 33), and two of the four mutant
proofs of ``make check-mutants`` stay undecided. The top's hold at FF of
+2.6 ps on the wake credit input was traced in run 36 to a port reference
chosen before any wires; release 3.1 is not changed for it.

5. Release 3.0 at 1 GHz
=======================

5.1 Targets and results
-----------------------

Release 3.0 lays out ``svc_bank`` and ``svc_top`` again from sources for
``clk`` at 1.000 ns in the functional mode. Function, ports, pin sides, the
9-cycle latency, modes, the 100 MHz scan shift and ring clock, the port
delays (530 ps on requests and ready inputs, 470 ps on responses,
write-through and request ready outputs, 645 ps on wakes) and the die-area
goals are those of 2.1. The following table gives each target against the
release 3.0 figure, from the sign-off of both levels and the project's own
checks in run 30, with 2.1's figures beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 24 22

   * - Target
     - Limit or goal
     - svc_bank 3.0
     - svc_top 3.0, with eight 3.0 banks
     - 2.1, bank / top
   * - ``clk`` period in ``func``
     - 1.000 ns
     - 1.000 ns
     - 1.000 ns
     - 1.176 ns
   * - Setup at SS, 5% OCV, 35 ps
     - >= 0
     - +78.4 ps
     - +24.4 ps; flat +21.5 ps
     - +162.5 / +63.4 ps; flat +13.0 ps
   * - Hold at FF (SS)
     - >= 0
     - +15.5 ps (+46.1 ps)
     - +11.8 ps (+38.4 ps); flat +13.7 ps (+36.8 ps)
     - +15.7 / +14.9 ps; flat +15.1 ps
   * - Response latency, ops and wakes a cycle
     - 9, 2.0, 1.0
     - 9, 2.0, 1.0 at 1.000 ns (RTL and routed netlists)
     - same
     - same at 1.176 ns
   * - SLVT share of the cells
     - <= 28% each
     - 0.17% (20 of 11,788)
     - 12.09% of the top's own cells (2,819 of 23,321); whole block 2.53%
     - 0%
   * - Energy per cycle at TT in the workload, ``power_mw * period_ns``
     - <= 60.3 / 490.6 pJ
     - 58.5 pJ (58.51 mW, clock network 1.43 mW)
     - 476.3 pJ (476.32 mW with the banks, own clock network 2.20 mW)
     - 58.5 / 476.3 pJ
   * - Static IR drop per rail, each macro at its Liberty power plus
       3.53 mW
     - 1.5% + 1.5%
     - VSS 0.76%, VDD 0.67%
     - VSS 1.40%, VDD 1.29%
     - 0.65% / 1.22%
   * - Die area (goal)
     - 8,000 / 102,000 um\ :sup:`2`
     - 7,715.7 um\ :sup:`2` (105.84 x 72.90 um, unchanged)
     - 100,321 um\ :sup:`2` (488.895 x 205.200 um)
     - 7,715.7 / 98,766 um\ :sup:`2`
   * - Partition utilization
     - 53% +- 1
     - 53.5%
     - n/a
     - 53.3%
   * - Channels, spine included
     - <= 12 um
     - n/a
     - 11.88 um
     - same
   * - Skew among the top's own ``clk`` registers at SS, flat
     - <= 60 ps
     - n/a
     - 33.1 ps over 4,268 registers, mean insertion 446.9 ps
     - 40.2 ps (2.0)
   * - Span of the whole ``clk`` tree at SS, flat
     - reported
     - n/a
     - 79.8 ps
     - 79.5 ps (2.0)
   * - ``clk`` insertion at the port registers, SS
     - reported
     - 216.3 ps
     - 453.6 ps
     - 230.8 / 451.8 ps (2.0)
   * - Edges over capacity at the end of the top's global route
     - 0
     - n/a
     - 3, pending
     - 7 (2.0)
   * - Hold cells by class: scan link, port path, other
     - reported
     - 289: 61, 37, 191
     - 1,958: 277, 278, 1,403, pending against 2.0's bounds
     - 259 / 1,731 (2.0)
   * - Spare groups: reach, clock gates
     - bank 15 um, top 30 um
     - 18 groups, 12.5 um; every spare flop behind a tied-off clock gate
     - 50 groups, 26.2 um; same; 8 spare XOR2 within 30 um of the request hash
     - 12.6 / 27.0 um
   * - DRC / LVS
     - no class beyond stock
     - pass / pass
     - pass / pass
     - pass / pass
   * - Mutants caught, all / control
     - >= 85% / 70%
     - 96.7% / 100%
     - 96.7% / 100%
     - same

Flat figures come from the project's flat timing of the routed top with all
eight routed banks. Skew, span, SLVT share, spares, hold cells and edges come
from the targets check (``make checks``). The power rests on the array's
Liberty view and the workload of the testbench. Sign-off counts each macro
instance at its Liberty power plus 3.53 mW, the specification's 3 mW scaled
to 1 GHz, for the power and the IR drop alike, and each bank at the top at
the power of its own run. The stand-in macro's Liberty view charges
1.345 pJ on every edge of both clock pins whatever the enables, so most of a
bank's 58.5 pJ comes from that view (*SVC Specification*, section 17.6).

.. figure:: img/svc_bank.png

   ``svc_bank`` at 1 GHz after routing

5.2 Changes from 2.1
--------------------

The speed grade changed the following:

- Clock and limits: ``clk`` at 1.000 ns in ``func``, the crossing bound at
  1.000 ns, and 3.53 mW added to each macro's power. The port delays are
  unchanged. The partitions' port budgets were derived again for 1 GHz
  (*SVC Specification*, section 17.2).
- SLVT cells: the kit's SLVT LEF, Liberty at every corner and GDS join the
  flow. Synthesis and the layout's repair may use them for logic, and
  flip-flops, clock gates and latches stay LVT and RVT.
- RTL, at the top's acceptance cycle, which keeps 435 ps after the 530 ps
  input delay: the port 1 bus select and the held select are built from the
  decoded banks of the accepted requests, so only the ready registers wait
  for the pair compare, and each hash bit is a balanced parity of its four
  terms in two XOR2 levels (run 28). Nothing seen at the ports changes.
- Outlines: the bank keeps its 105.84 x 72.90 um outline (53.5% used). The
  top's result strips rise from 21.06 to 22.68 um, since the lanes' extra
  repeaters overflowed them, and the die grows from 98,766 to
  100,321 um\ :sup:`2`.
- Scan ports on ``clk`` chains take 100 ps outside the block in ``func``, and
  the top's scan links keep single-cycle checks in the layout.
- Spare flip-flops are clocked through a clock gate whose enable is tied
  off, and the gates sit in the balanced tree, which removes 2.0's power
  excess.
- Flat timing counts the top's port budgets from the mean clock arrival at
  the top's own port registers, as the top's sign-off does.

.. figure:: img/svc_bank_placed.png

   ``svc_bank`` placed (release 3.0), with its spare groups marked in orange

5.3 Known-risk paths
--------------------

The known-risk paths at SS are given in the following table, before (2.0
layout at 1.176 ns) and after (3.0 layout at 1.000 ns), from ``make paths``
(run 30).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path at SS
     - 2.0 at 1.176 ns: slack, cells, start to end
     - 3.0 at 1.000 ns: slack, cells, start to end
   * - Bank atomic with its bypass
     - +163.6 ps, 26 cells (824 ps of cell delay), ``u_atomic.result_value[1]``
       to ``[30]``
     - +96.8 ps, 23 cells (689 ps), ``u_atomic.result_value[0]`` to ``[31]``;
       no serial carry chain
   * - Bank read cycle, any start to the row register (estimate)
     - +311.9 ps, 10 cells, ``u_pipe.read_index[1]`` to
       ``u_pipe.row_data[168]``
     - +201.4 ps, 9 cells, ``u_pipe.read_index[3]`` to ``u_pipe.row_data[33]``
   * - Bank address to the six macros / macro read to the row register
       (estimates)
     - +605.3 ps, 4 cells / +611.8 ps, 2 cells
     - +433.9 ps, 3 cells / +418.5 ps, 2 cells
   * - Bank request pins to the input register
     - +158.9 ps, 4 cells, ``req0_sel`` to ``u_input.in_word[117]``
     - +78.4 ps, 5 cells, ``req0_sel`` to ``u_input.in_word[68]``
   * - Top acceptance: request pins through the hash to the select and ready
       registers
     - +97.4 ps, 12 cells, ``req1_data[24]`` to ``u_port_in.bus1_sel[3]``
     - +63.3 ps, 9 cells, ``req0_data[26]`` to ``u_port_in.bus1_sel[0]``
   * - Top request bus: port register to west banks / to mid register / mid
       register to east banks
     - +441.4 / +463.5 / +478.1 ps, 5 / 5 / 2 cells
     - +208.5 / +242.2 / +239.6 ps, 4 / 5 / 3 cells
   * - Top response lanes: west banks to lane register / lane register to east
       region
     - +306.1 / +205.5 ps, 6 / 12 cells
     - +205.1 / +107.4 ps, 4 / 12 cells
   * - Top response and write-through ready inputs (435 ps left at 1 GHz)
     - +122.6 ps, 8 cells, ``wt_ready`` to ``u_east.u_wt_fifo.write_ptr_q[2]``
     - +40.7 ps, 9 cells, ``rsp0_ready`` to ``u_east.u_rsp0_queue.out_word[2]``
   * - Top wake credit input (320 ps left at 1 GHz)
     - +137.9 ps, 3 cells, ``wake_credit`` to
       ``u_east.u_wake_credit.returned_q``
     - +24.4 ps, 6 cells, same ends; the top's worst path

The 2.0 figures come from the 2.0 layouts rebuilt from commit 1659689 and
timed again with the path scripts of the 3.0 head. Hold at FF for every path,
and the full tables, are in the run record.

5.4 Release run
---------------

A clean checkout of commit 9506b5a, with the locked files beside it, built
with ``make signoff``, laid out both levels from sources to GDS and hand-off
views, read every view back, passed ``signoff run --release`` on
``svc_bank`` and ``svc_top`` at 1.000 ns with the lock compared, and passed
the project's own checks, with the pending goals printed as OPEN (run 30,
51 minutes). Its routed DEFs equal those of the first run of commit 62d6765,
on which the records were taken. CI passed on the same commit in a clean
clone with an empty home folder (10 steps, 10 minutes). Later commits add
the documents, the run record and the pictures, which ``make signoff`` does
not read, so every figure of this section comes from the layouts of that
commit. The run ended as follows::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: checks passed
    4 passed, 0 failed

What release 3.0 closes and leaves open is given in the README.

5.5 Open points
---------------

Release 3.0 (run 30): both levels are laid out from sources to GDS and
hand-off views by ``make signoff`` in a clean checkout with the locked files
beside it, and ``signoff run --release`` gives SIGNOFF PASS on ``svc_bank`` and
``svc_top`` at 1.000 ns with the lock compared. The own checks pass on both
layouts: flat timing of the top with all eight banks, the scan shift through
all 46 chains, no unknown control output after reset, and the targets that
sign-off does not measure, with two goals (three items) printed as OPEN
from the project's pending list (``tb/pending``). The locked testbench passes at
``+period_ns=1.000`` on the RTL and on both routed netlists (sign-off's bench
and gate-level simulation), and each level's final netlist is equivalent to
its RTL.

The following were open or known weak at release 3.0:

- The top's global route ends with 3 gcell edges over their adjusted
  capacity by one track each, all with free tracks (2.0: 7). Four changes
  were tried (run 29); the taller result strips were kept. Detailed routing
  is clean. Pending as ``target-top-overflow``.
- The top holds 1,958 hold cells against 2.0's 1,731; 1,403 of them are on
  paths that the check classes as other, above 2.0's bound of 690, and 945
  feed logic rather than a register pin, above 1.x's 237. Release 3.0 only
  reports hold cells by class; 2.0's bounds stay in the check so that the
  rise shows, and the row ``target-top-hold-other`` lists it. A trace of the
  routed netlist ends 495 of them at the request words' port registers and
  554 at AND5 and AO32 gates; no attempt was made to bring them down.
- The top's sign-off drop on VSS is 1.40%, within its 1.5% share but above
  the 1.35% at which its grid was to be strengthened. The grid was not
  strengthened, because the estimate at placement (``make ir-estimate``) read
  0.53%. That estimate reads low: sign-off takes its own layer and via
  resistances and draws each bank's whole current at the bank's middle,
  where the worst drop lies, while the estimate spreads it over the bank's
  supply pins. In the bank it also counts each macro at 3.53 mW alone,
  where sign-off counts the macro's Liberty power as well. It read 0.53%
  against 1.40% at the top and 0.32% against 0.76% in the bank, so it is
  only a relative figure.
- The top's setup slack at SS is +24.4 ps at sign-off and +21.5 ps flat. Its
  worst path is the wake credit input, which keeps 320 ps of the period
  after its 645 ps input delay, and the ready inputs come next at +40.7 ps;
  the acceptance path has +63.3 ps.
- The equivalence checker gives no answer on one mutant proof (the bank's
  settings seen register reset to 1), as in 2.x; pending as
  ``check-mutants-settings-seen``.
- The protocol models (``make model``) and the mutant proofs
  (``make check-mutants``) were not run for 3.0, although the acceptance
  change touches the top's RTL; sign-off's bench, coverage, mutant draw and
  equivalence checks ran on it.
- The macro timing, power and IR figures rest on the array's typical-only
  view and are estimates. Sign-off counts each macro instance at its Liberty
  power plus 3.53 mW, for the power and the IR drop alike, and each bank at
  the top at the power of its own run. The stand-in view charges its clock
  energy on every edge whatever the enables, so most of a bank's 58.5 pJ a
  cycle comes from that view (specification, section 17.6).
- DRC ran on the sign-off command's drawn sample of windows.

6. Release 2.1: wider bank hash
===============================

6.1 Targets and results
-----------------------

Release 2.1 folds address bits 27 to 25 into the bank field (*SVC
Specification*, section 16), so that addresses that differ only in those
bits spread over the eight banks. It is made on the routed 2.0 databases,
whose RTL and scripts stay as they are, and the RTL, reference-model and
testbench changes are patches in ``eco/``. The bank's change is in metal
alone: eleven spare gates rewired, no cell added, removed, resized or moved.
The top's is an all-layer change. Its write-through acknowledge uses six
spare gates, but its request hash, made from spares, missed flat timing by
3.1 ps (run 25), so it takes six new ``XOR2x2`` cells beside its leaf gates,
and no other cell moves. The following table gives 2.1's figures from the
sign-off of ``svc_bank_eco`` and ``svc_top_eco`` and the project's own
checks on the ECO layouts (run 27). Every other figure is that of 2.0
(section 7.1).

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - Target
     - Limit
     - svc_bank 2.1
     - svc_top 2.1, with eight 2.1 banks
   * - Setup at SS, 5% OCV, 35 ps
     - >= 0
     - +162.5 ps
     - +63.4 ps; flat +13.0 ps
   * - Hold at FF (SS)
     - >= 0
     - +15.7 ps (+39.9 ps)
     - +14.9 ps (+33.0 ps); flat +15.1 ps (+31.7 ps)
   * - Cells added, removed, resized, moved
     - 0 (top: new cells allowed under the fallback)
     - 0, 0, 0, 0
     - 6, 0, 0, 0
   * - Nets rerouted
     - own nets + 10
     - 26 of 26 + 10
     - 35 of 32 + 10
   * - Frozen against the routed 2.0 level
     - base layers, placement, clock tree, ports, pins, outline
     - all kept
     - all but the base layers kept
   * - Spares used
     - listed
     - 11, reach of the rest 12.6 um
     - 6, reach of the rest 27.0 um
   * - Response latency, ops and wakes a cycle
     - 9, 2.0, 1.0
     - 9, 2.0, 1.0 with a[27:25] spread (RTL and routed netlists)
     - same
   * - Static IR drop per rail
     - 1.5% + 1.5%
     - 0.65%
     - 1.22%
   * - DRC / LVS
     - no class beyond stock
     - pass / pass
     - pass / pass
   * - Power at TT, workload
     - none (2.0 goal: not above 1.1)
     - 49.77 mW
     - 405.04 mW, pending as 2.0's
   * - Mutants caught, all / control
     - >= 85% / 70%
     - 96.7% / 100%
     - 96.7% / 100%

6.2 Paths that the change touches
---------------------------------

The paths that the change touches are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - Path that the change touches
     - Cells it passes
     - Worst of the path group, setup at SS / hold at FF, 2.0 and 2.1
     - Worst through those cells, setup at SS / hold at FF
   * - Top: request pins through the hash to the ready and select registers
     - new ``eco_hash0_0`` to ``eco_hash1_2``
     - +97.4 / +22.0 ps, +63.4 / +24.1 ps
     - +63.4 ps (``eco_hash1_0``, ``req1_data[49]`` to ``bus1_sel[3]``) / +39.6
       ps (``eco_hash0_0``)
   * - Top: write-through register to the acknowledge register
     - ``spare_15_*``, ``spare_30_*``
     - +628.0 / +86.1 ps, +319.0 / +90.3 ps
     - +319.0 ps (``spare_15_nor2_0``, ``spare_15_ao21_0``) / +125.5 ps
       (``spare_15_xor2_0``)
   * - Bank: head select of the entries' tags to ``word``'s a[2:0]
     - ``spare_17_xor2_0``, ``spare_17_inv_*``, ``spare_17_aoi22_0``,
       ``spare_11_xor2_0``
     - +751.5 / +54.0 ps, +662.7 / +60.1 ps
     - +459.8 ps (``spare_11_xor2_0``, from ``u_wt.head[0]``) / +60.1 ps
       (``spare_17_xor2_0``)
   * - Bank: ``result_tag`` to the wake entries' a[2:0]
     - ``spare_16_*``, ``spare_17_nor2_0``, ``spare_17_ao21_0``
     - +760.7 / +49.8 ps, +627.3 / +51.1 ps
     - +627.3 ps (``spare_17_nor2_0``, ``spare_17_ao21_0``) / +68.0 ps
       (``spare_16_ao21_0``)

The path groups are those of ``make paths`` from the entry tag registers and
the request pins. The paths through the cells come from ``make paths-eco``,
which times every path through each used spare and new cell (run 27).

.. figure:: img/svc_top_hash.png

   ``svc_top`` after the 2.1 ECO: new request-hash cells framed in green at
   the west edge, used spares in red, unused spares in blue

6.3 Release run
---------------

A clean checkout of commit 116b3a0, with the locked files of that time
beside it, built with ``make signoff``, rebuilt release 2.0 from sources and
signed it off, applied the ECO at both levels, read back the views of the
ECO bank and of the top with ECO banks, passed ``signoff run --release`` on
all four configurations with the lock compared, and passed the project's own
checks on both releases' layouts, with 2.0's pending goals printed as OPEN
(run 27, 91 minutes). All four routed DEFs equal the working build's byte for
byte. CI passed on the same commit in a clean clone with an empty home folder
(11 steps, 14 minutes). Later commits add records, documents and the path
report through the ECO's cells, which ``make signoff`` does not run. The run
ended as follows::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS svc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS svc_top_eco: 32 passed; not applicable: antenna, rebuilt
    8 passed, 0 failed

The bank is metal-only. The top is not, because its request hash needed new
cells to pass flat timing (runs 25 and 26). The project's own checks pass on
the ECO layouts: flat timing of the top with eight ECO banks, the scan shift
through all 46 chains, no unknown control output after reset, and the
targets, whose spare check accepts exactly the listed spares and fails when
one is left out. The hand-off views of the ECO bank and of the top with ECO
banks are read back. Release 2.1 adds no pending row. Its power stands under
2.0's rows, since it keeps 2.0's base layers and clock networks (bank
49.77 mW, top 405.04 mW).

6.4 Open points
---------------

The open points and weaknesses of release 2.1 are the following:

- The top is an all-layer change. A metal-only revision of the top's request
  hash would need spare XOR2 cells closer to the request pins' leaf gates
  than the two groups of 2.0, which stand 8 to 12 um away.
- Flat timing keeps 13.0 ps of setup slack on the request hash, against
  42.0 ps in 2.0, because flat the ports' budgets count from the mean clock
  arrival of every register, the banks' included.
- The legalizer of 2.0 spread spare group 15 of the top over 46 um, so one
  acknowledge XNOR joins two gates that far apart. That path keeps +319 ps.
- The directed hash cases run in the conflicts run after both resets, since
  the design files allow twelve runs. The acknowledge test waits a fixed 48
  cycles, because the interface gives no bound for the acknowledge, and it
  does not check the bank that a wrong acknowledge would reach.
- The random and workload runs now use addresses with a[27:25] spread, so
  their stimulus differs from 2.0's. They keep 2.0's figures.

7. Release 2.0
==============

7.1 Targets and results
-----------------------

Release 2.0 lays out both levels again from sources that hold the ACQUIRE
change (opcode 12: take one unit of a semaphore, or wait at 0), which release
1.1 had added as an ECO. Each level now carries spare-cell groups, its scan
chains follow the clock leaves with lockup latches where the leaves differ,
and the top's clock gates are balanced within each tap. Function, ports,
pins, clocks, modes, latency and the specification's limits are those of
1.1. The following table gives each target of the specification against the
figure of release 2.0, with the run that made it (records in ``runs/``), and
keeps 1.1's and 1.0's figures as theirs.

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 22 26

   * - Target
     - Limit
     - svc_bank 2.0
     - svc_top 2.0
     - 1.1 (run 16) and 1.0 (runs 13, 14), bank / top
   * - Setup at SS, 5% OCV, 35 ps
     - >= 0
     - +158.9 ps
     - +97.4 ps; flat +42.0 ps
     - +96.0 / +95.1 ps (1.0 bank +138.3 ps); flat +41.0 ps
   * - Hold at FF (SS)
     - >= 0
     - +16.2 ps (+36.1 ps)
     - +14.9 ps (+33.1 ps); flat +13.9 ps (+31.8 ps)
     - +13.7 (+37.1) / +13.5 (+41.9) ps; flat +14.1 ps
   * - Port skew to the mean, at SS
     - sign-off window (58.8 ps)
     - clk 10.4 ps, ring_clk 1.1 ps
     - clk 18.4 ps, ring_clk 57.5 ps (window 500 ps)
     - clk 10.2 / 13.6 ps
   * - Clock insertion at SS, mean at the port registers
     - none
     - clk 230.8 ps, ring_clk 155.1 ps
     - clk 451.8 ps, ring_clk 503.5 ps
     - clk 210.0 / 465.5 ps
   * - Largest skew of any clock
     - none
     - 19.2 ps
     - 136.2 ps
     - 22.9 / 139.3 ps
   * - Response latency, every request
     - <= 10, identical
     - 9 cycles, min = max, ACQUIRE included (RTL and routed netlists)
     - same
     - same
   * - Sustained ops, two ports to different banks
     - 2.0 per cycle
     - 2.0, with contended semaphores in the mix
     - same
     - same
   * - Sustained wakes
     - 1.0 per cycle
     - 1.0
     - same
     - same
   * - Array wrapper against the withdrawn array
     - no mismatch
     - 0 in 5 x 200,000 cycles, 15.9% same-row (run 09, array unchanged since)
     - n/a
     - same
   * - Partition utilization
     - 53%
     - 53.3%, spares included
     - n/a
     - 52.5% (1.0: 52.2%)
   * - Die area (goal)
     - 8,000 / 102,000 um\ :sup:`2`
     - 7,715.7 um\ :sup:`2`
     - 98,766 um\ :sup:`2`
     - 7,804.6 / 99,368 um\ :sup:`2`
   * - Channels between partitions, spine included
     - <= 12 um
     - n/a
     - 3.7 um, spine 11.88 um
     - same
   * - SLVT share
     - <= 28%
     - 0%
     - 0%
     - 0%
   * - Routing layers
     - M1-M6 / M7, M8-M9 power
     - M2-M6
     - to M7, grid to M9
     - same
   * - Static IR drop per rail
     - 1.5% + 1.5%
     - 0.65%
     - 1.22%
     - 1.02% / 1.39%
   * - DRC / LVS
     - no class beyond stock
     - pass / pass
     - pass / pass
     - pass / pass
   * - Power at TT, workload
     - none
     - 49.76 mW, clock network 1.10 mW
     - 404.81 mW with the banks (run 24), clock network 1.86 mW of the top's
       own
     - 49.68 / 404.18 mW
   * - Mutants caught, all / control
     - >= 85% / 70%
     - 96.7% / 100%
     - 96.7% / 100%
     - 96.7% / 100% (run 18)
   * - Cells, placed, spares apart
     - none (planned 19,000 / 14,000)
     - 11,740 and 288 spares
     - 22,408 and 776 spares
     - 12,146 / 26,404

Bank figures come from the sign-off run at commit 503abcf (run 24), top
figures from the same run, and flat figures from the project's own checks on
those layouts. The block has about 117,000 placed cells against the plan's
estimate of 166,000, with every function in place, and the *SVC
Specification*, section 2, gives the reasons. No logic was added to reach a
size.

7.2 Goals of 2.0
----------------

The targets of release 2.0 come on top of the specification's limits. They
are measured by the targets check (``make check-targets``) where sign-off
has no figure. The following table gives them against 1.x and the run that
shows them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 28 8

   * - Figure
     - 1.x
     - 2.0 goal
     - 2.0
     - Run
   * - Hold cells at the top on scan links
     - 3,142
     - at most 300
     - 105
     - 21, 24
   * - Hold cells at the top on port paths and other paths, classed by path
       (the 1.x top rebuilt)
     - 1,548 and 690
     - each not above 1.x
     - 1,102 and 524
     - 21, 24
   * - The same, by the pin fed, as run 14 counted 1.x
     - 2,001 and 237
     - each not above 1.x
     - 1,534 and 92
     - 21, 24
   * - Hold cells in a bank
     - 513 (1.1), 406 (1.0 rebuilt)
     - at most 513
     - 259
     - 21, 24
   * - Skew among the top's own ``clk`` registers at SS, flat
     - part of 139.3 ps
     - at most 60 ps
     - 40.2 ps
     - 22, 24
   * - Span of the whole ``clk`` tree at SS, banks included, flat
     - 139.3 ps
     - not above 1.x
     - 79.5 ps
     - 22, 24
   * - Edges over capacity at the end of the top's global route
     - 23
     - 0
     - 7, pending (best seen 3)
     - 23
   * - Bank atomic with its bypass, setup at SS
     - +201.2 ps (1.0), +118.6 ps (1.1)
     - reported
     - +163.6 ps, ``u_atomic.result_value[1]`` to
       ``u_atomic.result_value[30]``, 26 cells
     - 24
   * - Power at TT in the workload, total and clock network
     - 49.68 and 1.035 mW bank, 404.18 mW top (1.1)
     - not above 1.1
     - 49.76 and 1.104 mW bank, 404.81 mW top with its own clock network 1.86
       mW; pending
     - 24
   * - Spare groups, distance to the farthest logic cell
     - none
     - bank 15 um, top 30 um
     - 12.6 um, 27.0 um
     - 20, 24
   * - Hold at FF, worst scan link / worst functional path
     - +13.7 / +13.5 ps on scan links
     - reported by class
     - bank +16.6 / +16.2 ps, top +14.9 / +15.9 ps
     - 24

7.3 Release run
---------------

A clean checkout of commit 1659689, with the locked files of that time beside
it, built with ``make signoff``, laid out both levels from sources to GDS and
hand-off views, read every view back, passed ``signoff run --release`` on each
level with the lock compared, and passed the project's own checks, three goals
printed as pending (run 24, 51 minutes). Its routed DEFs equal the working
copy's byte for byte. CI passed on the same commit in a clean clone with an
empty home folder (10 steps, 9 minutes). Later commits change only documents
and records, and commit 116b3a0 rebuilds release 2.0 as well. The run ended as
follows::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: checks passed
    4 passed, 0 failed

Both levels are signed off at the release bars in both modes and at every
corner. The project's own checks pass: flat timing of the top with all eight
banks, the scan shift through all 46 chains with the spares in and the
lockup latches on them, no unknown control output after reset, and the
targets that sign-off does not measure. Each own check has a planted fault.
Three goals of 2.0 are not met and stand on the project's pending list
(``tb/pending``) with their figures and causes. The targets check prints them
as OPEN, and sign-off passes, since they are not its checks.

7.4 Open points
---------------

The open points and known weaknesses of release 2.0 are the following:

- Power at TT is 0.16% over release 1.1's at both levels (bank 49.76 against
  49.68 mW, top 404.81 against 404.18 mW). The clock network of a bank rose
  from 1.035 to 1.104 mW with its 36 clocked spare flip-flops. Leaf clusters
  of 30 brought the bank to 49.67 mW, but the top laid out on those views
  overflowed on 40 edges and one arc of its timing view missed the readback's
  margin, so the change was not kept (run 24).
- The top's global route ends with 7 gcell edges over their adjusted capacity
  by one track each, all with free tracks. Detailed routing is clean. Layouts
  of the same day ended with 3 to 13 edges, each moved by changes that had
  other reasons (run 23).
- A lockup latch on a ``clk`` chain launches on the falling edge, and its link
  to the next scan input has half a period in the functional mode. The flow
  kept such links at single-cycle checks after one failed flat timing by 44 ps
  (run 24). Latches are placed beside the launching register.
- The hold cells of the top move between classes from one layout to the next.
  With buffers alone the repair at global route once put 1,201 cells on 45
  endpoints, and two layouts exceeded the 1.x count on other or port paths.
  The kit's delay cells are now freed for the top's hold repair, as in the
  bank (run 24).
- The register that sign-off's helper takes as the port budgets' reference is
  the one nearest the mean arrival, which the balanced tree leaves to a few
  picoseconds; the hold cells before output ports moved from 1 to 1,018 to 6
  between layouts with it (run 22).
- Each mutant draw has one survivor that run 11 could not close. A bank's
  settings seen register reset to 1 changes state only in the three cycles
  after a core reset, when no event or merge can meet it, but the equivalence
  checker gives no answer on it, so ``make check-mutants`` fails on that
  proof; the project's pending row ``check-mutants-settings-seen`` gives the
  figure and cause. The first stage of the ring-side acknowledge synchronizer
  reset to 1 shows at ``ring_tdo``, but only in counter fields that the
  interface leaves without meaning, so no test can catch it.
- The bench's L2 stands in for the poll-and-CAS fallback of an ACQUIRE that
  gets NOT_RESIDENT with one step that decrements a copy that is not 0; the
  message model checks the fallback itself.
- 17 directed case lists are rebuilt byte for byte by generators in
  ``tests/generators`` (``make check-cases``, in CI). The scripts that first
  wrote the six lists of 1.1 were not kept, so their generators were written
  anew to reproduce the files, and where a list has no loop structure they
  write its steps out one by one. Eight short irregular lists are kept by
  hand: ``install_cases``, ``install_race``, ``install_equal_value`` and
  ``messages_c1`` to ``messages_c5``.
- The power goal of 2.0 is judged by the targets check, not as a goal of the
  sign-off configurations, where an unmet goal could only stand as an open
  item and the release bars allow none; sign-off reports the power itself.
- The protocol models (``make model``) and the mutant proofs
  (``make check-mutants``) were not run again for 2.0. Neither reads the
  layout, and the RTL equals release 1.1's patched sources.
- The macro timing, power and IR figures rest on the array's typical-only view
  and are estimates. DRC ran on the sign-off command's drawn sample of
  windows.

8. Releases 1.1 and 1.0
=======================

Release 1.0 is commit 7dce733. A clean checkout of it, built with
``make signoff``, passed ``signoff run --release`` on each level and every own
check (run 15). The run ended as follows::

    SIGNOFF PASS svc_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Release 1.1 adds ACQUIRE as an ECO and is commit e50f9ae. A clean checkout of
it, with the locked limits of that time beside it, built with
``make signoff``, rebuilt release 1.0 and the ECO from sources to GDS and
hand-off views, passed ``signoff run --release`` on all four configurations
with the lock compared, and passed the own checks of both releases (run 17).
Commit acd72c5 added the write-through entries case, and both ECO
configurations passed again (run 18). Sign-off gave the following::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS svc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS svc_top_eco: 32 passed; not applicable: antenna, rebuilt

The figures of both releases stand beside 2.0's in section 7.1. Both were
rebuilt from their commits for release 2.0, without a lock beside them, and
their layouts compared with the released ones (run 24). Their setup and hold
slack, timed again by sign-off's slack check alone, equal the released
records to the last digit, as the following table gives. The 1.1 ECO bank's
power is 49.679 mW, as recorded, and its LEF equals 1.0's. The rebuilt 1.0
top holds 5,380 hold cells, 3,142 of them on scan links, as run 14 counted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level rebuilt
     - Setup at SS
     - Hold at FF
   * - 1.0 bank
     - +138.25 ps
     - +13.67 ps
   * - 1.0 top
     - +95.11 ps
     - +13.52 ps
   * - 1.1 ECO bank
     - +96.01 ps
     - +13.68 ps
