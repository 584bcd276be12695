.. ============================================================================
.. 32_bank_gated_clocks.rst : the bank with gated array clocks and valid enables
.. ============================================================================

===================================================================
Run 32: the bank laid out with gated array clocks and valid enables
===================================================================

The 3.1 bank RTL (commit 1c7a249) gates each of the twelve macro clock pins
and loads the input, read, row and result registers and the forwarded write
data only with a valid operation. This record holds the steps that took the
bank's layout to its 3.1 form and the bank's sign-off. All figures rest on
the macros' typical-only view and are estimates.

Function
========

Before any layout, the locked testbench's twelve runs passed on the RTL in
the simulator at ``+period_ns=1.000``. The workload gave 2.000 operations and
1.000 wakes a cycle at latency 9 for every request, 3,765 cycles, and a trace
of every output of the eight banks, in four states and in every cycle, was
byte-identical to 3.0's in all twelve runs; a row gate enabled by
``in_valid`` instead of ``read_valid`` made both the trace and the bench
fail. The array lockstep passed seeds 1 to 5 at 200,000 cycles each with no
mismatch (31,737 same-row cycles for seed 1); it failed on write gates
enabled by the read enables (30,284 mismatches). Synthesis gave 9,448 cells
(3.0: 9,706), 31 clock gates (14) and 676 flip-flops on the ungated clock
(1,731).

Synthesis repeats exactly: four syntheses of the 3.0 bank at four threads,
in two build folders and on two days, gave the same netlist to the byte. So
does the layout: the top's global-route stage run twice on one database gave
byte-identical DEFs, and run 30's two clean runs gave identical DEFs. The
differences that run 29 saw between layouts came with changed inputs (the
bank views that the top is built on), not from the tools.

Clock tree
==========

The first layout hung each array gate where 3.0 hung the macro's clock
buffer. It clocked the macros about 20 ps after the result registers that
write them (3.0: 20 ps before), so the macros' 50 ps input hold took hold
cells before their data pins. Each step below was judged on the routed
bank, with setup and hold from the router's estimate.

============================================ ========== ========= ======== ===========
Clock tree of the array and stage gates      Hold cells Setup, ps Hold, ps Utilization
============================================ ========== ========= ======== ===========
3.0 (ungated macros, buffer two levels up)   289        n/a       n/a      53.48%
gates where the buffer hung                  1,007      +67.9     +15.9    54.21%
gates one level higher                       861        +80.5     +16.6    54.01%
each gate moved up toward the ungated mean   674        +33.6     +16.6    53.91%
array gates aimed 30 ps ahead of the writers 437        +59.8     +16.8    53.68%
============================================ ========== ========= ======== ===========

The last is kept. The array gates now move up the tree until their macros
are at or ahead of the aim and are then padded to it with one ``BUFx2``
each; every other gate moves up while that brings its registers nearer the
ungated registers' mean arrival, which none did. The remaining hold cells
sit on direct paths between gated stages whose clocks come from different
subtrees: 125 before the input register, from the ports, and about 100
between the read and row stages. The bank's goal of at most 289 hold cells
is missed after these three attempts and is pending as
``target-bank-hold-cells``.

``make check-macro-clocks`` on the routed bank:

::

    PASS  check-macro-clocks  12 array clock pins, each through a gate of its own

Clock insertion at FF in the functional mode, from ``make paths`` on the
final layout (mean, ps):

======================== ===== =====
Pins                     3.0   3.1
======================== ===== =====
macro ``rclk``           109.3 118.4
macro ``wclk``           109.1 118.4
input register           123.1 135.6
result register          124.8 136.2
row register (read data) 127.3 131.7
======================== ===== =====

At SS the macros stand at 231.4 ps against 261.6, 260.3 and 253.1 ps (3.0:
208.6 against 230.9, 237.1 and 240.0 ps), about 29 ps ahead of the result
registers, as aimed.

Sign-off
========

A first sign-off of this layout passed every check but the record, whose
rows still held 3.0's figures (``fail synth_cells: 9448, recorded as
9706``). The restitch that keeps synchronizer stages together (run 33) then
changed the bank's chain order; the final bank has 435 hold cells, and its
sign-off with ``--record`` passed:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    SIGNOFF PASS svc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS is +91.2 ps, hold at FF +15.1 ps, the static drop 0.36% (3.0:
0.76%) and utilization 53.65%. The bank's power in the workload fell from 58.51 to 27.05 mW, as the
following table gives (mW).

=============================== ====== ======
Group                           3.0    3.1
=============================== ====== ======
array macros, Liberty part      33.068 3.387
array macros, added power       21.180 21.180
registers                       2.361  1.077
clock network                   1.428  1.158
clock gates                     0.011  0.021
hold cells                      0.016  0.015
combinational cells             0.443  0.212
total                           58.508 27.050
standard cells                  4.260  2.483
=============================== ====== ======

The standard cells spend 2.48 pJ a cycle, 58% of 3.0's 4.26, against the
goal of 80%. The static drop is 0.36% (3.0: 0.76%).

Paths
=====

Known-risk paths of ``make paths``, setup at SS and hold at FF, in ps, on
the 3.0 layout re-timed with the same scripts and on the final 3.1 layout:

============ ================ ================
Risk         3.0 setup / hold 3.1 setup / hold
============ ================ ================
bypass       +96.8 / +60.4    +100.1 / +59.0
atomic       +98.9 / +21.4    +108.5 / +21.4
read_address +433.9 / +48.0   +365.9 / +19.8
read_data    +418.5 / +98.0   +380.6 / +103.0
read_row     +201.4 / +45.0   +173.9 / +28.4
bank_input   +78.4 / +20.0    +92.2 / +18.1
gate_enable  +458.7 / +98.9   +91.2 / +63.9
array_write  +321.2 / +24.7   +211.4 / +23.4
============ ================ ================

The worst enable path is the input register's gate, from ``req1_sel``
through one gate to ``u_input.u_word_gate``'s ENA, +91.2 ps at SS, which is
the bank's worst path at sign-off.
