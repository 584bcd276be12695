.. ============================================================================
.. 10_sustained_workload.rst : sustained workload on RTL and routed netlists
.. ============================================================================

=========================================================
Run 10: sustained workload on the RTL and routed netlists
=========================================================

The specification asks the slice to sustain two operations to different
banks and one wake per cycle, and to answer every request within 10 cycles of
acceptance, with the same latency for all. The test ``workload`` of the top
testbench (``tb/svc_tb.sv``) measures these figures. The sign-off command
runs it on the RTL (check ``bench``) and on the synthesized and final
netlists of each level (check ``gatesim``).

This record reads the outputs of the sign-off of run 08, a clean checkout of
commit 4822cb0, in which both levels gave SIGNOFF PASS. No simulation was run
for it. Every figure below is a count of clock cycles in a simulation without
delays, so it does not depend on the timing of the layout. The layout's
timing at 850 MHz is judged by the sign-off's timing checks. The figures
therefore stand until the RTL or the testbench changes, and a sign-off of a
new layout is expected to print them again.

Traffic
=======

The response and write-through ports are always ready. The wake consumer
returns a credit in the cycle of each wake, as the fastest consumer would.
A request line is offered on both request ports together, and the next line
follows once both are accepted. The test has four phases.

1. Set-up. Each bank gets one hot flag (row 0x05), 16 plain rows (rows 0x40
   upwards in steps of 5) and 8 wake flags (rows 0x90 to 0x97), 200 rows in
   all, placed by INSTALL. The bench then waits until every response and
   output has settled.
2. Load. 608 lines, two requests a cycle. Port 0 goes to bank ``step % 8``
   and port 1 to bank ``(step + 3) % 8``, so the two ports always address
   different banks and every bank sees two requests in every eight cycles.
3. Arming. One WAIT_EQ on each of the 64 wake flags, with an expected value
   (0xffffffff) that the flag does not hold, so each registers a waiter.
4. Wake. 640 lines. Port 0 stores a new value (``step + 1``) into wake flag
   ``step % 64``, which always has a waiter, so each store queues one wake.
   From step 33 on, port 1 arms the flag stored 33 steps before again with
   a WAIT_EQ from a random SM. The two requests of a line go to banks
   ``step % 8`` and ``(step + 7) % 8``.

The load phase mixes its operations as given in the following table. The
choice depends on the step and the port (``pick = (step + 2 * port) % 4``),
and each request carries a random SM and warp.

.. list-table::
   :header-rows: 1

   * - Operation
     - Address
     - Operands
     - Share of requests
   * - ADD
     - the bank's hot flag
     - operand 1
     - 25% (pick 0)
   * - STORE
     - random plain row of the bank
     - random operand
     - 3% (pick 2, drawn at 12%)
   * - LOAD
     - random plain row
     - none
     - 18%
   * - CAS
     - random plain row
     - operand 1, expected 0xdeadbeef
     - 18%
   * - WAIT_NE
     - random plain row
     - expected 0xdeadbeef
     - 18%
   * - MAX
     - random plain row
     - operand 0
     - 18%

Unless a random STORE writes 0xdeadbeef, CAS leaves a plain row unchanged
and WAIT_NE returns at once without a waiter. Because the choice follows the
step, the ADDs reach only the hot flags of banks 0, 1, 4 and 5 (one ADD every
other cycle, on the two ports in turn), and the STOREs only banks 2, 3, 6
and 7. In the load phase the ADDs and STOREs give the write-through traffic.
A BUSY answer anywhere in the test fails it.

Figures and windows
===================

The following table gives how each figure is computed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
     - Computation
   * - ``ops_per_cycle``
     - 512 cycles of the load phase, from 32 cycles after its first
       acceptance
     - requests accepted in the window and not answered BUSY, divided by 512
   * - ``wakes_per_cycle``
     - 512 cycles of the wake phase, from 32 cycles after its first wake at
       the wake port
     - cycles with ``wake_valid`` in the window, divided by 512
   * - ``latency_min_cycles``, ``latency_max_cycles``
     - every request of the test, all four phases
     - cycles from acceptance to the first cycle of response valid
   * - ``cycles``
     - the whole run
     - the bench's count of clock cycles when the run ends

