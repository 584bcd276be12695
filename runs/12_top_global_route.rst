.. ============================================================================
.. 12_top_global_route.rst : spine overflow at the top's global route
.. ============================================================================

=============================================================
Run 12: result wires and the spine at the top's global route
=============================================================

The global route of runs 07 and 08 left 1,509 gcell edges over their
adjusted capacity, by 1,544 tracks, and the router found free tracks on
every one of them, so detailed routing cleaned them up. This run read the
router's congestion report and route guides to find what fills the spine,
changed the top's supply grid and the place of the request buses' mid-block
register (commit f477e79), and took every trial from floorplan to global
route, most of them on to detailed routing. Each trial used 4 threads and
took 45 to 80 s from floorplan to detailed routing, of which the two global
routes took about 3.5 s and detailed routing about 8 s, in at most 1.9 GB.
The top's netlist was that of run 08 throughout, and the banks' views were
those of run 08, with one check on those of run 13.

Map
===

The first global route of run 08 gave the following figures by layer, after
the flow's 25% adjustment on M2 to M7. Nearly all of the excess lies on the
horizontal layers.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1008132        396333           39.31%             2 /  0 / 524
    M3             1247019        233120           18.69%             0 /  3 / 29
    M4              941834        417824           44.36%             3 /  0 / 744
    M5              882587        134802           15.27%             0 /  3 / 25
    M6              566006        236388           41.76%             2 /  0 / 446
    M7             1431387        396574           27.71%             0 /  2 /  6
    Total          6076965       1815041           29.87%             7 /  8 / 1774

After the repair on global routes, 1,467 of the 1,544 excess tracks lay on
horizontal edges in the spine, spread over its whole height. They were not
spread along it: they gathered at both ends of the result pins of columns 0
to 2 (the rsp, wake and wt outputs at 55 to 104 um from a bank's west edge),
at x = 60 to 75, 105 to 117, 170 to 185, 210 to 228, 285 to 295 and 325 to
337 um. The following picture (``make congestion-top``, on the layout that the
final figures below give as before the change) marks each square of four
routing cells that holds an edge over capacity.

.. image:: ../doc/img/svc_top_congestion_before.png
   :width: 100%

The router's report names the nets on each overflowing edge. The following
table gives their shares over the spine's overflowing edges of run 08
(21,483 crossings in all).

.. list-table::
   :header-rows: 1

   * - Nets
     - Share
   * - request buses 0 and 1, before and after the mid-block register
     - 53.4%
   * - result wires of the banks (rsp, wake and wt outputs)
     - 20.3%
   * - bank scan chains between the ports and the banks
     - 9.6%
   * - grants, acknowledges, ring and resets
     - 6.3%
   * - scan links between the top's own registers
     - 5.0%
   * - other
     - 5.4%

The result wires should not be in the spine at all. Each rises from its pin
on M7 over its own bank to a repeater in the strip. The route guides showed
1,426 of the 2,728 result wires rising more than one routing cell (0.57 um)
away from their pins, 1,002 of them more than 5 um away, with 15,920 um of
sideways wire in the spine (M2 5,414, M4 6,916 and M6 3,590 um). Summed over
a cross-section, the spine carried about 380 horizontal tracks where no
bank's result pins lie and 441 to 484 at the ends of the result pins, of
which the sideways result wires made 57 to 96. The rows of the spine give
about 470 tracks of adjusted capacity to a cross-section (5 a row at the
bank edges, 16 to 24 in the cell rows, 21 to 26 in the empty rows beside
the banks).

Cause
=====

The result pins stand 0.144 um apart, four to a routing cell. Above a cell
that holds result pins the router passes no more M7 wires than those four,
although a cell without pins took up to eight, so a pin whose column is
covered by an M7 strap has to take its wire sideways, past its neighbours'
columns, to the first column without pins. Over each bank the top had four
M7 straps in every 10 um: the first pair, VDD at 2.5 and VSS at 7.5 um, at
the bank's own supply points, and the second pair, VDD at 9 and VSS at 4 um,
which run 04 added to feed the bank's middle. Routing the result wires
alone, with no other net in the die, still moved 1,066 of them more than a
routing cell, and a trial with no adjustment on M7 moved 1,527, so neither
crowding nor the adjustment caused it. The moved wires pile up where the
result pins end, on top of the request buses.

Beside the middle channel a second load met the same stretch. The request
buses' mid-block register stood within 20 um of the channel, and its cells
and the buses on both sides of it took the spine from x = 209 to 229 um,
where the result wires of banks 1 and 5 turn east towards the channel.

Fix
===

The second strap pair now ends west of each bank's first result pin, found
from the bank's pins: five pairs, the last VSS strap at 54 um, 0.9 um from
the first result pin. The crossings nearest the bank's middle (53.1 um), VDD
at 52.5 and VSS at 54 um, stay. The router's M7 resources rose by 5.4%, from
2,111,928 to 2,224,998. The request register's span of the spine keeps its
40 um but starts at the west side of the middle channel, 2 um west of its
centre, and runs east over the input pins of banks 2 and 6. Die, channels and banks are unchanged
(489.381 by 203.040 um, 99,364 um2 against the goal of 102,000).

Trials
======

The following table gives each trial on run 08's constraints (commit
4f77346) and the default draw of global placement. Overflow is given in
edges and tracks over the adjusted capacity, after the first global route
and after the repair on global routes, and setup and hold as the stages
report them (setup at SS, hold at FF). Where the router printed no total
after the repair, the total of its report is given.

