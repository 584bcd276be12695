=======================
 SVC Integration Notes
=======================

1. Overview
===========

One ``svc_top`` serves one L2 slice, and the GPU has 96 slices, so the chip
holds 96 instances. Each instance connects to the SMs through its request,
response and wake ports, to the L2 data pipeline of its slice through its
write-through port, and to a ring host through its TAP. The rules below keep
the block's copy of every synchronization variable consistent with the L2,
keep every waiter awake, and give the physical data that the chip's floorplan,
clock tree, power grid and timing need. The ports and words are specified in
the *SVC Interface Specification*, and the targets in the *SVC
Specification*, section 3.

The block's main physical figures are given in the following table for
release 3.0, with the run of each measured figure.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Kit
     - ASAP7, one supply domain (``VDD``, ``VSS``)
   * - Outline
     - 488.699 x 207.360 um from release 4.1, origin at the south-west
       corner (488.9 x 205.2 um in 3.x, 489.037 x 201.960 um up to 2.1)
   * - Signal pins
     - 776, on the west, east and south edges (section 7)
   * - Routing layers
     - M1 to M7 for signals, M8 and M9 for power only
   * - Hardened partitions
     - eight ``svc_bank``, each 105.840 x 72.900 um, with six array macros
   * - Clocks
     - ``clk`` at 1 GHz (1.000 ns, 850 MHz up to release 2.1) and
       ``ring_clk`` at 100 MHz, asynchronous
   * - Threshold voltages
     - LVT, RVT and SLVT, with SLVT at 2.14% of the cells in release 4.1
       (run 41; 3.0 in section 12)
   * - Power at TT, sustained workload
     - 222.3 mW at 1 GHz in release 4.1 (run 41, estimate; 3.0 in
       section 9.4)

Release 4.0 adds a derivative whose banks build the array from twelve 64x64
register files. Its die, pins and power are given in section 14; everything
else here holds for it unchanged.

2. Resets
=========

2.1 Reset contract
------------------

``rst_n`` must be asserted together with the resets of the L2 data pipeline,
the wake consumer and the SMs served, because a core reset discards
write-throughs and waiters already reported to warps. The queued wakes are
discarded as well. For example, an
ADD that takes a semaphore from 1 to 0 grants a lock while its write-through
still waits for ``wt_ready``. If the block alone were reset, the next ADD
would go to the L2, find 1 and grant the lock a second time.

After a core reset no response, wake or write-through from before the reset
leaves the block, and both request ports stay not ready until the array has
been cleared.

2.2 Reset inputs
----------------

The block has two reset pins and no TAP reset pin. Both pins are
asynchronous and active low. Each passes a two-stage synchronizer in its own
clock domain and a registered tree of two levels, so assertion and release
are both synchronous. Every flip-flop resets synchronously, so ``clk`` must
run through a core reset and ``ring_clk`` through a ring reset. After
power-up both resets must be applied, each with its clock running. Until the
first ring reset the settings, and with them merging and counting, are
undefined. The resets are given in the following table, with the lengths of
the *SVC Specification*, section 9.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Reset
     - Clock
     - Minimum assertion
     - End and first access
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - Ends at the rising edge of ``clk`` at which ``rst_n`` is first
       sampled high. A request may be presented in the next cycle and is
       taken when ready rises.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles, with ``ring_tms`` high
     - Ends at the fifth rising edge of ``ring_clk`` after the edge at which
       ``ring_rst_n`` is first sampled high. ``ring_tms`` stays high up to and
       including that edge, and the first TAP access may start in the next
       cycle.
   * - TAP reset
     - ``ring_clk``
     - five rising edges with ``ring_tms`` high
     - The controller reaches Test-Logic-Reset from any state and the
       instruction becomes BYPASS. Settings and counters are kept.

The assertion of ``rst_n`` reaches every core flip-flop within 7 ``clk``
cycles (sampling, two synchronizer stages, two tree levels, the clock gates
and the clearing edge), and the 16 cycles leave more than twice that. Once
the reset has reached the ports, the request ports are not ready, the
response, wake and write-through ports are not valid, and ``rsp0_ready``,
``rsp1_ready``, ``wt_ready`` and ``wake_credit`` are ignored. After the end of
the core reset the internal reset is released within 5 cycles, the settings
held by the ring are reloaded 4 cycles after the end, and each bank clears
its 256 rows in a sweep of 256 cycles. The request ports become ready once
every sweep has finished and the response queues are empty. The testbench
fails a run in which ready rises earlier than 256 or later than 600 cycles
after the end of reset, and the sign-off runs of both levels (runs 06 and 07)
passed it.

A ring reset returns the TAP to Test-Logic-Reset, the instruction to BYPASS
and every setting to its default. The ring then flips the settings toggle
once, and the core loads the defaults at the third rising edge of ``clk``
after that ``ring_clk`` edge, or at the fourth when it falls close to a
``clk`` edge. The core's counters keep counting. Both resets may be
asserted together in any order, and the settings agree whichever ends first.

2.3 Timing of the reset pins
----------------------------

Each reset pin is bounded to one core period (1,000 ps in release 3.0,
1,176 ps before) from the pin to its synchronizer, without clock latency and
without a hold check, in both modes.
The chip's reset tree therefore needs no balance against either clock.

3. INSTALL contract
===================

Only INSTALL places an address in the block. Software issues INSTALL when it
initializes a synchronization variable, before any SM can update that address
through the L2. Software installs an address only while no other SM has a
request, wait, wake or poll outstanding on it, and no SM uses the address
until the INSTALL has returned.

Under this contract an address that is resident in the block is updated only
by the block, and an address that is not resident has no write-through
pending. The requesters follow these rules:

- After NOT_RESIDENT, an update other than ACQUIRE is performed as one atomic
  operation on the L2 copy, and a wait polls the L2 copy by loads.
- After NOT_RESIDENT, an ACQUIRE polls the L2 copy by loads while it holds 0.
  It then makes a CAS on the L2 copy from the value loaded (*old*) to
  *old* - 1, and starts again with the loads when the CAS fails.
- An INSTALL that returns NOT_RESIDENT, because its row is occupied, is
  performed as a STORE through the L2, and the variable is kept there.
- A request that returns BUSY is repeated.

An ACQUIRE is never performed on the L2 copy as one ADD of 0xFFFFFFFF. An ADD
cannot wait at 0 and decrements 0 like any other value, so three SMs doing so
on a copy that holds 1 would all take the unit and leave the copy at
0xFFFFFFFE. A semaphore reaches the L2 in this way when a release has left its
row resident and an INSTALL of another address on the same index has then
replaced it.

A semaphore is released by an ADD, which releases nothing until it returns
DONE. An ADD that returns BUSY has changed nothing, so an ACQUIRE that meets
it in the same cycle, or follows it, finds the old value and waits when that
value is 0 (*SVC Interface Specification*, section 8). The releasing SM must
repeat a BUSY release until it is performed, as it repeats every BUSY
request, because the waiters are woken only then. A 1.0 block executes opcode
12 as LOAD, so SMs issue ACQUIRE only to a 1.1 block.

