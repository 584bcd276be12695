.. ============================================================================
.. 09_array_lockstep.rst : array wrapper against the withdrawn array
.. ============================================================================

==============================================================
Run 09: the array wrapper in lockstep with the withdrawn array
==============================================================

Each bank's 256x192 array is built from six ``fakeregfile_128x64`` macros,
two deep by three wide: rows 0 to 127 in the first half, rows 128 to 255 in
the second, 64 bits a column. The macro does not define a read of the row
that is written at the same edge, so the wrapper (``rtl/bank/svc_array.sv``)
keeps the write data in that cycle and returns it in place of the macros'
result. The withdrawn two-port array returned the new data there, and the
specification asks for the wrapper to match it cycle for cycle.

This run compared the wrapper with the model of the withdrawn array
(``model/svc_array_model.sv``) in the lockstep testbench
(``tb/array/svc_array_lockstep_tb.sv``) on commit 0bf6535, with seeds 1 to
5, and then ran the same bench on a copy with the forwarding removed. The
testbench and wrapper are those of the RTL freeze; the commit added the
bench's summary, a seed option to ``make ci-array`` and the planted fault.

Stimulus
========

Both arrays start from the same random contents. In each cycle the bench
issues a read and a write to one row with a probability of 15%. Otherwise it
reads with 75% and writes with 60%, to independent rows. 40% of all rows are
drawn from eight hot rows: rows 0, 128, 127 and 255, and two random pairs
that share their macro address in both halves. Every write carries 192 random
bits. The wrapper's read data is compared with the model's in the cycle after
each read.

The macro model returns the inverse of the written bits for a read of the
row written at the same edge. A wrapper that passes on that result therefore
fails in two-state and four-state simulation alike.

The bench counts the following cases, each in one cycle. It fails when the
same-row share is under 10%, when any other count is zero, or on any
mismatch.

.. list-table::
   :header-rows: 1

   * - Counter
     - Condition
   * - same-row read and write
     - read and write of the same row
   * - same half, other row
     - read and write in one half, to different macro rows, so both ports of
       the same three macros are busy
   * - same macro row, other half
     - read and write at the same macro address (row bits 6:0), one in each
       half
   * - read of the row written one cycle before
     - a read of the row whose write was issued in the previous cycle

Results
=======

Each seed ran with ``make ci-array ARRAY_SEED=N``, which printed the bench's
summary. That of seed 1 reads as follows.

::

    array lockstep summary
      seed                                                1
      cycles                                         200000
      same-row read and write                         31737 (15.9%)
      read and write, same half, other row            36483
      read and write, same macro row, other half       1830
      read of the row written one cycle before         2451
      reads of rows 0..127                            78917
      reads of rows 128..255                          78711
      reads compared                                 157628
      mismatches                                          0
    ARRAY LOCKSTEP PASS

The following table gives every seed. Each run took about 100 s.

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles
     - Same row
     - Same half, other row
     - Same macro row, other half
     - Read after write
     - Reads compared
     - Mismatches
   * - 1
     - 200,000
     - 31,737 (15.9%)
     - 36,483
     - 1,830
     - 2,451
     - 157,628
     - 0
   * - 2
     - 200,000
     - 31,751 (15.9%)
     - 36,647
     - 1,704
     - 2,370
     - 157,265
     - 0
   * - 3
     - 200,000
     - 31,594 (15.8%)
     - 36,411
     - 1,777
     - 2,294
     - 157,461
     - 0
   * - 4
     - 200,000
     - 32,053 (16.0%)
     - 36,489
     - 1,833
     - 2,492
     - 157,745
     - 0
   * - 5
     - 200,000
     - 31,758 (15.9%)
     - 36,322
     - 1,883
     - 2,500
     - 157,743
     - 0

Every seed passed, over 1,000,000 cycles and 158,893 same-row cycles in all.

Failing case
============

The patch ``tests/faults/array_no_forward.patch`` removes the write-data
register and the forward select, so that every read returns the macros'
result. ``make check-array-fault`` applies it to a copy of the tracked files
under the build folder and runs ``make ci-array`` there, which printed the
following lines for seed 1.

::

    mismatch in cycle 17, row 147: wrapper 8ec5c0d1b3c124dfb7ec3c81bb9a60779ee3081d50ca14b6 model 713a3f2e4c3edb204813c37e44659f88611cf7e2af35eb49
    ...
      reads compared                                 157628
      mismatches                                      31737
    ARRAY LOCKSTEP FAIL: read data differs from the model
    make: *** [ci.mk:43: ci-array] Error 1

The count of mismatches equals the count of same-row cycles, so every
same-row read failed and no other read did. In the first one the wrapper
returned the inverse of the model's data, as the macro model gives for a
clash. The fault target then printed its own verdict.

::

    PASS  check-array-fault  expected failure of ci-array, 31737 mismatches: ARRAY LOCKSTEP FAIL: read data differs from the model

The target was also tried with a patch that changes only a comment of the
wrapper. ``make ci-array`` passed on that copy, and the target failed with
``FAIL  check-array-fault  ci-array passed on the wrapper without same-row
forwarding``.

Not covered
===========

The lockstep bench ran on the RTL alone. The wrapper's netlist is simulated
only inside the bank's own bench at sign-off, not against the model. The
same-row result of the real macro is not defined, and the bench rests on the
project's macro model to make a wrong use of it visible. The read data is
compared only in the cycle after a read, so its hold between reads is not
checked here. Both macro clocks are one net in the bench.
Seeds beyond 5 were not run.
