.. ============================================================================
.. 18_wt_entries.rst : a test for the write-through queue survivor
.. ============================================================================

================================================================
Run 18: merges and the replacement guard on every queue entry
================================================================

The ECO top's mutants check in run 17 left a new survivor, bit 2 of a bank's
write-through queue pop mask inverted (``svc_wt_queue.sv:79``). With it the
occupied flag of entry 2 clears a cycle after the entry is allocated, so no
later update merges into that write-through, and the replacement guard
forgets its index. No bench case held a write-through in a given entry for
more than a cycle and then relied on it.

The hazards run now also plays ``tests/cases/wt_entries.hex`` in all eight
banks. With the write-through port stalled it fills each bank's queue, and
the case requires that an INSTALL of another tag on a queued index is BUSY
while the queue is not full (only the guard can refuse it), that an update
needing a new entry is BUSY once the queue is full, that an ADD to each of
the four queued rows is then DONE with its old value because it merges, and
that the L2 receives exactly one write-through of each row with the merged
value once the port is released. Between its two passes the guard is tested
on every entry position and the merges on all four. The bench change is one
line in ``eco/acquire_tb.patch`` that names the case file. The case file was
first written with a short script that was not kept, and is maintained by
hand.

With the mutant put into a scratch copy of the patched RTL, the bench failed
in the hazards run with ``directed case wants BUSY, got DONE: INSTALL ...
bank=2 index=e1``, and with the guard lines removed from a scratch copy of
the case, the merge part failed alone (``wants DONE, got BUSY: ADD``). The
twelve bench runs take 6.7 s of simulation together, against 6.2 s before.
The top's mutants check then caught 29 of 30 (96.7%) and 20 of 20 in control
logic; the one survivor is 1.0's settings seen register (run 11), and two
other mutants were proved equivalent.

Both ECO configurations were then run again at the release bars in the
working copy, with the lock beside it, on the layouts of run 17, at commit
acd72c5.

::

    SIGNOFF PASS svc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS svc_top_eco: 32 passed; not applicable: antenna, rebuilt