The outcomes of INSTALL are listed in the *SVC Interface Specification*,
section 6.3.

The L2 data pipeline must order a write-through that it has accepted on the
write-through port ahead of every later request to the same address. The
block may evict a row as soon as the write-through of its index has left the
port, and a requester that then misses goes to the L2 for the value. If an L2
cannot promise this order, the acknowledge that releases the eviction must
come from the L2's ordering point instead of the port.

The L2 writes the value field of every write-through to its copy and takes
the opcode field only as a record of the operation that made the value. It
never performs that operation on its copy (*SVC Interface Specification*,
section 4.4). The write-through of an ACQUIRE carries opcode 12, which a 1.0
block never sends, and the decremented value, so an L2 that decodes the
field must accept 12 and write the value as for any other opcode.

4. Wake port
============

4.1 Credits
-----------

``WAKE_CREDITS`` is 8, the depth of the wake consumer's buffer. The block's
credit counter is loaded with 8 by every core reset, a wake takes one credit,
and each cycle with ``wake_credit`` high returns one, so no more than 8 wakes
are ever outstanding. ``wake_credit`` is ignored while the core is in reset.
The consumer resets with the block, so it holds no wake and owes no credit
when the reset ends.

4.2 Protocol
------------

The wake port has no ready. ``wake_valid`` is high for one cycle for each
wake, possibly in consecutive cycles, and ``wake_data`` carries meaning only
in those cycles (*SVC Interface Specification*, section 4.3). The consumer
must take every wake that the block sends and pulse ``wake_credit`` for one
cycle for each buffer entry that it frees, never more often than it has taken
wakes.

A wake can reach an SM before the WAITING response that registered the wait.
The SM must therefore keep a wake for every address on which it has a wait or
an ACQUIRE not yet answered, and treat the request as woken when WAITING
arrives. A woken WAIT_EQ or WAIT_NE completes if the wake's value meets its
condition, and otherwise the SM issues it again. The bitmap names SMs, so each
SM wakes its own waiting warps for the address.

A woken ACQUIRE is always issued again and is never completed from the wake's
value, because the unit that the wake reports can already have been taken.
For example, a one-unit semaphore is at 0 with SMs 5 and 9 waiting. In one
cycle port 0 carries a release (ADD of 1) and port 1 an ACQUIRE of SM 30. The
ADD wakes SMs 5 and 9 with value 1, and the ACQUIRE right behind it takes the
unit. Were SMs 5 and 9 to complete from the wake, three SMs would hold one
unit. The early wake must be kept for an ACQUIRE as for a wait. An SM that
kept it only for WAIT_EQ and WAIT_NE would drop the wake of an ACQUIRE whose
WAITING response was held back by ``rsp_ready``, and sleep with the unit
free.

4.3 Sustained rate
------------------

The consumer's turnaround from taking a wake to returning its credit adds to
the credit round trip, which bounds the sustained wake rate (*SVC Interface
Specification*, section 7). A credit returned in the cycle the wake is taken
is counted two cycles later, and a granted wake reaches the port six cycles
after its grant, so eight credits sustain one wake per cycle only when the
consumer returns each credit in the cycle it takes the wake. The sustained
workload with such a consumer gave 1.0 wake per cycle (run 10). Each further
cycle of consumer turnaround needs one more credit, that is a deeper buffer
and a larger ``WAKE_CREDITS``.

5. Register ring access
=======================

5.1 Host rules
--------------

The ring is reached through a TAP with the sixteen states of the
boundary-scan controller, clocked by ``ring_clk`` (*SVC Specification*,
section 7, and *SVC Interface Specification*, section 9). The port has no
ready signal, so the host follows these rules:

- It holds ``ring_tms`` high through every ring reset and for 5 ``ring_clk``
  cycles after ``ring_rst_n`` rises, and starts its first access after that.
- It spends at least 4 ``ring_clk`` cycles in Run-Test/Idle between a snapshot
  request and the Capture-DR that reads the counters.
- It keeps ``clk`` running while it reads counters, because the snapshot is
  taken in the core domain.
- It keeps a copy of the settings it last wrote (both bits 1 after a ring
  reset) and shifts them back in at every pass of the ring, because every
  pass ends in Update-DR, which writes them.
- It repeats a counter read whose snapshot overlapped a core reset.

5.2 Instruction and data registers
----------------------------------

The instruction register has two bits, bit 0 nearest ``ring_tdo``, and
Capture-IR loads its shift stage with 01. The data registers are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Instruction
     - Code
     - DR length
     - Content
   * - RING
     - 01
     - 672 bits
     - ten segments, top east segment nearest ``ring_tdo``
   * - BYPASS
     - 00, 10, 11
     - 1 bit
     - captures 0, selected after a ring reset and in Test-Logic-Reset

``ring_tdi`` is sampled at the rising edge of ``ring_clk``, and ``ring_tdo``
changes on the falling edge, so the host samples it at the next rising edge.
Ring position *p* is the *p*-th bit shifted out after Capture-DR, and the
*p*-th bit shifted in lands there. The segment order and fields are given in
the *SVC Interface Specification*, sections 10.1 to 10.3. For example, bank
0's ``count_enable`` and ``coalesce_enable`` are at positions 552 and 553.

5.3 Selecting the ring
----------------------

From Run-Test/Idle, the host selects RING with the edges given in the
following table. Each row is one rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - State left
     - TMS
     - TDI
     - Effect
   * - Run-Test/Idle
     - 1
     -
     -
   * - Select-DR-Scan
     - 1
     -
     -
   * - Select-IR-Scan
     - 0
     -
     -
   * - Capture-IR
     - 0
     -
     - shift stage loaded with 01
   * - Shift-IR
     - 0
     - 1
     - bit 0 of the instruction shifted in
   * - Shift-IR
     - 1
     - 0
     - bit 1 shifted in
   * - Exit1-IR
     - 1
     -
     -
   * - Update-IR
     - 0
     -
     - instruction RING loaded, snapshot request raised on entry to
       Run-Test/Idle

5.4 Reading counters and writing settings
-----------------------------------------

A counter read and a settings write are one pass of the ring, from
Run-Test/Idle with RING selected, with the edges given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - State left
     - TMS
     - Effect
   * - Run-Test/Idle
     - 0 for at least 3 edges, then 1
     - the pending snapshot reaches the ring-domain copy
   * - Select-DR-Scan
     - 0
     -
   * - Capture-DR
     - 0
     - the copy and the settings in force are captured
   * - Shift-DR
     - 0 for 671 edges, then 1
     - 672 bits move out on ``ring_tdo`` and 672 move in on ``ring_tdi``,
       with the settings to write at their positions and any value elsewhere
   * - Exit1-DR
     - 1
     - snapshot request raised on entry to Update-DR
   * - Update-DR
     - 0
     - every bank's settings written at once

