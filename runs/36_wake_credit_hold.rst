.. ============================================================================
.. 36_wake_credit_hold.rst : the 3.1 top's wake credit hold traced
.. ============================================================================

==================================================
Run 36: the wake credit hold of the 3.1 top traced
==================================================

Release 3.1's top (commit 005262b, run 34) signs off with a worst hold slack
of +2.6 ps at FF, on the path from the input port ``wake_credit`` to
``u_east.u_wake_credit.returned_q``. The same path kept +25.7 ps in release
3.0, whose worst hold end was +11.8 ps on ``u_mid_row1/mid_rsp0_word_q[12]``.
The 3.1 release build was timed again, read-only, in OpenROAD 26Q2 as
sign-off times it: the kit's FF NLDM libraries with sign-off's copy of the
sequential ones, the bank's FF view, sign-off's layout database and FF
extraction, and the constraints of both modes, at four threads. The trace
gives +2.552 ps in mode ``func`` and in mode ``shift``, exactly sign-off's
figure. The 3.0 release build was timed the same way.

1. Path at FF
=============

The port enters on the east edge (488.8, 168.7 um) and reaches one register
alone. Its minimum input delay of 0 is counted from the clock arrival at the
register that sign-off's procedure takes as nearest the mean arrival of the
top's 4,269 registers, ``u_east.u_rsp1_queue.g_entry[6].word_q[14]``. That
register is clocked through the ``east_gated`` tap and the clock gate
``u_east.u_rsp1_queue.g_entry[6].u_gate.u_gate`` (ICGx1), so the data is
launched at its early arrival of 237.8 ps. The capture register is clocked
from the ``east`` tap through ten buffers without a gate: ``clock_root``,
``clock_spine_east`` and ``clock_repeat_east`` (BUFx16f), the tap's two
padding buffers ``clock_delay_east_0`` and ``_1`` (BUFx4), ``clock_tap_east``
and four tree levels (BUFx12f, the leaf with 24 loads). No reconvergence
credit is given, since the launch is a port, so the 16.5 ps by which the
early and late arrivals differ at ``clock_repeat_east`` on the shared trunk
stay in the check. Both modes report the same lines:

::

    237.8175 ^ u_east.u_rsp1_queue.g_entry[6].word_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    237.8175 v input external delay
    242.2569 v wake_credit (in)
    255.5900 v input6100/Y (BUFx2_ASAP7_75t_L)
    269.9664 v _16801_/Y (AND2x2_ASAP7_75t_L)
    283.5312 v hold10042/Y (BUFx2_ASAP7_75t_R)
    299.9737 v hold10043/Y (BUFx4_ASAP7_75t_R)
    300.1177 v u_east.u_wake_credit.returned_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    285.3424 ^ u_east.u_wake_credit.returned_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0000   clock uncertainty
      4.2232   library hold time
    297.5656   data required time
      2.5521   slack (MET)

The cells of the data path are given in the following table, with their
places and their delays at FF.

============================================ ================== ================ =========
Cell                                         Type               Place, um        Delay, ps
============================================ ================== ================ =========
``wake_credit`` (port and wire)              input              488.8, 168.7     4.4
``input6100``                                BUFx2_ASAP7_75t_L  473.3, 152.0     14.3
``_16801_``                                  AND2x2_ASAP7_75t_L 472.9, 130.4     14.2
``hold10042``                                BUFx2_ASAP7_75t_R  463.0, 123.1     12.8
``hold10043``                                BUFx4_ASAP7_75t_R  462.6, 123.1     16.6
``u_east.u_wake_credit.returned_q``          SDFHx1_ASAP7_75t_R 457.6, 123.1     capture
============================================ ================== ================ =========

The two hold cells are buffers, not the kit's delay cells that the repair is
given, and they stand 5 um east of the register in its row. Both were placed
by the clock-tree stage's repair and are unchanged after it.

2. Clock arrivals
=================

At FF the mean arrival of the top's registers, midway between early and
late, is 257.2 ps. The reference register lies at 257.2 ps and the capture
register at 266.0 ps, 8.8 ps after the mean, with 274 registers later still.
The ``east`` tap's 731 registers average 265.7 ps, the latest of the taps,
although the clock-tree stage had balanced that tap to the mean at SS.

3. Repair and margins
=====================

The clock-tree stage repairs hold to 15 ps and the global-route stage to
12 ps, each against the router's own estimate. The path passed through the
stages as the following table gives.

