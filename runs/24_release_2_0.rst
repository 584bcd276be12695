.. ============================================================================
.. 24_release_2_0.rst : release 2.0 from a clean checkout
.. ============================================================================

=========================================
Run 24: release 2.0 from a clean checkout
=========================================

Two last changes of the top's layout came from its hold repair. With buffers
alone the repair at global route once put 1,201 cells on 45 endpoints, and
the top's hold cells on other or port paths exceeded the 1.x counts in two
layouts. The kit's delay cells are now freed for the top's hold repair alone,
as they were in the bank (commit 2208b7a). In that layout one lockup latch
stood on a ``clk`` chain, and flat timing failed its link to the next scan
input by 44.1 ps at SS in the functional mode. The flow's constraints timed
every link between registers of a chain over eight periods, as shift mode
switches them, but a latch opens on the falling edge and the functional mode
times its link over half a period. Links that a latch launches now keep their
single-cycle checks in the flow (commit 5e6d26d), and flat timing gives
+42.0 ps.

Power at TT in the workload stays 0.16% over 1.1's at both levels. The
bank's clock network rose from 1.035 to 1.104 mW with its 36 clocked spare
flip-flops and their leaves, which the release 1.1 bank rebuilt today
confirmed (49.679 mW, its clock network 1.035 mW). Power recovery at global
route resized 15 cells for 40 ps of setup and was dropped unmeasured. Leaf
clusters of 30 sinks in the bank's tree took 241 clock buffers where 267 had
stood and brought the bank to 49.667 mW, but the top laid out on those views
overflowed on 40 edges and one arc of its timing view missed the readback's
margin, so it was not kept either. Both levels' power stands on the pending
list.

Figures
=======

Both levels were signed off with ``--record`` in the working copy at commit
503abcf, and ``runs/signoff.csv`` took their figures (commit 1659689). The
following table compares them with release 1.1. Slack, power and IR drop rest
on the array's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - bank 1.1
     - bank 2.0
     - top 1.1
     - top 2.0
   * - setup at SS (ps)
     - +96.0
     - +158.9
     - +95.1
     - +97.4
   * - hold at FF (ps)
     - +13.7
     - +16.2
     - +13.5
     - +14.9
   * - flat setup at SS / hold at FF (ps)
     - n/a
     - n/a
     - +41.0 / +14.1
     - +42.0 / +13.9
   * - hold cells
     - 513
     - 259
     - 5,380
     - 1,731
   * - power at TT (mW)
     - 49.68
     - 49.76
     - 404.18
     - 404.81
   * - die (um2)
     - 7,804.6
     - 7,715.7
     - 99,368
     - 98,766
   * - cells, spares apart
     - 12,146
     - 11,740 (+288 spares)
     - 26,404
     - 22,408 (+776 spares)

The bank's atomic with its bypass, the known-risk path from the result
register through the bypass select and the adder back to the result
register, has +163.6 ps at SS (``u_atomic.result_value[1]`` to
``u_atomic.result_value[30]``, 26 cells, 824 ps of cell delay), against
+201.2 ps in 1.0 and +118.6 ps in 1.1. Synthesis now merges the ACQUIRE
decode and compare into the atomic stage. The bank's worst path is now the
request input at +158.9 ps.

Release run
===========

A clean checkout of commit 1659689, with the locked files beside it, built
with ``make signoff``, laid out both levels from sources to GDS and hand-off
views, read every view back, ran ``signoff run --release`` on each level with
the lock compared, and ran the own checks. It took 50 minutes 41 seconds.
Its routed DEFs equal those of the working copy byte for byte. CI passed on
the same commit in a clean clone with an empty home folder (10 steps, 9
minutes 0 seconds).

::

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  check-flat-timing  SS setup: WNS 42.0 ps, TNS 0.0 ps, 0 loaded drivers without parasitics
    PASS  check-flat-timing  FF hold: WNS 13.9 ps, TNS 0.0 ps, 0 loaded drivers without parasitics
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-targets  hold_cells   top: 1731 hold cells, 105 scan link, 1102 port path, 524 other
    PASS  check-targets  clock_skew   clk at SS: svc_top's own 4268 registers span 40.2 ps, limit 60 ps
    PASS  check-targets  clock_span   clk at SS: whole tree ... spans 79.5 ps, limit 139.3 ps
    OPEN  check-targets  power        svc_bank: 49.757 mW ...; pending as target-power-svc_bank
    OPEN  check-targets  power        svc_top: 404.807 mW ...; pending as target-power-svc_top
    OPEN  check-targets  overflow     top: 7 gcell edges over the adjusted capacity ...; pending as target-top-overflow
    PASS  check-targets  ir_split     svc_bank 0.65% + svc_top 1.22% = 1.87% of the supply, limit 3% per rail
    signoff: checks passed
    4 passed, 0 failed

Three goals of 2.0 stay open on the pending list: power at both levels and
the top's edges over capacity at global route. ``make check-mutants`` was not
run in this session; its undecided proof stands on the pending list as
before. Releases 1.0 and 1.1 were rebuilt from their commits in clones with
no lock beside them. Sign-off's slack check alone gave their released setup
and hold figures to the last digit (1.0 bank +138.25 / +13.67 ps, 1.0 top
+95.11 / +13.52 ps, 1.1 ECO bank +96.01 / +13.68 ps), and the 1.1 ECO bank's
power check gave 49.679 mW, as recorded.

.. image:: ../doc/img/svc_top.png

The routed top of release 2.0.