The entry to Run-Test/Idle straight from this Update-DR raises no second
request. Every other entry to Run-Test/Idle raises one. The core applies new
settings at the third rising edge of ``clk`` after the ``ring_clk`` edge that leaves
Update-DR, or at the fourth when that edge falls close to a ``clk`` edge, and operations in those cycles see the old or the
new value. Counters count only while their bank's
``count_enable`` is 1, stop at 65,535 and are cleared by a core reset. After a
ring reset, the counter fields carry meaning only once the host has spent the
cycles above in Run-Test/Idle.

The shortest access after a ring reset is therefore: ``ring_tms`` high
through the reset and 5 edges after it, one edge with ``ring_tms`` low into
Run-Test/Idle, the selection of section 5.3, then the pass of this section.

6. Clocks
=========

6.1 Clock inputs
----------------

``clk`` enters at the middle of the south edge on M5 and rises through the
channel between the second and third bank columns to the spine, where a
designed trunk runs to both ends. Each bank builds its own tree from its clock
pin, and the top balances the bank pins against its own registers.
``ring_clk`` enters on the west edge next to the TAP controller. Both clock
pins are timed with a ``BUFx4_ASAP7_75t_R`` driver. The clocks of release 3.0
are given in the following table, with the pin positions of section 7.1. Up
to release 2.1 ``clk`` ran at 1.176 ns (850 MHz) in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 16 28

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Relation
   * - ``clk``
     - south, x = 229.164 um, M5
     - 1.000 ns (1 GHz)
     - 10 ns (100 MHz)
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - west, y = 127.308 um, M4
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - asynchronous to ``clk``

Every crossing between the two clocks is a two-stage synchronizer or held
data qualified by a synchronized toggle, bounded to one core period. The chip
needs no phase relation between them.

6.2 Insertion delay and skew
----------------------------

Every port budget of section 7 counts from the mean clock arrival at the port
registers, not from the clock pin. The mean arrivals and the spread of the
port registers about them are given in the following table, as measured on
the 2.0 layout (run 24), with the sign-off windows of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Mean arrival at the port registers, SS / TT / FF
     - Farthest port register from the mean, SS / TT / FF
     - Sign-off window
   * - ``clk``
     - 451.8 / 332.5 / 262.7 ps
     - 18.4 / 9.2 / 11.0 ps, 743 registers
     - 50 ps (5% of 1.000 ns) in ``func``, 500 ps in ``shift``
   * - ``ring_clk``
     - 503.5 / 361.8 / 280.3 ps
     - 57.5 / 41.5 / 32.0 ps, 14 registers
     - 500 ps (5% of 10 ns)

The chip's clock tree should deliver ``clk`` to the pin earlier than to its
own registers by the insertion at the corner in question, so that the
registers on both sides of a port clock together. The Liberty views of the
block time the ports from the clock pins with this insertion included. The
whole ``clk`` tree of the top, banks included, spans 136.2 ps at SS, and the
slew at the clock pins is 26.8 ps at TT against a limit of 60 ps (run 24).

Inside the top, each bank's own tree adds a mean of 230.8 ps on ``clk`` and
155.1 ps on ``ring_clk`` at SS from its pins to its port registers, whose
spread is 10.4 ps and 1.1 ps (run 24). These figures matter only to a user of
the ``svc_bank`` views.

6.3 Array macro clocks
----------------------

From release 3.1 each of the twelve clock pins of a bank's six array macros
is driven by a clock gate of its own, ``u_rclk_gate_hH_cC`` for the read
clock and ``u_wclk_gate_hH_cC`` for the write clock of the macro in half *H*
and column *C*, through a clock buffer that stands with the gate beside the
macro (*SVC Specification*, section 18.1). The gates are ``ICGx1`` cells with
``scan_en`` as their test enable. A gated pin stays low in a cycle in which
its gate is closed. No macro pin reaches the block's ports, but the clock
edges that the macros see set their power and their contents, as the
following table gives for each condition.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Condition
     - Read clock pins
     - Write clock pins
   * - ``func``, core running
     - an edge in each cycle in which the macro's half is read
     - an edge in each cycle in which the macro's half is written
   * - Internal core reset held, after its first cycle
     - none
     - an edge in every cycle on the low half, which writes zeros to row 0,
       and none on the high half
   * - Sweep after a core reset (256 cycles)
     - none
     - the low half's pins for rows 0 to 127, then the high half's for rows
       128 to 255
   * - ``shift`` (``scan_en`` high)
     - an edge in every ``clk`` cycle
     - an edge in every ``clk`` cycle

The sweep writes zeros, which mark a row invalid, so once it ends every row
of the array is invalid, and only then do the request ports become ready
(section 2.2). A ring reset alone does not touch the array, whose gates keep
following the core's traffic. When both resets are asserted the array ends
as after a core reset.

In ``shift`` the macros are clocked in every cycle, and their enables,
addresses and write data come from flip-flops that are shifting, so any row
can be written with any data. The array's contents have no meaning after a
shift, and every flip-flop holds the shifted pattern. Each clock domain must
therefore be reset before the block carries traffic again, and the core
reset's sweep clears the array.

The read-data select registers, the forwarded write data and the bank's
other registers behind the gates of release 3.1 have no reset. In a
four-state simulation they stay unknown after a reset until an operation
loads them, and nothing reads them before then.

7. Pins and port timing
=======================

7.1 Pin placement
-----------------

The pins lie on three edges, in data-flow order, with the requests entering
on the west and every result leaving on the east. West and east pins are on
M4, 0.084 um deep and 0.024 um wide, and ``clk`` is on M5. Positions are pin
centres from the routed layout of run 24, with the spine's centre line at
y = 100.98 um. The pins of each edge are given in the following table from
south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 40 26 22

   * - Edge
     - Pins, south to north
     - y (um)
     - Pitch
   * - west
     - ``scan_in[45:0]``, bit 45 southmost
     - 66.012 to 74.652
     - 0.192 um
   * -
     - ``scan_en``, ``req1_ready``
     - 74.844, 75.036
     -
   * -
     - ``req1_data[127:0]``, bit 127 southmost
     - 75.228 to 99.612
     -
   * -
     - ``req1_valid``
     - 99.804
     -
   * -
     - ``req0_valid``
     - 101.964
     -
   * -
     - ``req0_data[0:127]``, bit 0 southmost
     - 102.156 to 126.540
     -
   * -
     - ``req0_ready``, ``rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``ring_tms``, ``ring_tdi``
     - 126.732 to 127.692
     -
   * - east
     - ``scan_out[45:0]``, bit 45 southmost
     - 34.332 to 47.292
     - 0.288 um
   * -
     - ``wt_ready``, ``wt_valid``
     - 47.580, 47.868
     -
   * -
     - ``wt_data[79:0]``, bit 79 southmost
     - 48.156 to 70.908
     -
   * -
     - ``rsp1_ready``, ``rsp1_valid``
     - 71.196, 71.484
     -
   * -
     - ``rsp1_data[63:0]``, bit 63 southmost
     - 71.772 to 89.916
     -
   * -
     - ``rsp0_data[0:63]``, bit 0 southmost
     - 90.204 to 108.348
     -
   * -
     - ``rsp0_valid``, ``rsp0_ready``
     - 108.636, 108.924
     -
   * -
     - ``wake_data[0:199]``, bit 0 southmost
     - 109.212 to 166.524
     -
   * -
     - ``wake_valid``, ``wake_credit``, ``ring_tdo``
     - 166.812 to 167.388
     -
   * - south
     - ``clk`` at x = 229.164 um
     - 0
     -
   * - north
     - none
     -
     -