================================ ====== ============= ================================
Stage                            Margin Slack at FF   Port reference register
================================ ====== ============= ================================
Clock tree, placement wires      15 ps  +14.0 ps      not reported
Global route, after the repair   12 ps  above +15.5   ``u_port_in.swept_q``
Detailed route, router's figure  none   +11.5 ps      ``u_port_in.swept_q``
Sign-off                         none   +2.6 ps       ``...g_entry[6].word_q[14]``
================================ ====== ============= ================================

The clock-tree repair stopped 1 ps short of its margin, and the global-route
repair left the path alone. The 8.9 ps between the router's figure and
sign-off have two parts, which were separated by timing the routed layout
with the route stage's own extraction (the hand-off SPEF):

- The stages read their constraints before any wire is estimated, so their
  port reference is chosen on arrivals without wires. Chosen that way, it is
  ``u_port_in.swept_q`` on the ``west`` tap, which lands 3.7 ps after the
  mean once the wires count, and the path gives +11.43 ps (the router's
  +11.46 ps). With the reference chosen after extraction, as sign-off does,
  the same parasitics give +6.50 ps, 4.9 ps less.
- Sign-off's own extraction takes a further 3.9 ps, from +6.50 to +2.55 ps.
  It makes the capture arrival on the long east branch 8.8 ps later and the
  reference's 5.6 ps later, and the data path 1.1 ps shorter.

4. Comparison with release 3.0
==============================

The 3.0 release build (commit 9506b5a) was timed the same way. The following
table compares the two paths at sign-off, in ps.

========================================== ========== ==========
Figure at FF                               3.0        3.1
========================================== ========== ==========
Mean arrival of the top's registers        263.9      257.2
Capture register, mid arrival              280.5      266.0
Capture after the mean                     +16.5      +8.8
Reference, early arrival                   244.4      237.8
Capture, late arrival                      300.3      285.3
Hold time of the capture register          6.6        4.2     
Delay the data path needs                  70.6       59.7
Data path delay                            96.3       62.3
Hold cells                                 4          2
Delay of the hold cells                    71.7       29.2
Slack                                      +25.7      +2.6
========================================== ========== ==========

The 3.1 path needs 11 ps less delay than 3.0's, because its capture clock
sits nearer the mean and its register is an SDFHx1 where 3.0 had an SDFHx2.
The 3.0 path was padded far beyond that need. Its clock-tree stage left it
at +6.5 ps with one HB2xp67 beside the port, and the global-route estimate
then put it at -11.2 ps, so the repair added three buffers (47.7 ps) beside
the register. Timed in the stages' order, 3.0 takes a request-word register
(``u_port_in.bus1_word[100]``) as the port reference, and it lies at the FF
mean once wired. In 3.1 the request words take the earlier ``port_words``
tap (commits b43031d and 7688a29), and the reference falls on
``u_port_in.swept_q`` instead. The wake data registers kept at their
synthesized size and the restitched synchronizers are not on this path.

5. Cause
========

The repair of 3.1 brought the path to its margin as the router measures it,
+14.0 ps at the clock tree and +11.5 ps after routing, and stopped there.
That measure starts the port delay from a reference register chosen before
any wire is estimated, whose early arrival is 4.9 ps later than that of the
register sign-off takes. Sign-off's extraction, with a later clock on the
long east branch, takes another 3.9 ps, so 8.9 of the 12 ps margin are gone
at sign-off. Release 3.0 showed +25.7 ps only because its global-route
repair padded the path some 14 ps beyond its margin.

6. Fix
======

Release 3.1 is not changed. For a new layout of the top, the global-route
stage should read the constraints after ``estimate_parasitics
-global_routing``, so that the port reference is chosen on wired arrivals,
as at sign-off. The route stage repairs nothing, so its reading does not
matter. The derivative's top sets ``sdc_on_wires`` for this (run 39), and
release 3.1's settings leave it unset. With this layout's route-stage extraction that
moves the path's figure from +11.4 to +6.5 ps, below the 12 ps margin, so
the repair pads it with about one more cell, and the 4 ps left between the
two extractions stay within the margin. The path's setup slack at SS is
+85.4 ps, which leaves room for the cell. The change moves every port budget
of the stages by a few picoseconds and must be judged on a full layout.

7. Not checked
==============

The layout stages were not run again on 3.1, so their choice of reference is
inferred from their logs and from a timing that reads the constraints before
the parasitics, which reproduces the router's figure to 0.03 ps. The clock-tree
stage's placement estimate was not reproduced. Hold at SS and TT, flat timing with the eight banks and the 3.0 commit
62d6765 were not timed again; that commit's sign-off report gives the same
figures as 9506b5a. The hand-off SPEF escapes the slash in 6,664 names, and
a copy with them plain was read.
