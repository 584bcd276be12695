.. ============================================================================
.. 06_ring_fix_bank_signoff.rst : ring fix, rebuilt bank and its sign-off
.. ============================================================================

==============================================================
Run 06: ring fix across a core reset and the rebuilt bank
==============================================================

This run decided the last RTL change and the RTL freeze. Both levels were
rebuilt from synthesis to GDS on commit 76cfc2d, and the bank was signed off
on it with ``--record``.

Failing test
============

A new ring check reads the counters after a core reset whose snapshot
request was acknowledged before the reset. On the previous ring RTL it failed
with the following line.

::

    snapshot read across a core reset, round 0: bank 0 counters
    ops 0 wakes 0 busy 0 missed 0, expected 36 5 0 10

Diagnosis
=========

Each segment reset its seen register to 0 while the synchronized request
toggle still stood high after an odd number of requests. The first cycles
after the reset therefore saw a request edge, loaded a snapshot of the
cleared counters and turned the acknowledge, and the ring-domain copy took
the zeros. The acknowledge register was reset as well, which gave a second
unrequested acknowledge when it had stood high.

Fix
===

The request synchronizer and the seen register of each segment, in the bank
and at the top, keep their state through a core reset, and the seen register
is the acknowledge itself. A core reset then raises neither a request nor an
acknowledge, and the copy keeps the snapshot taken before it. The crossing
entries of both configurations name the new acknowledge register. With the
change the whole bench passes, and the new check fails on the old RTL.

Bank sign-off
=============

The rebuilt bank has 12,068 placed cells (3,835 flip-flops, one fewer than
before) at 52.4% utilization. The full sign-off run gave these lines.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS svc_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The following table gives the figures against run 05. The macro timing rests
on the kit's typical-only view, so slack, power and IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup at SS (ps)
     - +140.7
     - +134.2
   * - hold at FF (ps)
     - +14.9
     - +12.8
   * - port registers to the mean at SS (ps)
     - 7.5
     - 14.9
   * - IR drop, VSS / VDD
     - 1.01% / 0.59%
     - 1.01% / 0.59%
   * - synthesis cells
     - 9,905
     - 9,892
   * - wire length (um)
     - 96,437
     - 97,480
   * - power at TT, workload (mW)
     - 49.56
     - 49.56

Coverage and mutants
====================

The bench reaches 602 of 602 lines and 265 of 265 branches of the top's RTL,
with no exclusion. The bank's draw caught 29 of 30 and 20 of 20 in control
logic. Its survivor inverts the reset value of the first stage of the
acknowledge synchronizer on the ring side. After a ring reset that loads the
ring-domain copy from the snapshot held in the core, within the first two
ring cycles, while the TAP is still held in Test-Logic-Reset. Every
Capture-DR with RING selected comes only after an instruction scan, at least
nine ring cycles after the snapshot request raised on entry to
Run-Test/Idle, and that request's acknowledge loads the copy again about
three cycles after it. The mutant therefore changes no read that the
interface allows, as long as ``clk`` runs. With ``clk`` stopped no snapshot is
acknowledged, and the interface gives the counter fields no meaning. The top's
draw in CI caught 29 of 30 and 20 of 20. Its survivor inverts the reset
value of a bank's settings seen register, which loads the held settings two
cycles before the reload that follows every core reset. The request ports
stay not ready until every row has been cleared, so no operation and no
counted event meets the early settings. Both survivors are listed as
weaknesses of the draw. That neither can be seen at an output rests on this
reasoning and was not proved.

RTL freeze
==========

With this run the RTL is frozen at commit 76cfc2d. Later RTL changes need a
reason from a report, a review or a failing test.