The positions in the table are those of release 2.x. Release 3.0 raises
each result strip from 21.06 to 22.68 um (*SVC Specification*, section
10.4), so the spine's centre line moves to y = 102.60 um and every west and
east pin lies about 1.6 um higher, while ``clk`` keeps its place. Release
4.1 raises the strips to 23.76 um, so the spine's centre line lies at
y = 103.68 um and every west and east pin 1.08 um higher again. Section 14.1
gives the 4.1 positions by group, and the hand-off views give every pin.

The west pins touch x = 0 and the east pins the east edge (x = 489.037 um in
2.x, about 488.9 um in 3.0 and 488.699 um in 4.1). The two request words are mirrored about the
spine with bit 0 nearest it, and the two response words about their common
boundary with their bits 0 adjacent. The east pins span the height of the
bank rows, because a pin beside a result strip would have its wire cross the
lanes that turn into the east region.

7.2 Timing budgets
------------------

Every input delay is the latest time after the mean clock arrival at which
the chip presents the input, and every output delay is the part of the period
that the block leaves to the receiving side. The minimum delays are 0, so an
input may change at the mean arrival and an output holds its value until it.
The budgets are given in the following table in ps, in each mode against the
clock named. The uncertainty is 35 ps for setup and 8 ps for hold, and every
cell and wire is derated by 5%.

.. list-table::
   :header-rows: 1
   :widths: 30 9 7 9 13 16 16

   * - Port group
     - Edge
     - Dir
     - Width
     - Clock
     - ``func`` max / min
     - ``shift`` max / min
   * - ``req0_valid``, ``req0_data``, ``req1_valid``, ``req1_data``
     - west
     - in
     - 1 + 128 each
     - ``clk``
     - 530 / 0
     - 530 / 0
   * - ``req0_ready``, ``req1_ready``
     - west
     - out
     - 1 each
     - ``clk``
     - 470 / 0
     - 470 / 0
   * - ``rsp0_ready``, ``rsp1_ready``
     - east
     - in
     - 1 each
     - ``clk``
     - 530 / 0
     - 530 / 0
   * - ``rsp0_valid``, ``rsp0_data``, ``rsp1_valid``, ``rsp1_data``
     - east
     - out
     - 1 + 64 each
     - ``clk``
     - 470 / 0
     - 470 / 0
   * - ``wt_ready``
     - east
     - in
     - 1
     - ``clk``
     - 530 / 0
     - 530 / 0
   * - ``wt_valid``, ``wt_data``
     - east
     - out
     - 1 + 80
     - ``clk``
     - 470 / 0
     - 470 / 0
   * - ``wake_credit``
     - east
     - in
     - 1
     - ``clk``
     - 645 / 0
     - 645 / 0
   * - ``wake_valid``, ``wake_data``
     - east
     - out
     - 1 + 200
     - ``clk``
     - 645 / 0
     - 645 / 0
   * - ``ring_tms``, ``ring_tdi``
     - west
     - in
     - 1 each
     - ``ring_clk``
     - 4,000 / 0
     - 4,000 / 0
   * - ``ring_tdo``
     - east
     - out
     - 1
     - ``ring_clk``
     - 4,000 / 0
     - 4,000 / 0
   * - ``scan_in``
     - west
     - in
     - 46
     - by chain
     - 100 / 0 on ``clk`` chains, 530 / 0 on ``ring_clk`` chains
     - 4,000 / 0
   * - ``scan_out``
     - east
     - out
     - 46
     - by chain
     - 100 / 0 on ``clk`` chains, 470 / 0 on ``ring_clk`` chains
     - 4,000 / 0
   * - ``scan_en``
     - west
     - in
     - 1
     - ``clk``
     - held low
     - 4,000 / 0
   * - ``rst_n``, ``ring_rst_n``
     - west
     - in
     - 1 each
     - none
     - asynchronous
     - asynchronous

The wake port has the larger budget in both directions because the wake
network crosses the die. The port delays of release 3.0 are those of 2.x,
and only the period shrinks. In ``func`` at 1 GHz the block keeps 435 ps of
the period for a request input (1,000 less 530 and 35), where 2.x kept
611 ps, 495 ps for a response or write-through output and 320 ps for the
wake port. Every output is driven from a register. The top's worst setup
slack at SS is +24.4 ps by sign-off (run 30), on the wake credit input,
against +97.4 ps on the input path from ``req1_data[24]`` to its port
register in 2.0 (run 24). The response ready inputs keep +40.7 ps and the
request acceptance +63.3 ps (run 30).
``ring_tdo`` is launched on the falling edge of ``ring_clk``. The reset pins
have no budget against a clock (section 2.3).

The scan ports carry no function data in ``func``, because no register reads
``scan_in`` while ``scan_en`` is low and nothing reads ``scan_out``. The
banks' chains pass through the die from the west edge's scan inputs to the
east edge's scan outputs, about 350 ps of wire, so from release 3.0 the
``clk`` scan ports take 100 ps outside the block in ``func``. In ``shift``
every scan port keeps 4 ns.

No signed-off mode times ``scan_en``, which is held low in ``func`` and high
in ``shift``. Timed against ``clk`` at its budget, it would reach the
``ring_clk`` scan flip-flops as a crossing, and the bound of one core period
that each crossing takes cannot hold a 4 ns input delay. The layout
constraints of both levels time it at its budget within the 10 ns shift
period, so its trees are built and repaired, but no sign-off figure covers
them.

7.3 Drivers and loads
---------------------

The budgets hold for a ``BUFx4_ASAP7_75t_R`` driving every input, clocks
included, and a load of 5 fF on every output. A chip that drives a pin more
weakly, or loads an output more heavily, must time that pin with the block's
Liberty view at its own driver and load.

8. Scan
=======

The block has 46 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``,
with ``scan_en`` high in the shift mode and low in the functional mode. Chain
45 and every chain whose number leaves 4 when divided by 5 (4, 9 and so on up
to 39) are clocked by ``ring_clk``, and all others by ``clk``. Both clocks run
at 100 MHz in the shift mode. Each chain stays in one clock domain and holds
at most 1,000 flip-flops, and the macros are outside the chains. From
release 3.1 the macros' clock gates open while ``scan_en`` is high, so a shift
can write the array (section 6.3). The
allocation of chains to the levels is given in the *SVC Specification*,
section 13. The scan shift simulation passed through all 46 chains and
35,174 flip-flops with 987 shift cycles, with the spare flip-flops off the
chains and three lockup latches on them (run 24).

