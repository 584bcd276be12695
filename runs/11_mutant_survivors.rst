.. ============================================================================
.. 11_mutant_survivors.rst : the two survivors of the mutants check
.. ============================================================================

==========================================================
Run 11: the two survivors of the sign-off's mutants check
==========================================================

The sign-off's mutants check of the frozen RTL (commit 76cfc2d) left one
survivor in each draw, as runs 06 and 08 record. This run tried to close both,
either with a bench test that catches the mutant or with a proof from reset
that no output shows it. Neither survivor could be closed. The first is still
believed unobservable, but no proof finished. The second turned out to be
observable at ``ring_tdo``, in counter fields that the interface declares
meaningless, so no test can catch it and no proof can clear it.

The survivors are listed in the following table, as the check's
``mutants.csv`` gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Draw
     - Number
     - Mutant
   * - top
     - 31
     - ``rtl/bank/svc_bank_ring.sv:74``: the reset value of
       ``g_bank[2].u_bank.u_ring.settings_seen`` inverted to 1
   * - bank
     - 10
     - ``rtl/common/svc_sync.sv:17``: the reset value of
       ``u_ring.u_ring_sync.capture_q`` inverted to 1, the first stage of the
       ring-side acknowledge synchronizer

Method
======

Each mutant is a patch in ``tests/mutants`` that make applies to a copy of
``rtl/`` in the build folder. The second patch gives ``svc_sync`` a reset
value parameter, so that only the ring-side instance of the bank segment
changes. The equivalence checker compared the mutated RTL, synthesized, with
the frozen RTL in its reset mode: both designs start from the same reset and
must agree at every output in every later cycle, for every input sequence.

Both clocks are gated from one proof clock (``svc_proof_clocks``), so that the
checker explores every interleaving of ``clk`` and ``ring_clk`` edges,
coincident edges included. Its parameter ``RATIO`` lets a ring edge through
only after that many core edges since the last one. With 0 either clock may
stop. With 8 the core clock is at least eight times the ring clock, which the
specification's 850 and 100 MHz allow with any phase. Resets after the
first are free inputs.

Settings seen register
======================

With the reset value 1, the core sees a settings edge in the first cycle
after each core reset and loads ``count_enable`` and ``coalesce_enable`` from
the ring, three cycles before the reload that follows every core reset. From
that reload on both designs hold the same state. In between, the counters
differ only if an event arrives, and the write-through queue only if an
operation in the row stage merges with an earlier one. Neither can happen in
the top, whose ports stay not ready for the sweep of 256 cycles after a core
reset. Even a request taken in the first cycle after the reset reaches the
row stage in the fourth cycle, with no earlier operation to merge with, and
the response register in the sixth. A bench test therefore cannot catch the
mutant, and none was written.

The proof used the whole bank (``svc_bank_quiet``, 9,556 cells and 3,839
flip-flops after synthesis, the array macros compared at their pins), both
clocks free, and requests held off for 8 core cycles after each core reset,
as the top's ports are until the sweep ends. It did not finish, as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Set-up
     - Budget (s)
     - Result
   * - bank alone, all inputs free
     - 600
     - exit 2, no relation found
   * - ``svc_bank_quiet``, as in ``check-mutant-settings-seen``
     - 1,500
     - exit 2, no relation found
   * - the same, with registers that no reset sets free after the reset
     - 900
     - exit 2, no relation found

In the second set-up the search for a relation used up its share of the
budget after 1,055 s, and the checker ended without an answer (exit 2). It
also found no run in which the designs part. The checker looks for a
relation between the registers of both designs, and these designs differ in
three registers for three cycles after every core reset, which no
one-to-one relation covers. An open-tool miter of the ring
segment alone (with events held off after the reset, and the coalescing
setting compared outside that window) ran under property-directed reachability
for 15 minutes without an answer and was stopped. That miter left out the
rest of the bank, so even a pass would not have covered the bank's outputs.
It is not kept.

The set-up was seen to fail on a mutant that shows. With the reload after a
core reset lost (``reload_delay`` reset to all ones), the settings that the
ring held before a core reset never reach the core again. The checker found
that difference at ``ring_so``, in frame 3,966 of its trace.

::

    PASS  check-mutant-settings-fault  expected difference at ring_so, exit 1
    in 609 s

The survivor stays open. The reasoning above is unchanged, and no machine
proof backs it.

Ring-side acknowledge synchronizer
==================================

The proof used the TAP and one bank segment (``svc_ring_path``, 778 cells and
301 flip-flops), with the bank's ring reset one ring cycle behind the TAP's
as in the top, and ``RATIO`` 8. The checker found a difference at ``ring_so``
in 17 s.

::

    PASS  check-mutant-ring-capture-shows  expected difference at ring_so,
    exit 1 in 17 s

Its trace, replayed in Verilator on both RTL versions, gives this sequence.
After a ring reset the TAP enters Run-Test/Idle and raises a snapshot
request, and the core turns its acknowledge from 0 to 1 three core cycles
later. The first stage, preset to 1 by the mutant, already agrees with that
acknowledge, so the mutant loads the ring-domain copy one ring cycle earlier
than the frozen RTL. A core reset that begins in that ring cycle clears the
snapshot, which the frozen RTL then copies. After an instruction scan that
leaves Update-IR for Select-DR-Scan, and so raises no further request,
Capture-DR takes the copy, and the frozen RTL shifts out zero counters where
the mutant shifts out those of the snapshot. The core reset's length does
not matter, only its start. The trace stays in Run-Test/Idle for fewer than
the four cycles that the interface asks for, but a longer stay moves neither
load, so a legal sequence gives the same difference.

The interface specification (section 8, a ring access against a core reset)
gives a counter read whose snapshot request is not yet acknowledged when the
core reset begins counter fields that carry no meaning. In the frozen RTL
the ring-domain copy is loaded only after the reset began, so both results
are allowed, and the bench cannot judge them. The mutant is therefore neither
caught by a legal test nor unobservable.

Without core resets after the first (``CORE_RESETS`` 0), the difference
should vanish, but the checker found no relation here either and ended
without an answer (exit 2) after 903 s.

The survivor stays open, with this reason. The finding touches the
specification's wording. Section 9.2 says that a snapshot acknowledged before
the core reset is still read after it. The core turns its acknowledge up to
three ring cycles before the ring-domain copy is loaded, and a core reset
that begins between the two loses the snapshot. The interface's rule holds
only if "acknowledged" means the load of the ring-domain copy.

Checks
======

The make include ``tests/mutants/mutants.mk`` runs the four jobs, each into
its own folder under ``$(MUTANTS_DIR)``. Only exit 0 counts as a proof and
only exit 1 as an expected difference, so a check without an answer fails.
Each check that expects a proof has a partner that must show a difference in
the same set-up. The ring set-up, run by hand on an unchanged copy of the
RTL, ended equivalent (exit 0) in 3 s, which the checks that expect a
difference would fail. The following table gives the results of the four
targets in this run.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Target
     - Expects
     - Result
   * - ``check-mutant-settings-seen``
     - equivalent
     - fails, exit 2 after 1,010 s
   * - ``check-mutant-settings-fault``
     - different
     - passes, exit 1 in 609 s
   * - ``check-mutant-ring-capture``
     - equivalent
     - fails, exit 2 after 903 s
   * - ``check-mutant-ring-capture-shows``
     - different
     - passes, exit 1 in 17 s

No bench test was added, so the bench and the sign-off's mutants check were
not run again, and the draws still catch 29 of 30 at each level.