.. list-table::
   :header-rows: 1

   * - Trial
     - Reason
     - First route
     - After repair
     - Setup / hold at global route (ps)
     - Setup / hold routed (ps)
   * - run 08 layout
     -
     - 1,690 / 1,774
     - 1,509 / 1,544
     - -2.1 / +13.3
     - +58.9 / +14.1
   * - 1: no adjustment on M7
     - result wires short of M7 over the banks
     - 1,592 / 1,662
     - 1,514 / 1,523
     - -76.7 / +13.7
     - not run
   * - 2: second pair west of the result pins
     - result pins under the straps
     - 870 / 916
     - 862 / 892
     - +27.4 / +12.3
     - -5.5 / +13.6
   * - 3: top chains restitched by clock leaf
     - top scan links, 5% of the crossings
     - 2,907 / 3,400
     - 2,361 tracks
     - -14.8 / +15.1
     - not run
   * - 4: trial 2 and the request register east of the channel
     - remaining excess at x = 210 to 230 um
     - 12 / 12
     - 15 / 15
     - +0.7 / +13.6
     - +27.9 / +14.5
   * - 5: the request register alone
     - share of trial 4's gain
     - 3,354 / 3,908
     - 3,847 tracks
     - +2.6 / +13.7
     - not run

Trial 1 changed nothing, which located the cause in the pin access rather
than the adjustment. Trial 3 walked the chains leaf by leaf, and leaves of
the west region and of the middle alternated, so the spine took more links
than before. Trial 2 left a cluster at x = 210 to 230 um, where the request
register and the result wires of banks 1 and 5 met, and one at the spine's
east end. Trial 5 shows that moving the register helps only once the
result wires are out of the spine. Trial 4 is the fix.

Every routed trial ended with the worst setup path on a port of the west or
east region (the acceptance registers, or the ready inputs into the
response and write-through queues), whose slack depends on the hold buffers
that repair puts on the input. Four draws of global placement
(``-random_seed``), on the layout before and after the fix, gave the
following figures, so that the fix is judged against the spread.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before: after repair
     - Before: setup / hold routed (ps)
     - After: after repair
     - After: setup / hold routed (ps)
   * - 1 (default)
     - 1,509 / 1,544
     - +58.9 / +14.1
     - 15 / 15
     - +27.9 / +14.5
   * - 2
     - 1,412 / 1,437
     - +48.7 / +14.2
     - 6 / 6
     - +61.9 / +13.3
   * - 3
     - 1,722 / 1,762
     - +37.0 / +13.5
     - 50 / 50
     - +6.7 / +14.0
   * - 4
     - 1,076 / 1,133
     - +40.6 / +14.4
     - 38 / 38
     - +64.0 / +13.8