9. Power supply
===============

9.1 Grid
--------

The top's grid rises from the M1 and M2 rails through M5 and M6 straps at a
5.4 um pitch and M7 straps at a 10 um pitch to M8 and M9, which carry power
only. The banks bring their supplies out on M6 straps, and the top's M7
straps over each bank stand at fixed places from the bank's west edge (VDD at
2.5 um and 8.4 um, VSS at 3.4 um and 7.5 um, in every 10 um) and join the M6
straps where they cross. Over a bank's result pins the second pair (8.4 and
3.4 um) is left out and the first pair narrows to 0.288 um, except the straps
nearest the bank's middle, so that the result wires rise to M7 above their
pins. The upper straps, where the chip's supply enters, are given in the
following table for the routed layout of run 24, as coordinates of strap
centres.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 32 32

   * - Layer
     - Direction
     - Width
     - VDD
     - VSS
   * - M7
     - vertical
     - 0.544 um
     - every 10 um, as above over the banks (0.288 um over result pins)
     - 5 um from each VDD strap
   * - M8
     - horizontal
     - 2.0 um
     - y = 3.08 + 6\ *k* um, 33 straps to y = 195.08
     - y = 6.08 + 6\ *k* um, 33 straps to y = 198.08
   * - M9
     - vertical
     - 2.0 um
     - x = 3.08 + 6\ *k* um, 81 straps to x = 483.08
     - x = 6.08 + 6\ *k* um, 81 straps to x = 486.08

The M8 and M9 straps of the two nets alternate every 3 um with 1 um between
them, so the two layers are nearly covered by the supply.

9.2 Bumps
---------

The top takes its supply only on M9, from a regular bump array that the
chip must provide. The sign-off of the top used the array given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pitch
     - 24 um in both directions
   * - Bump centres
     - x = 12 + 24\ *i* um (*i* = 0 to 19), y = 12 + 24\ *j* um (*j* = 0 to 7)
   * - Nets
     - VDD where *i* + *j* is even and VSS where it is odd, 80 bumps each
   * - Pad
     - 16 um square, centred on the nearest M9 strap of the other net, so
       that two M9 straps of its own net pass under it, 3 um to either side
   * - Supply points at sign-off
     - every 2 um along those two straps under each pad, 1,440 points per net

For example, the VDD bump at (12, 12) um sits on the VSS strap at
x = 12.08 um and feeds the VDD straps at x = 9.08 um and 15.08 um from
y = 4 um to 20 um. A chip that feeds the block differently must analyse the
block's drop again, because the top's share below holds only for these
points.

9.3 IR drop
-----------

The static drop limit of 3% per rail is split between the levels, because
their drops add. The bank takes 1.5%, with its sources at the crossings of
the top's M7 straps with its M6 straps, and the top takes 1.5%, with its
sources at the bumps. The logic's activity comes from the sustained-workload
run of the testbench. Sign-off counts each macro instance at its Liberty
power plus an added power, 3.53 mW from release 3.0 (the specification's
3 mW at 850 MHz scaled to 1 GHz) and 3 mW in 2.x, for the power figure and
the IR drop alike. At the top each bank draws the power of its own sign-off
run. The stand-in macro's Liberty view charges 1.345 pJ on every edge of both
clock pins, whether the macro is accessed or not, so a macro counts at about
9.0 mW at 1 GHz (*SVC Specification*, section 17.1). That
view is typical-only and not a measured figure, so every drop is an
estimate. The measured drops are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 19 19

   * - Level
     - Limit
     - 2.0 VSS (run 24)
     - 2.0 VDD (run 24)
     - 3.0 VSS (run 30)
     - 3.0 VDD (run 30)
   * - ``svc_bank``
     - 1.5%
     - 0.65%, 4.52 mV
     - 0.57%, 4.00 mV
     - 0.76%, 5.31 mV
     - 0.67%, 4.69 mV
   * - ``svc_top``
     - 1.5%
     - 1.22%, 8.57 mV
     - 1.10%, 7.73 mV
     - 1.40%, 9.80 mV
     - 1.29%, 9.06 mV
   * - Sum
     - 3%
     - 1.87%
     - 1.67%
     - 2.16%
     - 1.96%

The top's drop is worst at the banks' middles, where its sign-off feeds each
bank's current. In 3.0 the top's VSS drop of 1.40% leaves 0.10% to its
share, and it is above the 1.35% at which the top's grid was to be
strengthened before routing. Release 3.0 does not strengthen the grid: the
decision was taken on the estimate at placement, which read 0.53% at the top
and 0.32% in the bank (run 30). Sign-off takes its own layer and via
resistances and draws each bank's current at the bank's middle, where the
estimate spreads it over the bank's supply pins. In the bank the estimate
also counts each macro at 3.53 mW alone, where sign-off counts the macro's
Liberty power as well. The estimate therefore reads 2.4 to 2.6 times below
sign-off and serves only to compare one grid with another.

9.4 Power
---------

The power at TT on the sustained workload is given in the following table.
The macros' views are typical only, so every figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - 2.0 at 850 MHz (run 24)
     - 3.0 at 1 GHz (run 30)
   * - ``svc_bank``
     - 49.76 mW
     - 58.51 mW
   * - ``svc_top`` with the eight banks
     - 404.81 mW
     - 476.32 mW

The energy per cycle (power times period) in 3.0 is 58.5 pJ for a bank and
476.3 pJ for the top, against 2.1's 58.5 pJ and 476.3 pJ. The supply
currents therefore rise with the clock, by about 18%, and the energy per
cycle of each level is held to at most 3% above 2.1's. Most of a bank's
energy comes from the stand-in macro view, and its split between the
macros' clock pins and leakage, their added power and the standard cells is
given in the *SVC Specification*, section 17.6.

From release 3.1 a macro's clock pins see an edge only when it is read or
written (section 6.3), so the Liberty part of its power follows the
accesses, while sign-off adds the 3.53 mW in every cycle. Both parts rest on
the stand-in view. The standard cells' energy per cycle,
``(power_mw - macro_power_mw) * period_ns``, does not, and it is the figure
to compare between releases for the logic. At the top ``macro_power_mw``
includes the eight banks.

9.5 Power by group and idle power
---------------------------------

Sign-off's power of release 3.0 is split by group in run 31, as the
following table gives in mW at TT in the workload, which at 1 GHz are also
pJ a cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - ``svc_bank``
     - ``svc_top`` own cells
   * - Array macros, Liberty part
     - 33.07
     -
   * - Array macros, added power
     - 21.18
     -
   * - Registers
     - 2.36
     - 3.42
   * - Clock network
     - 1.43
     - 2.18
   * - Clock gates, hold cells and combinational cells
     - 0.47
     - 2.65
   * - Total
     - 58.51
     - 8.26

