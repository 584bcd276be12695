.. ============================================================================
.. 41_merge_mend_layouts.rst : both designs laid out after the merge mend
.. ============================================================================

================================================================
Run 41: both designs laid out again after the write-through mend
================================================================

The write-through queue merged a changing update into every queued entry of
its index. Several such entries exist only after ``coalesce_enable`` was 0
for a while, and each then left with the newest value, so the older values
never reached the L2. The queue now merges into the youngest entry of the
index alone (commit ec96d9d). A directed test at the top's ports turns
merging off and on by ring passes and checks the write-through port; it
fails on the queue of 0f73162 on both designs (``expected 1 ADD, 2 ADD, 103
ADD, seen 103 ADD, 103 ADD, 103 ADD``) and passes on the mended one. The
queue is shared by the banks of both designs, so both designs were laid out
again, with the constraints of the same round: the scan enable timed in both
levels' layouts at its shift budget, and the flat check run in both modes.
All layouts ran at four threads; every figure that rests on the macros'
typical-only view is an estimate.

Banks
=====

The first layouts from the mended sources held 562 hold cells in the 3.1
bank (435 before) and 839 in the derivative's (362). Layouts of the earlier
sources rebuilt at the same thread count gave 435 and 362 again, and the
mended sources with the earlier layout constraints gave 491 and 892, so the
netlist change, not the scan enable, moved them. The tree builder had left
the wake and write-through entry gates 14 to 19 ps behind the ungated
registers' mean at SS (the earlier layouts: -9 to +5 ps), because one level
up would have taken them further ahead; their wide entry registers then took
hold cells on their data. In the derivative the array write clocks also came
out 0 to 17 ps behind the result registers at FF (4 to 17 ps ahead before),
and 290 cells stood on the macros' write data.

==================================== ========== ==========
Attempt                              3.1 bank   Derivative
==================================== ========== ==========
Earlier sources (release 4.0)        435        362
Mended sources, as before            562        839
Array gates led 45 ps, not 30        -          3,066
Array gates led 60 ps                -          3,084
Late gates lifted and padded (kept)  468        621
==================================== ========== ==========

Leading the array gates further put the macros' read data ahead of the
registers that capture it. A gate more than 8 ps behind now goes up a level
all the same and is padded back with buffers, as an array gate is (commit
89b8039). The buffers' steps of about 40 ps still leave the derivative's
wake entry gates 9 to 15 ps late. Both counts stay above their goals and
stand on the pending list with these attempts.

Tops
====

On the new banks the tops' global routes ended 15 (3.1, 22.68 um strips) and
13 (derivative, 24.30 um) gcell edges over capacity, nearly all over the
lower strip's east half where the lanes' repeaters run. The strips were
raised, each layout judged at the global route.

=============== ============== ======== ============ ==================
Design          Strips         Edges    Hold cells   Setup at SS, router
=============== ============== ======== ============ ==================
3.1             22.68 um       15       1,162        -29.2 ps (GR)
3.1             23.22 um       6        1,495        +12.8 ps (GR)
3.1 (kept)      23.76 um       3        798          +19.8 ps (GR)
3.1             24.30 um       9        1,027        +36.3 ps (GR)
3.1             24.84 um       24       1,527        +14.3 ps (GR)
Derivative      24.30 um       13       1,560        +0.3 ps (GR)
Derivative      24.84 um       10       1,550        -0.9 ps (GR)
Derivative      25.38 um       1        1,672        -14.3 ps (GR)
Derivative      25.92 um       1        2,042        +9.7 ps (routed)
=============== ============== ======== ============ ==================

With its request-word tap led 15 ps at FF, the derivative's own ``clk``
registers spanned 66.6 ps at SS against the 60 ps goal, as in release 4.0.
With a 5 ps lead the 25.38 um layout spanned 44.5 ps, but flat timing found
the port path from ``req0_valid`` to ``u_port_in.bus1_sel[1]`` 1.7 ps short
at SS (its capture leaf 66 ps ahead of the port reference, five hold
buffers on it). The 25.92 um layout with the 5 ps lead is kept: 1 edge over
capacity, 2,201 hold cells, span 44.2 ps, flat setup +32.2 ps.

Its first sign-off failed hold at FF by 1.9 ps on ``wake_credit`` to
``u_east.u_wake_credit.returned_q``, in both modes and nowhere else. With
the 5 ps lead, sign-off's port reference at FF is a request-word register
(``u_port_in.bus1_word[69]``, 260.7 ps), ahead of the register that the
repair counted from, and the repair's 12 ps margin fell short; the path had
+62.1 ps of setup at SS. The global-route stage now puts one delay cell
ahead of each data pin that a design lists (``hold_pads``, commit 189fcda),
after the hold repair; flat timing then gives +14.8 ps at FF and +31.7 ps of
setup at SS, and the span is 44.3 ps.

Sign-off and own checks
=======================

Each level ran ``signoff run --record``: the 3.1 levels at commit 54343d6,
the derivative's bank at e6bd415 and its top at 189fcda. The derivative's
bank failed only its structure check, on four lockup latches not listed
under ``[[allow]]``; listed as at the top, the check passes. Its top then
passed every check but ``levels``, which reads that bank report; its setup
is +30.1 ps and its hold +11.8 ps, and the release run (run 42) signs both
off together.

::

    SIGNOFF PASS svc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS svc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF FAIL svc_bank_64x64 (not signed off): 28 passed; failed: structure
    PASS  structure    7 of 7 items passed (after the [[allow]] entry)
    FAIL  levels       0 of 1 items passed
            fail svc_bank: build/64x64/signoff/svc_bank/report.json says FAIL
    SIGNOFF FAIL svc_top_64x64 (not signed off): 29 passed; failed: levels

    PASS  check-flat-timing  func SS setup: WNS 49.1 ps   (derivative +31.7 ps)
    PASS  check-flat-timing  func FF hold: WNS 10.3 ps    (derivative +14.8 ps)
    PASS  check-flat-timing  shift SS setup: WNS 313.1 ps (derivative +301.4 ps)
    PASS  check-flat-timing  shift FF hold: WNS 10.3 ps   (derivative +14.8 ps)
    PASS  check-targets  clock_skew   clk at SS: svc_top's own 4268 registers span 43.6 ps (derivative 44.3 ps)
    OPEN  check-targets  hold_cells   bank: 468 hold cells; pending as target-bank-hold-cells, bound 468
    PASS  check-targets  hold_cells   top: 798 hold cells, 86 scan link, 274 port path, 438 other
    OPEN  check-targets  overflow     top: 3 gcell edges; pending as target-top-overflow, bound 3

The figures of both designs are in the README's table. The directed merge
test was then extended: sign-off's draw of mutants on the bank left
``u_wt.tail_passed[3][3]`` stuck at 1 alive, which matters only with a full
queue whose head is at entry 3. Its cases 3 and 4 now fill the queue at each
head position with one index at distances 1, 2 and 3, and the twelve
stuck-at mutants of the walk toward the tail and the eight of the
younger-match bits all fail it.

Not checked
===========

The scan enable is timed in the layouts alone: held in both signed-off
modes, and against ``clk`` it would reach the ``ring_clk`` scan flip-flops
as a crossing whose one-period bound a 4 ns input delay cannot meet (an
early sign-off of the bank with it failed ``constrained`` on 3,866 enable
paths). The idle window of the bench's ring run was not re-derived for the
mended sources; the idle figures use the window of run 31. The macro clock
arrivals in the README come from a timing session of this record's own on
the routed banks, not from sign-off.