The load window holds 1,024 of the 1,216 load requests and ends before the
phase does, and the wake window holds 512 of the 640 wakes. Besides the
figures, the bench checks every response against its reference model and
fails a response that is not valid exactly at the due cycle (acceptance plus
9 cycles here, since no response waits for its port).

Views simulated
===============

The RTL run of each level simulates the whole top in RTL. The bank's
configuration names the bank as the instance ``dut.g_bank[0].u_bank`` of the
same testbench. The bench check runs each test once.

The gatesim check (read with ``signoff help function``) runs every test on
the synthesized netlist and on the final netlist of the level, with the
cells' functions from Liberty and no delays. Each runs from four start
states, in which registers, memories and the bench's own uninitialised
variables are filled: three random ones (``seed1`` to ``seed3``) and all
ones (``ones``). The command files beside the logs confirm these options.
The final netlist is the one that the sign-off command writes from the
level's routed design. In the logs read here, the two levels' final runs
differ as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Netlist
     - RTL
   * - final netlist of svc_bank
     - the routed bank, in each of the eight bank instances (the log prints
       ``SIGNOFF netlist`` once for each)
     - the top's own logic
   * - final netlist of svc_top
     - the routed top, which holds the eight banks as blocks
     - the eight banks, compiled from ``rtl/bank``

The array macros take the project's own model (``model/fakeregfile_128x64.sv``)
in every view.

Results
=======

Every workload run printed the same figures, given in the following table.
Each run also printed ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Start state
     - Ops per cycle
     - Wakes per cycle
     - Latency min / max
     - Cycles
   * - svc_bank
     - RTL
     - bench, once
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_top
     - RTL
     - bench, once
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_bank
     - final netlist
     - seed1
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_bank
     - final netlist
     - seed2
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_bank
     - final netlist
     - seed3
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_bank
     - final netlist
     - ones
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_top
     - final netlist
     - seed1
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_top
     - final netlist
     - seed2
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_top
     - final netlist
     - seed3
     - 2.000
     - 1.000
     - 9 / 9
     - 2048
   * - svc_top
     - final netlist
     - ones
     - 2.000
     - 1.000
     - 9 / 9
     - 2048

The synthesized netlists of both levels, from the same four start states,
printed the same lines. The log of the svc_top final netlist from all ones
(``gatesim/final/run.test=workload.ones.log``) reads as follows, and the RTL
logs of both levels (``bench/run.test=workload.log``) hold the same first
nine lines.

::

    FIGURE ops_per_cycle 2.000
    FIGURE wakes_per_cycle 1.000
    FIGURE latency_min_cycles 9
    FIGURE latency_max_cycles 9
    2048 cycles, 2727 responses checked, 640 wakes, 1182 write-throughs
    BUSY judged from a full wake queue 0, write-through queue 0, index in transit 0
    INSTALL required to wait for its index 0 times
    FIGURE cycles 2048
    BENCH PASS
    SIGNOFF netlist
    SIGNOFF place svc_tb.dut.signoff_place

In both levels' reports, the item ``run/test=workload`` of the bench check
passed with ``BENCH PASS``, and the items ``synth/test=workload`` and
``final/test=workload`` of the gatesim check passed with ``passes from seed1,
seed2, seed3, ones``. Both reports also give the figures ``bench_ops_per_cycle`` 2.0,
``bench_wakes_per_cycle`` 1.0, ``bench_latency_min_cycles`` and
``bench_latency_max_cycles`` 9, and ``bench_cycles`` 2048, all taken from the
RTL run. The figures of the gate-level runs were read from their logs, since
the report keeps none for them.

Not run
=======

The routed top and the eight routed banks were never simulated together.
The final run of each level holds one level as a netlist and the other as
RTL. No run annotated delays from the layout. The workload keeps every output
port always ready, so its figures show no back-pressure. Other tests of the
bench cover back-pressure and credit stalls. The load phase has no INSTALL,
miss or registered wait. The wake phase spreads its updates over the banks
in turn, and no request met a full wake queue (the log's BUSY line), so the
wake burst that a bank absorbs is not measured here. Each figure comes from a single window of 512 cycles. The
power check takes its activity from this test, and this record does not
cover it.