The top's 476.32 mW is these 8.26 mW and eight banks at 58.51 mW each.

The testbench has no idle run, so the idle power is taken over a window of
its ring run with seed 8, from 327,683 to 328,041 ns (358 cycles), in which
the TAP waits in Run-Test/Idle with no request, response, wake or
write-through, no ring access and every array enable low. The
configurations ``signoff/svc_bank_idle.toml`` and
``signoff/svc_top_idle.toml`` take sign-off's power over that window when
run with ``--only power``. Sign-off's idle figure at the top counts each
bank at the bank's workload power, not at its idle power, so its 473.03 mW
in 3.0 is not the block's idle power. The block's idle power is the
top's own cells in the idle window plus eight idle banks, 4.96 +
8 x 57.78 = 467.2 mW in 3.0 (run 31), against 476.3 mW in the workload. An
idle bank cannot draw less than its macros' added power and leakage,
21.95 mW, whatever its cells do. Every figure that includes the macros'
power rests on the stand-in view and is an estimate.

Release 3.1's power at TT, from its sign-off and the same idle window
(runs 32 and 33), is given in the following table, in mW at 1 GHz (pJ a
cycle), with 3.0's beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Bank, 3.0
     - Bank, 3.1
     - Block, 3.0
     - Block, 3.1
   * - Workload, total
     - 58.51
     - 27.05
     - 476.32
     - 224.14
   * - Workload, macros' Liberty power (stand-in view)
     - 33.07
     - 3.39
     - 264.5
     - 27.1
   * - Workload, added macro power (3.53 mW a macro)
     - 21.18
     - 21.18
     - 169.44
     - 169.44
   * - Workload, standard cells (the top's own for the block)
     - 4.26
     - 2.48
     - 8.26
     - 7.74
   * - Idle window, total
     - 57.78
     - 23.88
     - 467.2
     - 195.6

The block's 3.1 figures count eight banks and the top's own cells; its idle
figure is 4.63 mW of the top's own cells plus eight idle banks at 23.88 mW.
Sign-off's static drop, which uses the same per-instance power, is 0.36% in
a bank and 0.65% on VSS and 0.60% on VDD at the top, of which the macros'
Liberty power, about 12% of each level's power, accounts for about 0.05% and
0.08% (scaled by its share of the power, an estimate).

10. Hand-off views
==================

``make views`` writes the hand-off views of both levels into
``build/views/svc_bank/`` and ``build/views/svc_top/`` from the routed layouts
that the build holds, and reads each view back once. ``make check-views``
repeats the readback alone. No view is committed.

These are the views of release 1.0. Release 1.1 adds ACQUIRE as an ECO on
the routed 1.0 bank, and ``make handoff-eco`` writes its views into
``build/views_eco/``. The bank's are those of the ECO bank. Its LEF equals
the 1.0 bank's, so the top keeps its 1.0 netlist, layout, SPEF and SDC. The
top's GDS merges the ECO bank's layout, and its Liberty views are written
again with the ECO bank's. The readback of section 10.2 has been run on the
1.0 views only; the 1.1 views are read by the flat timing check and by the
sign-off of both ECO configurations.

10.1 Views
----------

The views of each level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Content
   * - GDS
     - ``<level>.gds``
     - merged layout; the top holds its eight banks, and the array macros
       stay empty cells because the kit has no layout for them
   * - LEF
     - ``<level>.lef``
     - abstract with outline, pins and obstructions of the used layers
   * - Liberty
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - port arcs of the routed level on extracted wires, one session a
       corner, from the functional SDC without the input driver
   * - Netlist
     - ``<level>.v``
     - routed netlist without taps and fill; the top instantiates
       ``svc_bank`` eight times
   * - SPEF
     - ``<level>_slow.spef``, ``_fast.spef``
     - extraction of the routed level with the kit's rule set
   * - SDC
     - ``<level>_func.sdc``, ``_shift.sdc``
     - committed mode file with its sourced files in line and each port
       budget's reference register resolved

The kit has one set of extraction rules, so the slow and fast SPEF are the
same extraction and the files are equal; the corner is named by the file
name only. Names that hold a slash (the modules kept whole in synthesis) are
escaped in the SPEF, so the file matches the Verilog netlist.

The SDC of each mode is the committed file rather than one written back by
the timer, because it keeps the written reason of every exception and
because the router's ``write_sdc`` drops derates on library cells. The
register that each port budget counts from is the one that the sign-off's
mean-arrival helper chooses on the routed level at SS, written as
``-reference_pin``, so the file reads without the sign-off command. The
bank's files select the array macro's corner factors by ``::SIGNOFF_CORNER``
(``SS``, ``TT`` or ``FF``), which the reader must set; without it they take
the layout's set (*SVC Specification*, section 8). With ``abstract_views`` unset the inputs are
driven by ``BUFx4_ASAP7_75t_R``.

The Liberty delay arcs carry no derate, which the reader applies to the
cell; the check arcs carry the SDC's derates. Neither carries the clock
uncertainty. The reset inputs ``rst_n`` and ``ring_rst_n`` of the top and
``ring_request`` of the bank are bounded by ``set_max_delay
-ignore_clock_latency``, which an arc cannot hold; their setup arcs count the
clock latency, so the bound must be taken from the SDC. The bounds between
``clk`` and ``ring_clk`` are left out of the arcs too. The port arcs pass
through no array macro, because no macro lies on a port path of either
level.

10.2 Readback
-------------

Each view is read by the tool that consumes it, as the following table
shows, with the figures of the readback on the routed layouts of run 24
(commit 1659689).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Check
     - Result
   * - GDS
     - KLayout: one top cell named as the level, outline equal to the LEF,
       six array macros (bank), eight banks with a layout of the bank's LEF
       outline (top)
     - bank 105.840 x 72.900 um, top 489.037 x 201.960 um
   * - LEF, Liberty
     - router's timer with three corners: the bank's views linked in the
       top's netlist, the top's in a one-instance wrapper; LEF pins equal to
       Liberty pins at each corner, every pin connected, a path through the
       block timed at each corner, no warning
     - no fault at either level
   * - Netlist
     - equivalence checker against the synthesized netlist, ``scan_en`` held
       at 0 and ``scan_out`` removed; macros and banks compared at their pins
     - equal at both levels
   * - SPEF
     - both timers read each file on the netlist without a warning; every
       driver is annotated except those without a load
     - bank 12,721 nets, top 26,317 nets; 282 and 754 drivers without a load
       (spare-cell outputs, unused carry outputs of full adders and one tie
       cell in the bank)
   * - SDC
     - both timers read each mode at SS and FF on the netlist and SPEF
       without a warning or an unmatched name
     - func at SS: bank +156.6 ps setup, +39.7 ps hold; top +89.9 ps, +31.7 ps
   * - Liberty
     - every port arc of the SS view against the same path timed on the
       routed netlist and slow SPEF, within 8 ps; TT and FF views hold the
       same arcs
     - bank 2,476 arcs, largest 0.84 ps; top 3,020 arcs, largest 3.74 ps

The Liberty arcs are compared at their tables' first entry, no slew at the
port and no load beyond the pin's own, where the view's value is a table
entry and no interpolation enters, and on the same extraction that the view
was written from. The margin is the hold uncertainty of the specification,
8 ps, which every hold check at the chip adds. The six arcs bounded by the
reset exceptions are not compared, and the TT and FF views are compared with
the SS view's arcs only, not timed against the routed level.

Each check was seen to fail on a planted fault: the bank's GDS given as the
top's, a LEF outline 0.2 um taller, a Liberty pin removed, a LEF pin removed,
a cell swapped in each netlist, a SPEF net removed or renamed, an SDC port or
reference pin misnamed, an arc shifted by 10 or 20 ps, and a pin's arcs
removed from the SS or FF view.

11. Spare cells
===============

Both levels carry spare-cell groups for metal-only changes. A group holds the
cells of the following table, all of regular threshold. Every gate input and
the flip-flops' ``D``, ``SI`` and ``SE`` are tied low by the group's tie cell,
and every output drives a net without loads. The gates, the tie cell and
their nets are kept from the optimizer. The spare flip-flops hang on the
nearest leaf of their level's ``clk`` tree, and stay off the scan chains until
an ECO takes one (*SVC Specification*, section 13).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - In a group
     - In a bank (18 groups)
     - At the top (50 groups)
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 2 each
     - 36 each
     - 100 each
   * - ``XOR2x2``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``BUFx4``
     - 1 each
     - 18 each
     - 50 each
   * - ``TIELOx1``
     - 1
     - 18
     - 50
   * - ``SDFHx1`` (scan flip-flop)
     - 2
     - 36
     - 76, in 38 groups

The groups stand on a square grid over the rows, 18 um in a bank and 36 um
at the top, so that every logic cell lies within 15 um of a group in a bank
and within 30 um at the top (12.6 um and 27.1 um as built). At the top, spare
flip-flops stand only in the west and east regions and in the strips, near
register leaves. Spares take 36.5 um2 in a bank and 92.6 um2 at the top. They
count in the bank's utilization and not in the cell counts of the *SVC
Releases*, section 5.1.

Each spare's name is ``spare_<group>_<kind>_<index>``, its tie cell's
``spare_<group>_tie`` and the tie net ``spare_<group>_low``. The following
query, run on a level's routed database, lists every spare with its cell and
place in um.

::

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        puts [format "%-22s %-22s %9.3f %9.3f" [$inst getName] \
                  [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

A metal-only change disconnects the chosen spare's inputs from the tie net
and its output from its empty net, and connects them to the logic that it
joins. The tie net and the output nets are kept from the optimizer, so that
mark must be cleared on them before they are edited. A spare flip-flop taken
into use joins a chain in metal, between two neighbours on its clock leaf,
and loses its ``spare_`` prefix, so that the chain check counts it. Only the
changed nets are then routed again.

Release 2.1 used spare gates as the following tables give, each with its
place in um (lower left corner). The used spares keep their names. Every
bank carries the bank's eleven, since the eight banks are one hardened
block.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - ``svc_bank`` spare
     - Cell
     - Place
     - Function
   * - ``spare_16_nor2_0``, ``spare_16_ao21_0``
     - ``NOR2x1``, ``AO21x1``
     - 76.4, 62.6; 79.4, 63.2
     - wake entry *a*\ [0], XNOR
   * - ``spare_16_inv_0``, ``spare_16_xor2_0``
     - ``INVx1``, ``XOR2x2``
     - 75.2, 62.9; 77.7, 62.6
     - wake entry *a*\ [1], XNOR
   * - ``spare_17_nor2_0``, ``spare_17_ao21_0``
     - ``NOR2x1``, ``AO21x1``
     - 93.5, 62.9; 96.5, 62.9
     - wake entry *a*\ [2], XNOR
   * - ``spare_17_xor2_0``
     - ``XOR2x2``
     - 94.8, 62.6
     - write-through *a*\ [0]
   * - ``spare_17_inv_0``, ``spare_17_inv_1``, ``spare_17_aoi22_0``
     - ``INVx1``, ``INVx1``, ``AOI22x1``
     - 92.4, 62.6; 92.6, 62.6; 95.4, 62.6
     - write-through *a*\ [1]
   * - ``spare_11_xor2_0``
     - ``XOR2x2``
     - 94.8, 45.4
     - write-through *a*\ [2]

At the top the acknowledge uses six spares, and the request hash six new
cells, which the following table lists too.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - ``svc_top`` cell
     - Cell
     - Place
     - Function
   * - ``spare_15_nor2_0``, ``spare_15_ao21_0``
     - ``NOR2x1``, ``AO21x1``
     - 446.2, 97.2; 449.8, 50.8
     - acknowledge bank bit 0, XNOR
   * - ``spare_15_inv_0``, ``spare_15_xor2_0``
     - ``INVx1``, ``XOR2x2``
     - 445.2, 97.2; 449.2, 50.5
     - acknowledge bank bit 1, XNOR
   * - ``spare_30_nor2_0``, ``spare_30_ao21_0``
     - ``NOR2x1``, ``AO21x1``
     - 467.9, 84.0; 470.8, 84.5
     - acknowledge bank bit 2, XNOR
   * - ``eco_hash0_0`` to ``eco_hash0_2`` (new)
     - ``XOR2x2``
     - 4.6 to 5.6, 105.6 to 106.1
     - port 0 bank bits 0 to 2
   * - ``eco_hash1_0`` to ``eco_hash1_2`` (new)
     - ``XOR2x2``
     - 4.8 to 5.6, 91.8 to 93.4
     - port 1 bank bits 0 to 2

In the bank, release 2.1 changed wires on M1 to M6 and vias V1 to V5 (26
nets, no cell and no fill). At the top it changed wires on M1 to M7 and vias
V1 to V6 (35 nets), and the base layers under the six new cells and the
fill around them; every other cell stands where 2.0 placed it. The ECO
layouts' pictures mark the used spares, and the top's its unused ones too.

12. Threshold voltages
======================

From release 3.0 the block uses SLVT cells beside LVT and RVT cells, on the
paths that need them. Registers, latches and clock gates are never SLVT. The
specification allows SLVT up to 28% of the cells, judged in each bank, in
the top's own cells and in the whole block. The shares of run 30 are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - SLVT cells
     - Cells
     - Share
   * - ``svc_bank``, routed
     - 20
     - 11,788
     - 0.17%
   * - ``svc_top`` own cells, routed
     - 2,819
     - 23,321
     - 12.09%
   * - Block
     - 2,979
     - 117,625
     - 2.53%

Rows that hold SLVT cells take the kit's SLVT fillers. The leakage of the
SLVT cells is part of the power of section 9.4.

13. Known limits
================

The following points bound what the figures above can be taken for.

- The array macro ``fakeregfile_128x64`` has a typical-only view. Its delays
  and checks are scaled to each corner by factors derived from the kit's
  ``DFFHQN`` flip-flops (*SVC Specification*, section 8): 1.743 on the late
  delay, 1.857 on setup and 2.252 on hold at SS, and 0.606 on the early delay
  at FF. Every figure that touches a macro (internal slack, power and IR
  drop) is an estimate.
- DRC ran on the sign-off command's drawn sample of windows, in the bank and
  at the top. Markers in rules that stock blocks also break were not judged.
- The top's global route ends with 3 gcell edges over their adjusted
  capacity by one track each, all with free tracks (run 30; 2.0: 7).
  Detailed routing is clean.
- The kit has one set of extraction rules, so the slow and fast SPEF carry
  the same wire parasitics.
- The IR drop is static, with ideal supplies at the points of section 9.2.
  The power comes from a simulation without cell delays, so glitch power is
  left out.
- The hold slack at FF is +15.5 ps in the bank and +11.8 ps at the top
  (run 30), on a scan link in both. Flat timing of the top with all eight
  banks gave +21.5 ps of setup at SS and +13.7 ps of hold at FF (run 30).
- Each mutant draw has one survivor that run 11 could not close: a bank's
  settings seen register reset to 1, unproved, and the first stage of the
  ring-side acknowledge synchronizer reset to 1, which shows only in the
  counter fields of a read whose snapshot overlaps a core reset, fields that
  the *SVC Interface Specification* (section 8) leaves without meaning.
- The number of cycles from the end of a core reset to ready is bounded by
  the testbench's check (256 to 600 cycles) but not recorded in a run.
- Release 2.1 is in metal alone in the bank, where every spare and fill cell
  stands where 2.0 placed it. At the top it is an all-layer change: six new
  ``XOR2x2`` cells and the fill around them, because the request hash made
  from spares missed flat timing by 3.1 ps (runs 25 and 26). A revision of
  the top therefore needs new base layers in the west region.
- The legalizer of 2.0 spread some spare groups over more than one row pair:
  group 15 of the top has gates 46 um apart, so the acknowledge XNOR of bank
  bit 0 joins an ``NOR2`` and an ``AO21`` that far apart. That path keeps over
  300 ps of setup slack.
- The request hash keeps 13.0 ps of setup slack at SS in flat timing with
  the ECO banks (run 26), against 42.0 ps in 2.0, because flat the ports'
  budgets count from the mean clock arrival of the banks' registers too.
  From release 3.0 flat timing counts them from the top's own registers.
- At 1 GHz the bank keeps +78.4 ps of setup at SS and +15.5 ps of hold at FF,
  and the top +24.4 ps and +11.8 ps by sign-off (run 30).
- The top's static drop of 1.40% on VSS at 1 GHz is above the 1.35% at which
  its grid was to be strengthened, and release 3.0 leaves the grid as it is
  (section 9.3).

14. The 64x64 derivative
========================

Release 4.0 adds a derivative whose banks hold twelve ``fakeregfile_64x64``
macros (*SVC Specification*, section 19). Its ports, protocols, resets,
clocks, modes, scan, ring and port budgets are those of release 3.1, and so
is every rule of the sections above. Its die, pins and power differ, as this
section gives. The figures come from the sign-off and own checks of both
designs on the layouts of release 4.1 (run 41); those that touch the macros
are estimates.

14.1 Die and pins
-----------------

The derivative's die is 568.791 x 225.720 um (128,388 um\ :sup:`2`), against
488.699 x 207.360 um for 3.1's banks in release 4.1. Its banks step by 130 um
with 2.99 um channels, the spine is 11.88 um and the result strips 25.92 um
(23.76 um in 3.1). Every pin keeps its edge, layer, order and pitch from
section 7.1. The west and east pins lie 9.168 um higher than in 3.1, the east
pins touch x = 568.749 um, and ``clk`` stays on the south edge at
x = 269.724 um. The spine's centre line lies at y = 112.86 um. The pin groups
of both designs in release 4.1 are given in the following table, by the y of
their pin centres.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Edge
     - Pins
     - y, 3.1 (um)
     - y, derivative (um)
   * - west
     - ``scan_in[45:0]``
     - 68.700 to 77.340
     - 77.868 to 86.508
   * -
     - ``req1_data[127:0]``
     - 77.916 to 102.300
     - 87.084 to 111.468
   * -
     - ``req0_data[0:127]``
     - 104.892 to 129.276
     - 114.060 to 138.444
   * - east
     - ``scan_out[45:0]``
     - 37.020 to 49.980
     - 46.188 to 59.148
   * -
     - ``wt_data[79:0]``
     - 50.844 to 73.596
     - 60.012 to 82.764
   * -
     - ``rsp1_data[63:0]``
     - 74.460 to 92.604
     - 83.628 to 101.772
   * -
     - ``rsp0_data[0:63]``
     - 92.892 to 111.036
     - 102.060 to 120.204
   * -
     - ``wake_data[0:199]``, then ``wake_valid``, ``wake_credit``,
       ``ring_tdo``
     - 111.900 to 170.076
     - 121.068 to 179.244
   * - south
     - ``clk``, x = 229.164 um (3.1) and 269.724 um (derivative)
     - 0
     - 0

The bump array of section 9.2 keeps its 24 um pitch from the die's south-west
corner over the larger die.

14.2 Power and static drop
--------------------------

Sign-off adds 3.53 mW to each macro, six in a bank of the product and twelve
in the derivative's. The power at TT in the workload is given in the
following table for both designs of release 4.1 (runs 41 and 42), in mW at
1 GHz, which are also pJ a cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Product
     - Derivative
   * - A bank in the workload
     - 26.82
     - 48.86
   * - of which added macro power (3.53 mW a macro)
     - 21.18
     - 42.36
   * - of which the macros' Liberty power
     - 3.39
     - 4.16
   * - of which standard cells
     - 2.26
     - 2.34
   * - The top's own cells in the workload
     - 7.69
     - 7.92
   * - The block in the workload (top and eight banks)
     - 222.27
     - 398.82
   * - An idle bank
     - 23.64
     - 45.66
   * - The top's own cells idle
     - 4.63
     - 4.59
   * - The block idle (top's own cells and eight idle banks)
     - 193.8
     - 369.9

An idle bank of the derivative cannot draw less than its macros' added power
and leakage, 43.91 mW. Its static drop at sign-off is 0.55% in a bank
(product: 0.36%) and 1.05% on VSS and 1.07% on VDD at the top (product:
VSS 0.66%, VDD 0.58%). The top's VDD straps over each bank stand 3.95 um
into each 10 um pitch, with the bank's own supply points, where the
product's stand at 2.5 um.
