.. ============================================================================
.. 22_clock_balance.rst : clock gates of a tap balanced at the top
.. ============================================================================

==================================================
Run 22: clock gates of each tap balanced at the top
==================================================

The top's taps were padded to the latest one, but the spread lay inside the
gated taps: each clock gate of the response queues has its own tree, and the
east gated tap's 33 gates spread over 42.6 ps in the tree stage's estimate.
The tree stage (``flow/top/cts.tcl``) now notes each gate's registers. The
gate of a tap's latest branch is upsized while that makes it earlier (16
gates in the trial build), the earlier branches get buffers ahead of their
gate's CLK pin, and a buffer that makes the miss worse is taken out again.
The root buffer of a branch's tree trims what a whole buffer would
overshoot. The taps are then padded as before, after the latest tap has been
tried with a larger tap buffer. Spare flip-flops and lockup latches are
sinks of the tree but are not measured.

The targets script now measures clk at SS flat, with both levels' hand-off
netlists and parasitics: the span among the top's own 4,268 registers, and
the span of the whole tree with the 29,528 registers of the eight banks.
Each register's latency is taken midway between its early and late arrival,
as sign-off takes it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS
     - run 19
     - balance alone
     - commit 96def5b
   * - top's own registers, span
     - 45.6 ps
     - 26.6 ps
     - 47.4 ps
   * - whole clk tree with the banks, span
     - 92.3 ps
     - 77.2 ps
     - 80.4 ps
   * - top's own registers, mean insertion
     - 457.6 ps
     - 453.0 ps
     - 446.3 ps
   * - flat hold at FF
     - +13.8 ps
     - +13.5 ps
     - +12.2 ps

The "balance alone" column is a trial build with the balance but without the
re-stitch, the latches and the spares. With all of them the own span rose
again to 47.4 ps (earliest ``u_east.u_rsp1_queue.g_entry[3].word_q[24]``,
latest ``u_mid_spine.east1_word[100]``), within the limit of 60 ps; the
cause of the rise was not traced. The limit of 139.3 ps on the whole tree is
the 1.x figure, sign-off's largest skew of any clock at the top.

::

    PASS  check-targets  clock_skew   clk at SS: svc_top's own 4268 registers span 47.4 ps, insertion 446.3 ps, limit 60 ps
    PASS  check-targets  clock_span   clk at SS: whole tree, 33796 registers of svc_top and 8 x svc_bank flat, spans 80.4 ps, limit 139.3 ps
    PASS  check-flat-timing  FF hold: WNS 12.2 ps, TNS 0.0 ps, 0 loaded drivers without parasitics

In the trial build the port budgets' reference register, which sign-off's
helper picks nearest the mean arrival, moved from a lane register to a west
one, and the hold cells before output ports rose from 1 to 1,018. With the
re-stitch and spares in, the reference moved again and that count is 6.
Which register is nearest the mean is a matter of a few picoseconds once
the tree is balanced, so this count may move between layouts.

.. image:: ../doc/img/svc_top.png

The routed top of release 2.0 (run 24). The figures above come from the
layouts that the text names.
