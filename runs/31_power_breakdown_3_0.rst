.. ============================================================================
.. 31_power_breakdown_3_0.rst : release 3.0's sign-off power by group
.. ============================================================================

================================================
Run 31: the power of release 3.0 by group, idle
================================================

Before any change of release 3.1, the sign-off power of both 3.0 levels
(run 30's layouts of commit 9506b5a) was split by group and by kind with
``scripts/power_breakdown.py``. The script reads a level's sign-off report
and its per-instance power table, takes the drivers of clock nets from the
routed DEF, and adds the specification's 3.53 mW to each array macro as
sign-off does. It fails when its groups do not add up to the total within
1%; given 2.0 mW in place of 3.53 mW on the 3.0 bank it failed, 15.7% off.
Every figure rests on the macros' typical-only view and is an estimate.

Workload
========

The workload is sign-off's: the locked testbench's workload run at
``+period_ns=1.000``, at TT. The bank's 58.51 mW splits as the following
table gives (mW, and pJ a cycle at 1.000 ns).

=============================== ========= ======== ========= ======= ====== ======
Group                           Instances Internal Switching Leakage Added  Total
=============================== ========= ======== ========= ======= ====== ======
array macros, Liberty part      6         32.293   0.002     0.773   0      33.068
array macros, added power       6         0        0         0       21.180 21.180
registers                       3,871     2.272    0.088     0.001   0      2.361
clock network                   243       0.543    0.885     0       0      1.428
clock gates                     32        0.011    0         0       0      0.011
hold cells                      289       0.009    0.007     0       0      0.016
combinational cells             7,659     0.143    0.299     0.001   0      0.443
total                                     35.271   1.281     0.776   21.180 58.508
=============================== ========= ======== ========= ======= ====== ======

The standard cells spend ``power_mw - macro_power_mw`` = 58.508 - 54.248 =
4.26 mW, 4.26 pJ a cycle. Sign-off's own figures agree: clock 1.433,
sequential 2.361, combinational 0.466 mW. The macros' Liberty part is their
clock pins (6 macros, 2 pins, 2 edges, 1.345 pJ, 32.3 pJ) and 0.77 mW of
leakage; the stand-in view charges it in every cycle, whatever the enables.

The top's 476.32 mW is the eight banks at the bank run's 58.508 mW each,
468.06 mW, and 8.26 mW of its own cells, which the following table splits.

=============================== ========= ======== ========= ======= ======
Group                           Instances Internal Switching Leakage Total
=============================== ========= ======== ========= ======= ======
registers                       4,574     3.252    0.168     0.003   3.423
clock network                   613       0.922    1.259     0       2.181
clock gates                     74        0.027    0.002     0       0.029
hold cells                      1,958     0.039    0.025     0       0.065
combinational cells             16,966    0.435    2.078     0.046   2.559
top's own cells                           4.675    3.532     0.050   8.257
=============================== ========= ======== ========= ======= ======

Idle cycle
==========

The locked testbench has no idle run, and it takes no new one. In its ring
run with seed 8 the TAP waits in Run-Test/Idle for 558 cycles after the last
response of a snapshot round, with no request, response, wake or
write-through, no ring access and every array enable low; a monitor of the
top's and every bank's ports and pipeline valids found this the longest idle
stretch of the twelve runs, in the simulator and in Verilator at the same
times. The configurations ``signoff/svc_bank_idle.toml`` and
``signoff/svc_top_idle.toml`` take sign-off's power over the window from
327,683 to 328,041 ns (358 cycles, 100 cycles from each end), run with
``--only power``:

::

    figures: power_mw=57.776
    SIGNOFF PARTIAL svc_bank-idle (not signed off): 1 passed; ...
    figures: power_mw=473.03
    SIGNOFF PARTIAL svc_top-idle (not signed off): 1 passed; ...

An idle bank draws 57.78 mW, 57.8 pJ a cycle: 33.05 mW of macro Liberty
power, 21.18 mW added, 2.11 mW of registers and 1.42 mW of clock network,
which the ungated clock keeps switching, and nothing else of note. Its floor,
the added power and the macros' leakage, is 21.95 pJ. Sign-off's top figure
counts each bank at the bank's workload power, so the block's idle energy is
the top's own 4.96 mW (registers 2.81, clock network 2.08) plus eight idle
banks, 4.96 + 8 x 57.78 = 467.2 pJ a cycle, against 476.3 pJ in the workload.

What 3.1 acts on
================

In a bank, the macros' clock pins (32.3 pJ) are clocked in every cycle while
the workload reads about 0.25 rows a cycle, and registers and clock network
(3.79 pJ of the cells' 4.26) load data whether or not an operation is
valid, 3.53 pJ of it even when idle. These are the lines that the gated
array clocks and the valid enables of release 3.1 act on. The standard cells'
goals of 3.1 are set from this run: at most 3.41 pJ a cycle in a bank (80%
of 4.26) and 8.26 pJ for the top's own cells.
