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
then changed the top's M7 straps over the banks and the place of the
request buses' mid-block register (commits f477e79 and e31b432). Every
trial went from floorplan to global route, most of them on to detailed
routing. Each used 4 threads and took 45 to 80 s from floorplan to
detailed routing, of which the two global routes took about 3.5 s and
detailed routing about 8 s, in at most 1.9 GB. The top's netlist was that
of run 08 throughout. The banks' views were those of run 08, and for the
final figures also those of the bank re-closed in run 13.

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
337 um, and on run 13's views also at the spine's east end. The following
picture (``make congestion-top``, on run 13's views before the change)
marks each square of four routing cells that holds an edge over capacity.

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
M7 straps of 0.544 um in every 10 um, each covering about two routing
cells: the first pair, VDD at 2.5 and VSS at 7.5 um, at the bank's own
supply points, and the second pair, VDD at 9 and VSS at 4 um, which run 04
added to feed the bank's middle. Routing the result wires alone, with no
other net in the die, still moved 1,066 of them more than a routing cell,
and a trial with no adjustment on M7 moved 1,527, so neither crowding nor
the adjustment caused it. The moved wires pile up where the result pins
end, on top of the request buses, and most of all where the next free M7
is scarce: beside the middle channel, where the request buses' mid-block
register also stood (x = 209 to 249 um), and at the spine's east end,
where the wires of banks 3 and 7 turn into the east region.

Fix
===

The change has three parts. The second strap pair ends west of each bank's
first result pin (five pairs, the last VSS strap 0.9 um west of it). East
of that pin the first pair keeps its places, the bank's supply points, but
narrows to 0.288 um, the width of the M6 straps, which covers about one
routing cell. The straps nearest the bank's middle (53.1 um), VDD at 52.5
and VSS at 54 and 57.5 um, keep their full width. Both counts are found
from the bank's pins. The router's M7 resources rose by 7.1%, from
2,111,928 to 2,261,071. The request register's span of the spine keeps its
40 um but starts at the west side of the middle channel, 2 um west of its
centre, and runs east over the input pins of banks 2 and 6. Die, channels
and banks are unchanged (489.381 by 203.040 um, 99,364 um2 against the goal
of 102,000).

Trials
======

The following table gives the trials. Overflow is given in edges and
tracks over the adjusted capacity, after the first global route and after
the repair on global routes, and setup and hold as the stages report them
(setup at SS, hold at FF). Where the router printed no total after the
repair, the total of its report is given. Trials 1 to 5 ran on run 08's
constraints (commit 4f77346) and bank, the rest on the constraints of
commit 87de64a, in which the banks' views take the cells' 5% derate, and
run 13's bank. All used the default draw of global placement.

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
   * - run 13 bank, no change
     -
     - 2,215 / 2,724
     - 2,104 tracks
     - +20.8 / +12.8
     - +45.8 / +13.7
   * - 4 on run 13's bank
     -
     - 238 / 242
     - 102 / 102
     - +10.3 / +13.8
     - +5.3 / +14.4
   * - 6: trial 4 and the first pair narrowed over the result pins
     - remainder at the spine's east end
     - 9 / 9
     - 8 / 8
     - +25.0 / +13.0
     - +44.8 / +13.7
   * - 7: trial 4 and no cells at the spine's mouth
     - remainder at the spine's east end
     - 1,256 / 1,438
     - 1,186 / 1,353
     - -46.0 / +14.0
     - +38.5 / +12.7
   * - 8: trial 6 and no cells at the spine's mouth
     - does trial 6 hold when the placement moves
     - 7 / 7
     - 22 / 22
     - +19.1 / +12.8
     - +56.4 / +14.2

Trial 1 changed nothing, which located the cause in the pin access rather
than the adjustment. Trial 3 walked the chains leaf by leaf, and leaves of
the west region and of the middle alternated, so the spine took more links
than before. Trial 2 left clusters at x = 210 to 230 um, where the request
register and the result wires of banks 1 and 5 met, and at the spine's east
end. Trial 5 shows that moving the register helps only once most result
wires are out of the spine. Trial 4 held on run 08's bank but left 102
edges on run 13's, most at the east end, and trial 7, a soft placement
blockage 6 um deep at the mouth of the spine, moved the placement enough to
bring back 1,186. Trial 6 is the fix, and trial 8 shows it keeps the
overflow low under the same disturbance.

Draws
=====

Every routed run ended with its worst setup path on a port of the west or
east region (the acceptance registers, or the ready inputs into the
response and write-through queues), whose slack depends on the hold buffers
that repair puts on the input, except draw 2 before the change, whose worst
path is a bank's scan output to its port, timed in the function mode. Draws of global placement (``-random_seed``)
before and after the change show how far that spreads. The following table
gives them on run 13's bank and the constraints of commit 87de64a.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before: after repair
     - Before: setup / hold routed (ps)
     - After: after repair
     - After: setup / hold routed (ps)
   * - 1 (default)
     - 2,104 tracks
     - +45.8 / +13.7
     - 8 / 8
     - +44.8 / +13.7
   * - 2
     - 1,314 / 1,338
     - +45.1 / +14.0
     - 13 / 13
     - +53.1 / +13.7
   * - 3
     - 1,638 / 1,683
     - +38.2 / +13.9
     - 13 / 13
     - +56.3 / +14.0

On run 08's bank and constraints, four draws gave 1,133 to 1,762 excess
tracks and +37.0 to +58.9 ps before, and trial 4 gave 6 to 50 and +6.7 to
+64.0 ps. After the change no worst setup path passes the spine, so a single
run says little about the change's effect on setup. Over the draws setup is
kept and hold is unchanged, and detailed routing ended with no violation in
every run.

Final figures
=============

The following table gives the default draw before and after the change, on
run 13's bank and the constraints of commit 87de64a, with the after figures
on run 08's bank beside them. At that commit the path reports' make include
sets ``top_libs``, which the top's layout stages also use, so these runs were
given the top's Liberty list on the make command line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - After, run 08 bank
   * - overflow after the first global route (edges / tracks)
     - 2,215 / 2,724
     - 9 / 9
     - 6 / 6
   * - overflow after repair (edges / tracks)
     - 2,104 tracks
     - 8 / 8
     - 6 / 6
   * - excess tracks by layer, first route (M2, M4, M6, M7)
     - 1,023, 856, 751, 22
     - 0, 0, 0, 8
     - 1, 0, 0, 5
   * - tightest spot (share of what detailed routing can fill)
     - 134%, in the spine at x = 216 um
     - 108%
     - 107%
   * - result wires more than a routing cell / 5 um from their pin
     - 1,482 / 1,022
     - 790 / 444
     - 802 / 430
   * - sideways result wire in the spine (um)
     - 16,282
     - 8,257
     - 7,595
   * - spine cross-section, mean / largest (tracks)
     - 374 / 486
     - 353 / 410
     -
   * - global route wire length (um)
     - 1,119,707
     - 1,065,102
     - 1,074,028
   * - setup at SS / hold at FF, global route (ps)
     - +20.8 / +12.8
     - +25.0 / +13.0
     - +6.8 / +13.8
   * - setup at SS / hold at FF, routed (ps)
     - +45.8 / +13.7
     - +44.8 / +13.7
     - +49.8 / +14.0
   * - detailed routing violations
     - 0
     - 0
     - 0
   * - cells
     - 26,029
     - 24,962
     -

The following picture marks the squares over capacity after the change, on
run 13's bank.

.. image:: ../doc/img/svc_top_congestion_after.png
   :width: 100%

Remainder
=========

The 8 edges left on run 13's bank are all M7 edges at a bank's strip edge,
y = 21.7 um for the lower row and 180.1 um for the upper row, at x = 78.7,
83.2, 108.3, 188.7, 298.7, 303.2, 318.6 and 428.6 um. Each has a capacity
of one track and carries two result wires. These cells hold the end of the
strip's full-width M7 strap where the bank's narrowed strap begins, at the
same place, so one routing cell of the crossing is covered. The router found
free tracks on every one of them and detailed routing left no violation.
On run 08's bank five such edges remain and one vertical edge at the spine's
mouth (x = 447.5 um, capacity 21, usage 22). No edge in the spine is over
its capacity, and its cross-sections stay at or below 410 tracks against
about 470 of adjusted capacity. The narrowed first pair still moves 790
result wires more than a routing cell. The rest would go only with result
pins that leave the supply point columns free, which is a change of the
bank's pin plan and layout.

Not run
=======

Over each bank the change removes 5 of the 10 second-pair strap pairs and
narrows 9 of the 21 first-pair straps, all 5 um or more from the bank's
middle. The top's IR drop (1.37% of the 1.5% share in run 07) was not run
again, nor was any other sign-off group, the flat timing or the DRC deck.
The top was not synthesized again for the constraints of commit 87de64a.
The spine count of the specification (section 10.3) does not include the
sideways result wires.
