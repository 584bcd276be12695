.. ============================================================================
.. 39_top_64x64_layout.rst : the derivative's top laid out
.. ============================================================================

=====================================
Run 39: the derivative's top laid out
=====================================

The derivative's top keeps the structure of release 3.1 (two rows of four
banks, the upper row mirrored, the spine, the result strips on M7, the west
and east regions, the pin sides and the clock trunk), derived by the same
scripts from the derivative bank's outline of 127.008 x 79.920 um. The top
steps banks by 130 um (13 strap pitches of 10 um), which leaves 2.992 um
channels between banks, and the spine stays at 11.88 um. The die is 569.025
x 221.400 um (125,982 um\ :sup:`2`, goal 132,000), with an aspect of 2.57.
Two changes of its flow settings follow from run 36 and from the first
layout, and both are guarded by settings that release 3.1 does not set:

- ``sdc_on_wires``: the global-route stage reads its constraints again after
  the first global route, so that the port budgets count from the reference
  register that sign-off also takes on wired arrivals.
- ``strip_height`` 23.76 um (3.1: 22.68 um), and ``port_words_corner`` fast:
  the request-word registers' tap leads the top's other registers by
  ``port_words_lead`` (15 ps) at the fast corner, where their hold is judged,
  since their padding drives long wires whose delay shrinks less than the
  cells' from SS to FF.

Hold cells and global route
===========================

Every layout below was taken through global routing with its repair. Hold
cells are counted by the targets check for A (at its global route), D and I
(routed), and from the repair's reports for the others. Release 3.1 needed 1,289 hold cells
and ended its global route 1 edge over capacity (run 34). The following
table gives each attempt.

===== ==================================================== ========== =========
Try   Change against the first                             Hold cells Edges
===== ==================================================== ========== =========
A     first layout: 3.1's settings with ``sdc_on_wires``   1,790      16
B     A without ``sdc_on_wires``                           1,964      15
C     strips 23.76 um, request words led 30 ps at SS       1,822      19
D     strips 23.76 um, request words led 15 ps at FF       1,733      4
E     D with the east region 20 lane tracks a micron       1,540      17
F     D with the spine mouth's blockage 30 um longer       1,457      10
G     D with the request words led 25 ps at FF             1,520      7
H     D with the VDD straps moved for the static drop      1,663      20
I     H with strips of 24.30 um                            1,617      6
===== ==================================================== ========== =========

The static drop was estimated at placement first (``make VARIANT=64x64
ir-estimate``): 0.39% and 0.57% in a bank (VDD, VSS) and, on layout I, 0.29%
and 0.47% at the top, against 1.35%. The estimate is a relative figure, 2.3 to 3.6
times below sign-off's here, and it did not show the drop on the M6 run from
each bank's middle, where sign-off feeds the bank, to the nearest VDD
crossing, which sign-off found on layout D.

Layout D ended nearest the goal of 0 edges, and its hold cells stayed
within 20% of the fewest, so it was signed off first. Its sign-off passed
every check but the static-drop goal: VDD dropped 1.36% against 1.35% (VSS
0.82%). Sign-off feeds each bank at its middle, 3.5 um into a 10 um strap
pitch, which lay 1.0 um of M6 from the nearest VDD crossing at 2.5 um and
0.2 um from a VSS crossing. Layout H moves the top's VDD straps over each
bank, with the bank's own supply points, to 3.95 um, so that both nets
cross within 0.45 um of the middle as in release 3.1; its moved straps left
the lower strip's east end 20 edges over capacity, and layout I raises the
strips to 24.30 um and is kept (commit a659312). The edges over capacity of
A lay in the upper strip over banks 6 and 7 (11, horizontal) and at the
spine's east mouth (5); the taller strips of D cleared the strip, and three
of its four stand at the corners of the spine mouth beside banks 3 and 7.
Widening the east region (E) and lengthening the mouth's blockage (F) moved
the overflow into the lower strip's east end and did not lower it.