The overflow falls by 96.6 to 99.6% in every draw. Setup spreads from +6.7
to +64.0 ps after the fix and from +37.0 to +58.9 ps before it, and the
pairs of runs of the next section add +6.2 and +45.8 ps before against
+65.5 and +5.3 ps after. The worst path never passes the spine, so these
runs show no effect of the fix on setup beyond the spread of the draws, and
no single run settles it. Detailed routing ended with no violation in
every draw.

Final figures
=============

The fix was then run on the constraints of commit 87de64a, in which the
banks' views take the cells' 5% derate, once without and once with the
change. At that commit the path reports' make include sets ``top_libs``,
which the top's layout stages also use, so both runs were given the top's
Liberty list on the make command line. The following table gives the
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - overflow after the first global route (edges / tracks)
     - 1,207 / 1,248
     - 4 / 4
   * - overflow after repair (edges / tracks)
     - 1,160 / 1,190
     - 16 / 16
   * - tightest spot (share of what detailed routing can fill)
     - 126%, in the spine at x = 220 um
     - 112%, over bank 3 at its strip edge, x = 388 um
   * - result wires more than a routing cell / 5 um from their pin
     - 1,392 / 950
     - 1,025 / 621
   * - sideways result wire in the spine (um)
     - 15,751
     - 10,058
   * - spine cross-sections at the result pin ends (tracks)
     - 448 to 469
     - 400 to 421
   * - global route wire length (um)
     - 1,109,537
     - 1,083,328
   * - setup at SS / hold at FF, global route (ps)
     - +2.6 / +13.9
     - +1.9 / +13.4
   * - setup at SS / hold at FF, routed (ps)
     - +6.2 / +13.2
     - +65.5 / +13.3
   * - detailed routing violations
     - 0
     - 0
   * - cells
     - 26,252
     - 25,742

The following picture marks the squares over capacity after the change.

.. image:: ../doc/img/svc_top_congestion_after.png
   :width: 100%

On the views of the bank re-closed in run 13, the same pair of runs gave
2,215 edges over by 2,724 tracks at the first route before the change and
238 by 242 after it, and after the repair 2,104 tracks before and 102 edges
by 102 tracks after. Routed setup was +45.8 ps before and +5.3 ps after
(into the port 1 response queue), hold +13.7 and +14.4 ps, and
detailed routing again ended with no violation.

Remainder
=========

The 16 edges left on run 08's bank each exceed their adjusted capacity by
one track, and the router found free tracks on all of them. Six lie in the
lower strip at the channel between columns 2 and 3 (x = 333 to 336 um,
y = 4 to 21 um), where bank 3's result wires that rise beside a first-pair
strap meet the lanes of column 3 (capacity 17 to 25, usage one more). Seven
lie at the mouth of the spine in the east region (x = 449 to 454 um,
y = 95 to 112 um), five of them vertical (capacity 19 to 27). One lies in
the upper strip at x = 354 um, and two in the lower strip, at x = 353 um
(vertical) and x = 442 um. On run 13's views the remainder is larger, 102
edges, most of them at the spine's east end over the last result pins of
banks 3 and 7 (x = 440 to 447 um), where the wires moved by the first-pair
straps turn into the east region. The cross-sections of the spine stay at or below 424
tracks against about 470 of adjusted capacity and about 620 before the
adjustment, which is why detailed routing fills them without a violation.
The first-pair straps still move more than a third of the result wires.
These straps are the bank's supply points, so the rest can only go with
result pins that leave those columns free, which is a change of the bank's
pin plan and layout.

Not run
=======

The change removes 5 of the 10 second-pair strap pairs over each bank, all
5 um or more from the bank's middle. The top's IR drop (1.37% of the 1.5%
share in run 07) was not run again, nor was any other sign-off group, the
flat timing or the DRC deck. The top was not synthesized again for the
constraints of commit 87de64a. The spine count of the specification
(section 10.3) does not include the sideways result wires.