Of D's 1,733 hold cells, 782 stand before the request-word registers
``u_port_in.bus0_word`` and ``bus1_word`` (3.1: 385). Their input budgets
count from a reference register near the mean arrival, and the data must
arrive after that register's early clock plus the capture's late clock,
hold time, 8 ps of uncertainty and the repair's margin. Timed on D's global
route at FF, the reference (``u_east.u_rsp0_queue.g_entry[7].word_q[42]``,
behind a clock gate) is clocked at 272.1 ps early, and ``bus0_word[5]`` at
312.3 ps late, so the path needs about 65 ps of delay against 53 ps in 3.1,
which takes a third or fourth delay cell a bit. At the slow corner the tap
leads the others' mean by 14 to 19 ps in every try, at the fast corner by 0
to 2 ps, as in 3.1 (0.7 ps late). A lead asked for at FF (D, G) was met on
the clock-tree stage's placement wires but came out at 0 to 2 ps on the
global route's, a difference that was not traced further. The output side needs fewer
cells than 3.1's (176 before the output queues' registers against 441
before the output ports). The count stays on the pending list
(``target-top-hold-cells-64x64``) with I's figure of 1,617 (123 scan link,
500 port path, 994 other), and so does the overflow
(``target-top-overflow-64x64``, 6 edges).

Wake credit input
=================

Release 3.1 signed off with +2.6 ps of hold at FF on the wake credit input
(run 36). In D, the global-route stage reads the constraints on wires and its
repair puts two delay cells (``HB2xp67``, ``HB1xp67``) after the port, and
sign-off gave +7.7 ps on that path. In the released layout I it is +9.2 ps,
still the top's worst hold path: the reference is now chosen as sign-off
chooses it, and what is left is the repair's 12 ps margin less the 3 to 4 ps
between the router's extraction and sign-off's.

Clock skew
==========

The targets check measures layout I's own ``clk`` registers flat at SS at a
span of 67.8 ps against the goal of 60 ps (3.1: 46.0 ps). All registers but
the 256 request words span 38.4 ps (451.6 to 490.0 ps); the request words,
led 15 ps at the fast corner, stand at 422.2 ps at SS. Three layouts were made
from I's settings after I had been signed off, each routed, with the flat
skew check and the hold-cell count. The following table gives them; none was
signed off.

===== ======================================== ======== ========== =========
Try   Request-word tap                         Skew     Hold cells Edges
===== ======================================== ======== ========== =========
I     led 15 ps at FF (released)               67.8 ps  1,617      6
J     balanced at SS, led 15 ps, as in 3.1     50.4 ps  1,521      22
K     led 5 ps at FF                           54.9 ps  1,376      26
L     led 10 ps at FF                          54.9 ps  1,376      26
===== ======================================== ======== ========== =========

K and L came out alike, since the tap's padding moves in whole buffers. Each
routes without a violation. The skew goal is met by J to L and missed by the
released layout, whose overflow is the lowest; the next layout of the top
takes K's setting and must bring its strips' overflow back down.

Sign-off
========

``signoff run signoff/svc_top_64x64.toml --record`` on layout I (commit
a659312) gave ``SIGNOFF PASS svc_top_64x64: 30 passed``. Its first sign-off,
on layout D, had failed only on the static-drop goal (1.36% on VDD) and on
two faults of its own configuration that were then fixed: the bank's run
named as a folder where a report file was needed, and the loose-outline
fault patching the shared settings, which the derivative overrides. The
following table gives layout I's figures beside release 3.1's (run 34);
slack, power and drop rest on the macros' typical-only view and are
estimates.

=================================== ============== ==============
Figure                              3.1 (run 34)   Derivative
=================================== ============== ==============
Setup at SS, both modes             +49.0 ps       +55.4 ps
Hold at FF, both modes              +2.6 ps        +9.2 ps
Flat setup at SS, hold at FF        +44.9, +6.5 ps +49.0, +11.4 ps
Power in the workload               224.14 mW      399.85 mW
Top's own cells' energy a cycle     7.74 pJ        7.95 pJ (goal 8.90)
Static drop, VSS and VDD            0.65%, 0.60%   1.06%, 1.07%
Die area                            100,310 um2    126,583 um2
SLVT share, own cells and block     11.02%, 2.48%  12.49%, 2.63%
=================================== ============== ==============
