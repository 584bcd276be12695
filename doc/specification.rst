===================
 SVC Specification
===================

1. Overview
===========

The synchronization-variable cache (SVC) holds the semaphores and flags of one
GPU L2 slice, so that warps waiting on them sleep instead of polling. It is
built in the ASAP7 kit as one top level, ``svc_top``, which holds eight copies
of one hardened bank partition, ``svc_bank``. Release 3.0 runs the core clock
at 1 GHz (section 17), and releases 1.0 to 2.1 ran it at 850 MHz. Release
3.1 keeps that clock and gates the array macros' clocks and the bank's data
registers (section 18). Release 4.0 adds a derivative whose banks build the
array from twelve 64 x 64 register files (section 19).

The top accepts two request ports and hashes every address to one of the eight
banks. A bank looks up a direct-mapped array of 256 rows, each holding a tag, a
32-bit value and a bitmap of the 128 SMs that wait on the value. The bank
performs the atomic operation, registers waits, and queues a wake when an
update changes a value that has waiters. Every value that the block changes is
also written through to the L2 data pipeline, so a row can be evicted without
notice. The top merges the results onto two response ports, one wake port and
one write-through port.

Only an explicit INSTALL places an address in the array. Any other operation
on an address that is not resident returns NOT_RESIDENT, and the requester
then performs it through the L2.

Requests enter on the west edge and every result leaves on the east edge.
Every request crosses the full width of the block in the same number of
cycles, whichever bank serves it, so the response latency is the same for
every request. The slice sustains two operations per cycle to different banks
and one wake per cycle.

Settings and event counters sit on a register ring with its own clock. A TAP
controller gives access to it in the manner of a boundary-scan port.

The ports, words and operations are specified in the *SVC Interface
Specification*, and the rules for the surrounding system are given in the *SVC
Integration Notes*. The review of the plan is kept in the *SVC Design Review*.

2. Size
=======

The size is given in the following table, as measured on the layouts of
runs 13 and 14. Placed cells leave out taps, end caps and fill. The plan
estimated 19,000 cells for each bank and 14,000 for the top's own logic,
166,000 in all, before the first synthesis run.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Level
     - Copies
     - Synthesized cells each
     - Placed cells each
     - Placed cells in all
     - Macros in all
   * - ``svc_bank``
     - 8
     - 9,687
     - 11,929
     - 95,432
     - 48
   * - ``svc_top`` (own logic)
     - 1
     - 11,896
     - 26,404
     - 26,404
     - 0
   * - Block
     -
     -
     -
     - 121,836
     - 48

The bank is about 37% under the estimate with every function in place. Its
atomic, queues and ring segment map onto the kit's compound cells more
densely than the estimate assumed, and ``WAKE_DEPTH`` already stands at 8,
the top of its range (section 12). The top's own logic synthesizes close to
its estimate, and placement adds 14,500 cells to it: 5,380 hold buffers,
mostly on scan links and port paths, one repeater on each of the 2,728
result wires in the strips, about 2,900 timing buffers on the 490 um buses,
and the clock and scan-enable trees. No logic was added to reach a size.

The macro is ``fakeregfile_128x64``, a two-port register file of 128 words of
64 bits, 8.36 um wide and 33.60 um tall, taken from the kit's released list.
Its views are read from the kit in place and are never copied. The wake-queue
depth moves the size more than any other parameter (section 12).

3. Targets
==========

The block is designed to the specification's targets in the following table,
as they stand for release 3.0. Section 17 gives the figures that changed from
release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Value
   * - Core clock ``clk``
     - 1 GHz (one eighth of the 8.0 Gb/s HBM pin rate) at SS, 0.63 V,
       100 C with 5% OCV (850 MHz for a 6.8 Gb/s pin rate up to release 2.1)
   * - Clock uncertainty
     - 35 ps for setup and 8 ps for hold
   * - Hold corners
     - SS and FF
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz
   * - Input delay
     - 530 ps on requests and on the ready inputs of the response and
       write-through ports
   * - Output delay
     - 470 ps on responses, write-through and request ready
   * - Wake port delay
     - 645 ps on both directions, because the wake network crosses the die
   * - Ring and scan port delay
     - 4 ns on both directions
   * - Port drive and load
     - ``BUFx4_ASAP7_75t_R`` and 5 fF
   * - Response latency
     - within 10 cycles of acceptance and identical for every request
   * - Throughput
     - two operations per cycle to different banks and one wake per cycle
   * - Threshold voltage mix
     - SLVT at most 28% of cells, LVT unrestricted
   * - Bank utilization
     - 53%
   * - Channels between banks
     - at most 12 um, the spine included
   * - Routing layers
     - M1 to M6 in a bank and up to M7 in the top, with M8 and M9 for power
       only
   * - Static IR drop
     - within 3% per rail, with 3.53 mW (3 mW at 850 MHz scaled to 1 GHz)
       added to each macro's Liberty power
   * - Modes
     - functional and scan shift, with full scan and clock gating

4. Operation
============

Each bank row holds a tag word (valid bit and 29-bit tag), the 32-bit value
and the 128-bit waiter bitmap, 192 bits in all. A row is free when it is
invalid, resident when it is valid with an empty bitmap, and occupied when it
is valid with waiters.

A bank executes one operation per cycle, in the order of acceptance. An
operation that hits performs its atomic and returns the old value. A wait
whose condition holds completes at once. Otherwise the wait sets the SM's bit
and returns WAITING. An ACQUIRE takes one unit of a semaphore in one request.
It decrements a value that is not 0, and at 0 it sets the SM's bit and
returns WAITING like a failing wait. An update that changes a value with
waiters clears the bitmap and queues a wake that carries the address, the new
value and the old bitmap. Every change of a value, and every successful
INSTALL, queues a write-through. An operation that would need a full queue is
not performed and returns BUSY, so a bank never stalls.

Each bank has a wake queue of ``WAKE_DEPTH`` entries and a write-through queue
of ``WT_DEPTH`` = 4 entries. The write-through queue merges a new value into
the youngest queued entry of the same index, so a hot flag takes one entry
whatever its update rate. INSTALL replaces a free or resident row only while
no write-through of that index is queued in the bank or in transit, so every
queued entry of an index belongs to the address resident there. The
full rules are given in the *SVC Interface Specification*, section 6.

5. Pipeline and latency
=======================

5.1 Acceptance
--------------

The request inputs are hashed in the acceptance cycle, ahead of the port
registers, and the bank numbers of the two ports are compared there. At
1 GHz the input delay leaves 435 ps of the period (1,000 less 530 and 35,
where 2.x at 1.176 ns left 611 ps), of which the hash and the compare take
about 300 ps (estimate). When both ports transfer to one bank in one cycle,
both requests are taken and the ready registers of both ports are loaded low,
so nothing is accepted in the next cycle. The port 1 request of such a pair
is held one extra cycle and carries a late flag. From release 3.0 the port 1
bus select and the held select are built from the decoded banks of the
accepted requests, so only the ready registers wait for the compare
(section 17.3).

A port is also not ready while its response queue could not absorb every
request in flight, while the block is in reset, and until every bank has
finished the clearing sweep that follows a core reset. The response queue holds
12 entries per port.

5.2 Stages
----------

The stages are given in the following table for a request accepted in cycle
*a*. Each register is loaded at the end of the cycle named. The western banks
sit in columns 0 and 1 and the eastern banks in columns 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Stage
     - Loaded at end of
     - Western bank
     - Eastern bank
   * - 0
     - *a*
     - port register, with bank number and late flag
     - port register, with bank number and late flag
   * - 1
     - *a* + 1
     - bank input register
     - request mid-block register
   * - 2
     - *a* + 2
     - array read (address into the macros)
     - bank input register
   * - 3
     - *a* + 3
     - row register (macro output, depth mux, same-row forwarding)
     - array read
   * - 4
     - *a* + 4
     - result register (bypass, tag compare, atomic, bitmap update)
     - row register
   * - 5
     - *a* + 5
     - bank output register (response, wake and write-through enqueue)
     - result register
   * - 6
     - *a* + 6
     - response-lane mid-block register
     - bank output register
   * - 7
     - *a* + 7
     - conflict catch-up register
     - conflict catch-up register
   * - 8
     - *a* + 8
     - response queue and output register
     - response queue and output register

The response is valid in cycle *a* + 9 when ``rsp_ready`` has been high, so
the latency is 9 cycles for every request, one less than the limit. The
request buses and the response lanes have their mid-block registers at the
same place along the block, between columns 1 and 2. A request for a western
bank crosses the lane register on its way back, and one for an eastern bank
crosses the bus register on its way out, so every request crosses exactly one
of them. No other register may be added on these paths, because it would add
a cycle to every response.

5.3 Conflict catch-up
---------------------

The late request of a same-bank pair drives request bus 1 one cycle after its
partner, in cycle *a* + 2, and executes in the bank one cycle after the port 0
request. Its response reaches the east region one cycle late and skips the
conflict catch-up register, so it is valid in cycle *a* + 9 like every other
response. Request bus 1 is free in cycle *a* + 1 because nothing was accepted
then.

5.4 Hazards inside a bank
-------------------------

The atomic, together with the bypass of the value, tag and bitmap of the
operations still on their way to the array, closes in stage 4 in one cycle.
Index matches and the bypass selects are computed in stage 3 from registered
fields, so stage 4 holds only the bypass mux, the tag compare, the adder and
comparator, and the result select. Back-to-back updates of one hot flag take
this path in every cycle.

The result register writes the array one cycle after stage 4. The following
table gives the source of the row for an operation that follows another on
the same index.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Distance
     - Source of the row
   * - 1 cycle
     - bypass from the result register into stage 4
   * - 2 cycles
     - result register forwarded into the row register in stage 3
   * - 3 cycles
     - same-row read of the array wrapper, which returns the row being written
   * - 4 or more
     - array

Release 1.0 executes opcode 12 as LOAD. ACQUIRE is made in release 1.1 as an
ECO on the routed 1.0 bank, and its RTL adds no register, adder or
comparator. At the inputs of the row register in stage 3, the operand of an
ACQUIRE is forced to all ones and its expected value to 0. Stage 4 then
reuses the adder and the expected-value compare. The sum
(*old* + 0xFFFFFFFF, that is *old* - 1) is the new value, the row changes
when the operand is not 0 and the value differs from the expected value, and
the SM sleeps, as for WAIT_NE, when the value equals the expected value. The
opcode is decoded on all four bits, so opcodes 13 to 15 still execute as
LOAD.

In the routed netlist an ACQUIRE is therefore an ADD when its value differs
from the expected value and a WAIT_NE when it equals it. The ECO computes that
choice beside stage 4 and gives the 1.0 logic the opcode of ADD or WAIT_NE in
place of the row register's, while the result register keeps the request's
opcode. The routed netlist keeps no single net of the expected-value compare,
so the ECO builds it again against both sources of the old value, the result
register and the row register, and selects between them as the bypass does.
That compare lies ahead of the 1.0 decode, which makes the row register's
expected value the start of the bank's longest path (+96.0 ps at SS, run 16,
against +138.3 ps for 1.0).

The array read path is the other critical stage. The macro's clock-to-output
of 218 ps at TT (typical view only, 380 ps at SS with the corner factor of
section 8, an estimate) is followed by the depth mux, the same-row select and
the stage 3 forwarding mux.

5.5 Result lanes, grants and acknowledges
-----------------------------------------

Each bank drives its outputs from registers and holds them at zero when they
are not valid. A lane is therefore the OR of the outputs of the banks of one
row, with columns 0 and 1 entering ahead of the lane's mid-block register and
columns 2 and 3 after it. Responses need no arbitration on the lanes, because
each port accepts at most one request per cycle and every response arrives at
the east region a fixed number of cycles after acceptance.

Wakes and write-throughs wait in the bank queues until the east region grants
them. The east grants at most one wake and one write-through per cycle in the
whole slice, round robin over the eight banks, so no bank with an entry waits
more than one round. A grant is given only to a bank known to hold an entry,
from a count kept of its push pulses. A wake is granted only when a credit is
available. The east region's write-through FIFO holds 8 entries, and a
write-through is granted only while the entries in it and the grants still in
flight number fewer than 8. The port's output register is a ninth place. The
east region returns an acknowledge, in the order of departure, for every
write-through that leaves the port, so that each bank knows which of its
indices are still in transit.

A model that predicts BUSY and merging exactly needs the grant timing, which
the ports do not show. An entry can be granted from cycle *a* + 8 of the
operation that queued it, or *a* + 9 for the late request of a pair. A grant
decided in cycle *g* pops the entry from its bank's queue in *g* + 3 for
columns 0 and 1 and in *g* + 4 for columns 2 and 3. A granted wake leaves the
wake port in *g* + 6, and a granted write-through enters the east region's
FIFO in *g* + 5.

5.6 Bank ports
--------------

The partition ``svc_bank`` is verified on its own ports, because its
parameter ``WAKE_DEPTH`` (2 to 8) is set by no instance. Its ports are given
in the following table, where *c* is a cycle in which a request is selected,
*g* a cycle in which a grant is high and *k* a cycle in which ``wt_ack`` is
high.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Behaviour
   * - ``rst``, ``ring_rst``
     - in
     - active high and synchronous, to ``clk`` and ``ring_clk``
   * - ``req0_sel``, ``req0_late``, ``req0_word``, ``req1_sel``,
       ``req1_late``, ``req1_word``
     - in
     - a request under ``req0_sel`` or ``req1_sel`` in cycle *c*, at most one
       select a cycle, with its late flag
   * - ``bank_id``
     - in
     - the bank's number, held constant
   * - ``rsp_valid``, ``rsp_word``, ``rsp_port``, ``rsp_late``
     - out
     - the response to the request of cycle *c*, in *c* + 5
   * - ``wake_push``, ``wt_push``
     - out
     - high in *c* + 5 for each entry that the request of cycle *c* queued
   * - ``wake_grant``, ``wt_grant``
     - in
     - a grant in *g* pops one entry in *g* + 1
   * - ``wake_valid``, ``wake_word``, ``wt_valid``, ``wt_word``
     - out
     - the entry granted in *g*, driven in *g* + 2
   * - ``wt_ack``
     - in
     - one acknowledge for each departed write-through, in the order of
       departure; an acknowledge in *k* ends that transit for operations
       that enqueue from *k* + 2
   * - ``ready_sweep``
     - out
     - high once the sweep after a core reset has finished
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - in
     - high in each ``ring_clk`` cycle that the TAP spends in Capture-DR,
       Shift-DR and Update-DR with RING selected, the segment acting on the
       edge that ends it
   * - ``ring_request``
     - in
     - toggles once for each snapshot request

6. Array wrapper
================

``svc_array`` replaces the withdrawn 256 x 192 two-port array cycle for cycle.
That array registered the read address at the rising edge and returned the
data after that edge, wrote on the same edge, and returned the new data for a
read of the row written at that edge.

The wrapper holds six ``fakeregfile_128x64`` macros, two deep by three wide,
with both ports on ``clk``. Address bit 7 selects the half, rows 0 to 127 in
the low half and rows 128 to 255 in the high half, and only the selected half
is read. Macro column 0 holds the value and the tag word, and columns 1 and 2
hold the low and high halves of the bitmap. The half select and a same-row
flag are registered with the read. On a same-row cycle the output mux returns
the registered write data, because the macro's own result is not defined
then. Array read data is never used after a cycle in which the read was not
enabled. From release 3.1 each macro clock pin passes a clock gate of its own,
which opens only in a cycle in which the macro's half is read or written
(section 18.1).

A lockstep random simulation compares the wrapper with a model of the
withdrawn array on every read, with same-row reads and writes in at least a
tenth of the cycles. The project writes its own simulation model of the macro
from the kit's LEF and Liberty, because the kit's model does not match the
macro's ports. That model corrupts the read data of a same-row cycle, so that
the wrapper cannot rely on it.

The derivative of release 4.0 builds the same array from twelve
``fakeregfile_64x64`` macros, four deep, with a two-stage depth mux and a
clock gate on each of its 24 macro clock pins (section 19.2).

7. Register ring
================

The ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``. A TAP
controller in the west region decodes ``ring_tms`` through the sixteen states
of the boundary-scan controller, as described in *Design of a Boundary-Scan
Test Hardware System Based on SoC* (master's thesis), section 2.2.1. It holds
a 2-bit instruction register that selects either the ring or a one-bit bypass
register between ``ring_tdi`` and ``ring_tdo``. Each ring segment has a shift
stage, a capture input and an update stage, like the boundary-scan register
cell in section 2.2.3 of the same thesis and section 1.2.1 of the article on a
USB boundary-scan test controller. ``ring_tdo`` changes on the falling edge of
``ring_clk``.

The ring passes the west segment of the top, then the banks column by column,
lower row before upper row, then the east segment of the top. Each bank
segment holds that bank's settings and event counters. The fields are given
in the *SVC Interface Specification*, section 10.

Settings cross into ``clk`` as held data qualified by a synchronized toggle.
The ring flips the toggle once after its own reset ends, and the core reloads
every setting after a core reset, so both domains agree whatever the number of
earlier updates. Counters are copied into a ``clk`` snapshot on a request that
the TAP raises at Update-DR and on entry to Run-Test/Idle, once for an
Update-DR followed directly by Run-Test/Idle. The synchronized
acknowledge loads a ring-domain copy, and Capture-DR captures that copy. Every
crossing is either a two-stage synchronizer or data held stable while its
qualifier crosses, and its path is bounded to one core period.

8. Clocks and modes
===================

The two clocks and the two modes are fixed in the following table. In the
shift mode ``scan_en`` is high and both clocks run at the scan shift rate.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Clock
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``clk``
     - 1.000 ns (1 GHz) in release 3.0, 1.176 ns (850 MHz) up to 2.1
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``clk`` enters at the middle of the south edge and rises to the spine in the
channel between the second and third columns. A designed trunk runs from there
along the spine to both ends, and every port register at either end is held
within the sign-off window of the mean clock arrival. Each bank builds its own
tree from its clock pin, and the top balances the bank pins against its own
registers. ``ring_clk`` enters on the west edge next to the TAP controller.

Clock gates are the kit's ICG cell behind a wrapper, with the test enable on
``scan_en``. A gate is held open while the logic behind it is in reset, so
that every gated flip-flop sees its synchronous reset. The gates that release
3.1 adds take no reset term in their enables, because the macros and
registers behind them need none (section 18).

Every cell and wire is derated by 5%, early and late. The array macro has a
typical view only, so its delays and checks are scaled to each corner by
factors taken from the kit's own flip-flops. For the ``DFFHQN`` cells of drive
1, 2 and 3 in the RVT and LVT libraries, each clock-to-output table entry at
SS and FF is divided by the same entry at TT, and each setup and hold table's
largest entry at SS and FF by its largest at TT (tables under 5 ps at TT are
left out, because their entries sit near zero and change sign). The ratios
are given in the following table, from ``scripts/macro_corner_factors.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Arc
     - SS against TT
     - FF against TT
     - Tables or entries
   * - Clock to output
     - 1.351 to 1.585
     - 0.673 to 0.785
     - 588 entries
   * - Setup
     - 1.073 to 1.689
     - 0.541 to 0.967
     - 12 tables
   * - Hold
     - 1.368 to 2.047
     - 0.436 to 0.823
     - 9 tables

The macro takes the slowest ratio at SS and the fastest at FF, each widened by
the 10% that a typical-only view carries, as the derates of the following
table. A delay or check is never below its typical value at SS nor above it at
FF, so the other side of each corner keeps the typical view's 10%. The macro's
218 ps clock-to-output thus counts as 380 ps late at SS and 132 ps early at
FF, and its 50 ps setup and hold as 93 ps and 113 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macro derate
     - SS
     - TT
     - FF
   * - Delay, late
     - 1.743
     - 1.100
     - 1.100
   * - Delay, early
     - 0.900
     - 0.900
     - 0.606
   * - Setup check (late)
     - 1.857
     - 1.100
     - 1.100
   * - Hold check (early)
     - 2.252
     - 1.100
     - 1.100

The layout times SS and FF in one session under one constraint set, so it
takes the late delay and setup factors of SS, the early delay factor of FF and
the hold factor of FF. The sign-off and the flat timing check take each
corner's own factors. The banks' timing views hold only port registers and
the clock tree, since no macro lies on a bank's port path, so the top derates
them by the cells' 5%.

9. Resets
=========

9.1 Reset structure
-------------------

Every flip-flop is a scan flip-flop with a synchronous reset, because no ASAP7
scan flip-flop has an asynchronous reset. ``rst_n`` and ``ring_rst_n`` are
asynchronous and active low. Each passes a two-stage synchronizer in its own
clock domain and a registered distribution tree of two levels, so that the
assertion and the release are both synchronous.

The two resets are given in the following table. The reasons for each length
follow the table.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum assertion
     - End of reset
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the rising edge of ``clk`` at which ``rst_n`` is first sampled high
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with ``ring_tms`` high
     - the fifth rising edge of ``ring_clk`` after the edge at which
       ``ring_rst_n`` is first sampled high, with ``ring_tms`` held high up to
       and including that edge

9.2 Core reset
--------------

A core reset discards every queued wake and write-through, every waiter and
every response in flight, and reloads the wake credit counter with
``WAKE_CREDITS``. After the reset ends, every bank invalidates its 256 rows
in a sweep of 256 cycles. Both request ports stay not ready until every bank
has finished its sweep and the response queues are empty. The first request
may be presented in the first cycle after the end of reset, and it is taken
when ready rises. The testbench reset run records the number of cycles from
the end of reset to ready.

While the core is in reset, ``rsp0_valid``, ``rsp1_valid``, ``wake_valid``
and ``wt_valid`` are low, and ``rsp0_ready``, ``rsp1_ready``, ``wt_ready`` and
``wake_credit`` are ignored. The internal reset is released up to 5 cycles
after the end of reset. No credit can be due in those cycles, because the wake
consumer is reset with the block and no wake is sent before a request has been
accepted.

A core reset alone leaves the ring running. The ring's settings are kept, and
the core reloads them 4 cycles after its reset ends. The core's event counters
are cleared. A counter read whose snapshot overlaps the core reset returns
counter fields that carry no meaning (*SVC Interface Specification*,
section 8). The snapshot request and its acknowledge keep their state through
a core reset, so a snapshot whose acknowledge has loaded the ring-domain copy
before the reset is still read after it. The core raises the acknowledge up to
three ring cycles before that copy loads, and a core reset that begins in
between clears the snapshot first.

``rst_n`` must be asserted together with the resets of the L2 data pipeline,
the wake consumer and the SMs served, because a core reset discards
write-throughs and waiters already reported to warps (*SVC Integration
Notes*, section 2).

The minimum length follows from the path of the assertion. The asynchronous
assertion is sampled within one cycle, crosses two synchronizer stages and two
levels of the distribution tree, opens the clock gates in one more cycle, and
clears every flip-flop at the next edge, 7 cycles in all. Every pipeline,
queue and handshake of the core is cleared at that edge, because each holds
its state in reset flip-flops. The 16 cycles are more than twice that, which
leaves room for a third tree level should placement need one.

9.3 Ring reset
--------------

A ring reset alone returns the TAP controller to Test-Logic-Reset, the
instruction register to BYPASS and every setting to its default. The ring
flips the settings toggle once after its reset, so the core loads the
defaults at the third rising edge of ``clk`` after the toggle, or at the
fourth when it falls close to a ``clk`` edge. Core traffic continues throughout, and
the core's counters keep counting.

The ring port has no ready signal, so the host holds ``ring_tms`` high through
the reset and for 5 ``ring_clk`` cycles after ``ring_rst_n`` rises. The
release needs up to 5 edges to reach the TAP controller (one to sample, two
synchronizer stages, two tree levels). With ``ring_tms`` high, a controller
released at any of those edges stays in Test-Logic-Reset, so no TMS bit is
lost and the controller cannot fall out of step with the host. The first
access may start in the cycle after the end of reset.

The minimum length of 8 cycles covers the 6 cycles that the assertion needs
to sample, synchronize, distribute and clear every ring flip-flop, including
the TAP controller, the instruction register and the segment stages. In the
core domain the ring reset lasts at least 68 ``clk`` cycles, far longer than
the synchronizers that the settings toggle and the snapshot request pass.

9.4 Both resets
---------------

When both resets are asserted together, each domain behaves as above. The core
reloads the held settings after its reset, and the ring's toggle after the ring
reset loads them again, so the settings agree whichever reset ends first.
No port accepts a transfer while the logic behind it is in reset. The request
ports are not ready, the output ports are not valid, and the ring ignores
``ring_tdi`` until its reset ends.

10. Floorplan
=============

10.1 Arrangement
----------------

The die is a rectangle about 2.5 times as wide as it is tall. The banks sit in
two rows of four along a west-east spine. The upper row is the same partition
mirrored about the x axis, so every bank's ports lie on its edge facing the
spine, inputs on the western part and outputs on the eastern part in
data-flow order.

The spine carries only the two eastbound request buses, the ring, scan, the
reset tree and the westbound grants and acknowledges. The response, wake and
write-through outputs of each bank rise on M7 over their own bank to a strip
along the outer edge of its row, and travel east there. Each strip carries two
response lanes, a wake lane and a write-through lane for its row.

The west region holds the port registers, hash, conflict logic, TAP controller
and reset synchronizers. The east region merges the two strips and holds the
conflict catch-up register, the response queues, the wake and write-through
arbiters, the wake credit counter, the write-through FIFO and the output
registers.

Inside a bank, the six macros stand along the outer edge as three pairs. Each
pair is one 64-bit column of the row, with its two depth halves facing each
other across a channel that holds the depth mux and the forwarding for that
column. The macro's signal pins lie on one long edge on M4, so the halves are
placed pin edge to pin edge. The pipeline, atomic unit and queues sit between
the macros and the spine edge, and every bank port is registered next to its
pin.

10.2 Derived sizes
------------------

The sizes are derived in the following table. Utilization is the placed
instance area, macros included, over the bank area. The cell areas are
estimates from the planned cell count, to be replaced by the figures of the
first synthesis run.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Quantity
     - Derivation
     - Value
   * - Macro area per bank
     - 6 x 8.36 x 33.60 um
     - 1,685 um\ :sup:`2`
   * - Flip-flops per bank
     - pipeline registers, queues at ``WAKE_DEPTH`` = 4, array forwarding and
       ring segment (estimate)
     - about 3,000
   * - Cell area per bank
     - 3,000 scan flip-flops at 0.36 um\ :sup:`2` and 16,000 other cells at
       about 0.077 um\ :sup:`2` (estimate)
     - about 2,320 um\ :sup:`2`
   * - Bank area
     - (2,320 + 1,685) / 0.53
     - about 7,560 um\ :sup:`2`
   * - Bank outline
     - macros 33.6 um tall on the outer edge, about 38 um of logic toward the
       spine, and 105 um of spine edge for four columns across the die
     - 105 x 72 um
   * - Die height
     - 2 x 72 (banks) + 12 (spine) + 2 x 18 (strips) + 2 x 1.5 (edge margin)
     - 195 um
   * - Die width
     - 15 (west region) + 4 x 105 (banks) + 3 x 12 (channels) + 24 (east
       region)
     - 495 um
   * - Aspect ratio
     - 495 / 195
     - 2.54

The three macro pairs take about 68 um of the bank's 105 um outer edge, at
16.7 um of macro and about 6 um of mux channel each. Cells fill the gaps
between the pairs.

A bank has 281 input pins and 348 output pins, all on its spine edge. At one
pin per two M5 tracks (0.096 um) they take about 27 um and 33 um, 60 um of the
105 um edge.

10.3 Spine and strips
---------------------

The channel limit of 12 um applies to the spine as well, because the spine is
a channel between partitions. The following table gives the horizontal tracks
of the spine and of a strip, from the pitches in the kit's technology LEF.
Usable tracks are counted at 70% of M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Pitch (um)
     - Tracks in 12 um
     - Tracks in 18 um
     - Use
   * - M2
     - 0.036
     - 333
     - 500
     - cell rows and short wires
   * - M4
     - 0.048
     - 250
     - 375
     - long wires
   * - M6
     - 0.064
     - 187
     - 281
     - long wires
   * - M4 and M6
     -
     - 437
     - 656
     -
   * - Usable (70%)
     -
     - 306
     - 459
     -

Before the result lanes moved to the strips, the spine would have carried both
request buses and every result, about 680 wires against 306 usable tracks.
The following table gives the wires that now cross the busiest point of the
spine, between columns 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Signal group
     - Wires
   * - request buses 0 and 1 (8 bank selects, late flag and 128-bit word each)
     - 274
   * - scan enable, and one chain wire per bank at every cross-section
     - 41
   * - ring controls, serial data and ring reset
     - 6
   * - core reset tree
     - 2
   * - wake and write-through grants of the western banks
     - 8
   * - write-through acknowledge (bank number and valid)
     - 4
   * - sweep-done flags of the eastern banks
     - 4
   * - clock trunk with its shields
     - 3
   * - Total
     - 342

The spine's 342 wires take 78% of its 437 M4 and M6 tracks, more than the 70%
counted as usable, and 44% of its 770 horizontal tracks when M2 is counted
too. The spine holds no cell rows apart from the request mid-block register
and repeaters, so M2 is largely free there, and about 40 wires are expected
to use it. The global route of the top in the first placement run confirms the
fit, and its overflow is the figure to watch.

A strip carries two response lanes of 61 bits (valid, port, late flag and the
58 used bits of the response word), a wake lane of 201 bits, a write-through
lane of 77 bits and the push pulses of its banks, 408 wires in all. That is
89% of the 459 usable tracks of an 18 um strip. The lane height is 408 /
(0.7 x 36.5 tracks per um), or 16 um, and about 2 um of cell rows hold the
lane mid-block registers. The 341 result wires of a bank rise to the strip on
M7, whose 0.064 um pitch gives 1,640 tracks over the bank's width, less the
fixed M7 power straps.

10.4 Floorplan as built
-----------------------

The floorplan script derives the outline from the synthesized bank and from
the area of the top's regions, and the floorplan run records the result. The
banks step by a whole number of the 10 um M7 strap pitch (section 11), so the
channels between columns come out at about 3.7 um, well within the limit.
The first top placement overflowed the lower strip at 18 um where its lanes
turn into the east region, so the strips stood 21.06 um high up to release
2.1. At 1 GHz the lanes carry more repeaters, and 21.06 um left 15 to 20
edges of both strips over capacity after the global route's repair, so
release 3.0 raises the strips to 22.68 um (run 29). On the banks of release
4.1 22.68 um left 15 edges of the lower strip's east half over capacity, and
release 4.1 raises the strips to 23.76 um (run 41). The east region also
takes one vertical track for every lane bit where the lanes turn in.

The bank's area at 1 GHz was measured at its first synthesis and placement,
and the 2.x outline holds it at 52.4% after placement and 53.5% after
routing (run 29). The floorplan as built is compared with those of releases
2.0 and 3.0 in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 2.0 (run 24)
     - 3.0
     - 4.1 (run 41)
   * - Bank outline
     - 105.84 x 72.90 um, 7,715.7 um\ :sup:`2`
     - 105.84 x 72.90 um, 7,715.7 um\ :sup:`2`
     - 105.84 x 72.90 um, 7,715.7 um\ :sup:`2`
   * - Bank utilization
     - 53.3%
     - 53.5% (run 29)
     - 53.6%
   * - Strip height
     - 21.06 um
     - 22.68 um
     - 23.76 um
   * - Spine height
     - 11.88 um
     - 11.88 um
     - 11.88 um
   * - Channels between columns
     - 3.7 um
     - 3.7 um
     - 4.2 um
   * - Die
     - 489.0 x 202.0 um, 98,766 um\ :sup:`2`
     - 488.9 x 205.2 um, 100,321 um\ :sup:`2`
     - 488.7 x 207.4 um, 101,337 um\ :sup:`2`
   * - Aspect ratio
     - 2.42
     - 2.38
     - 2.36

The die stays within its goal of 102,000 um\ :sup:`2`, and a bank within its
goal of 8,000 um\ :sup:`2`.

11. Power
=========

A bank routes its signals on M1 to M6 and brings its supplies out on M6.
Inside the bank, M5 straps cross the macros' M4 supply pins, and M6 straps
across the bank form its supply pins. The top routes signals up to M7, and M8
and M9 carry power only. The top's M7 straps repeat every 10 um, with VDD
2.5 um from each bank's west edge and VSS half a pitch further, so they lie at
the same fixed positions over every bank and join the bank's M6 straps where
they cross. The top grid rises to M9,
and a regular bump array on M9 is given to sign-off as the power sources of
the top, not a source on every strap.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The following table gives the split.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Drop limit
     - Power sources at sign-off
   * - ``svc_bank``
     - 1.5% per rail
     - the crossings of the top's fixed M7 straps with the bank's M6 straps
       only
   * - ``svc_top``
     - 1.5% per rail
     - the M9 bump array

A bank is signed off with its sources only at those M7-to-M6 crossings, so the
drop along its M6 straps between two crossings is counted in the bank's share.
Sign-off counts each macro instance at its Liberty power plus a power that
the locked limits add to every instance, and it uses the same power for the
power figure and for the IR drop. At the top each bank draws the power of its
own sign-off run. In release 3.0 the added power is 3.53 mW, the
specification's 3 mW at 850 MHz scaled to 1 GHz, which gives 21.2 mW per bank
and 169.4 mW for the 48 macros (section 17.6). Up to release 2.1 it was 3 mW,
18 mW per bank and 144 mW in all. The macros' Liberty power comes from their
typical-only stand-in view, so every power and drop figure is an estimate.
The power of the logic comes from the activity of the sustained-workload run
of the testbench.

12. Sizing
==========

The wake-queue depth per bank, ``WAKE_DEPTH``, may be set from 2 to 8 and is
4 in the plan. It sets the burst of wakes that a bank absorbs before it
returns BUSY, not the sustained rates. It was set to 8 in the first synthesis
run, the top of its range, because the bank synthesized to about 8,100 cells at
a depth of 4 and every entry adds about 225 cells, so 8 comes nearest the
planned 166,000 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Parameter
     - Planned
     - Final
   * - ``WAKE_DEPTH``
     - 4
     - 8 (first synthesis run)

Every bank has the same value, because the eight copies are one hardened
partition and no copy overrides a parameter.

13. Scan
========

The block has full scan in the shift mode. Every flip-flop is a scan
flip-flop, the clock gates are opened by ``scan_en``, and the macros are
outside the chains. Each chain stays in one clock domain and holds at most
1,000 flip-flops, so the chains need no lockup latches between domains.

Every flip-flop is on a chain, except the spare flip-flops (section 15).
These are scan flip-flops whose names begin with ``spare_``, with their data
and scan inputs tied and their outputs open. They stay off the chains until
an ECO takes one, which then joins it to a chain in metal. The stitch and
both chain checks skip them.

Within one domain, neighbours on a chain may still hang on different leaves
of the clock tree, behind different clock gates. Where the skew between the
leaves of two neighbours at the fast corner exceeds the scan input's hold
margin, the link passes a lockup latch (``DLLx1``, transparent while ``clk``
is low) clocked from the launching flip-flop's own leaf. The latch holds the
shifted bit from the falling edge on, so the capturing flip-flop has half a
period of hold margin, and it adds no shift cycle. The chains are stitched
again after the clock tree, ordered by clock gate and leaf within each
region, so that most links share their leaf and need neither a latch nor
hold padding.

The 46 chains are allocated in the following table. Chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Owner
     - ``clk`` chains
     - ``ring_clk`` chain
   * - bank *b* (0 to 7)
     - 5\ *b* to 5\ *b* + 3
     - 5\ *b* + 4
   * - ``svc_top`` own logic
     - 40 to 44
     - 45

The top's own logic holds about 4,300 ``clk`` flip-flops (estimate), mostly in
the response queues and the lane registers, so it needs five core chains to
stay within the limit. A bank needs four. The RTL carries the scan ports only,
and the chains are inserted and stitched by the flow. The scan insertion run
gives the chain lengths.

14. Protocol models
===================

14.1 Models and results
-----------------------

The wait and wake protocol is model-checked in Murphi. Each model is run at the smallest size at which requests collide, and
a message that a state does not expect is an error. The runs are given in the
following table, with the checker's own state counts and run times.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Model
     - States
     - Time
     - Result
   * - messages, one semaphore of one unit with ACQUIRE, release and the L2 path
     - 1,574,682
     - 98 s
     - no error
   * - messages between SMs, one bank row and the L2, 1.0 operation mix
     - 3,353,052
     - 159 s
     - no error
   * - bank pipeline, 1.0 operation set, queues of depth 2
     - 1,591,797
     - 218 s
     - no error
   * - bank pipeline, 1.0 operation set, queues of depth 1
     - 1,510,333
     - 200 s
     - no error
   * - bank pipeline, ACQUIRE with release and INSTALL, queues of depth 2
     - 1,149,639
     - 106 s
     - no error
   * - bank pipeline, ACQUIRE with release and INSTALL, queues of depth 1
     - 1,068,535
     - 94 s
     - no error

The times are those of one core. ``make model`` runs all six with four
threads each, in under 80 s a run. The pipeline runs explore once each pair of
start rows that are mirror images under an exchange of the two indexes, which
is why the 1.0 set now gives fewer states than the 2,795,213 of its first
runs, with no check removed.

Each model was also run with one design rule removed, and every such run
failed as it should (``make model-mutants``, 14 runs). The failing sequences
are replayed as testbench cases. For ACQUIRE, a woken ACQUIRE completed from
the wake's value and an ADD of 0xFFFFFFFF on the L2 copy each break the count
of units, and an early wake dropped for an ACQUIRE leaves an SM asleep. The
bench run ``acquire`` covers those sequences (*SVC Design Review*, section
3).

14.2 Message model
------------------

The message model holds two SMs with one request each, one bank row shared by
two addresses, the L2 copy, and separate paths for responses, wakes and
write-throughs that may overtake each other. Values are counted modulo 4. It
checks that a resident row holds the current value, that the L2 reaches the
current value once the write-throughs drain (so no two fetch-and-adds return
one value), that write-throughs of an address land in order, that every
sleeping SM is registered on a false condition or has a wake coming, that a
polled address is not resident, and that the network drains without
deadlock.

It leaves out EXCH, AND, OR, MAX, MIN and CAS, whose messages behave as STORE
and ADD, and it leaves out several warps per SM, other banks, reset, credits
beyond one buffered wake per SM, and ``coalesce_enable`` at 0. Its in-transit
list holds one entry, because the run with two entries exceeded five
minutes.

For ACQUIRE the model makes address A a semaphore of one unit that starts in
the L2 only. An SM without the unit sends ACQUIRE, the holder releases it with
ADD 1, and A is installed with its current count. After NOT_RESIDENT an
ACQUIRE loads the L2 copy while it is 0 and then makes a CAS from old to
old - 1, loading again when the CAS fails. Requests of other rows fill the
wake and write-through queues, so a release can meet a full queue and return
BUSY. Beside the checks above, the units held plus the semaphore's value
(the row's if A is resident, else the L2 copy with the queued write-throughs)
must equal the one unit, compared as integers so that a copy below 0 is
caught. The run fails unless it reaches a release against a full wake queue,
a release against a full write-through queue with nothing to merge into, a
wake ahead of an ACQUIRE's WAITING response and a failing CAS on the L2 copy.
In this run address B takes only INSTALL, STORE 1 and WAIT_NE 0, since the
full mix on B as well went past 14 million states, and the model has two SMs
and one unit, so the double grant of three SMs appears in its two-SM form.
The 1.0 mix on both addresses is run apart.

14.3 Pipeline model
-------------------

The pipeline model holds one western bank behind the two port registers, cycle
by cycle, with two rows, two tags, two SMs and two accepted requests from any
start contents of the rows. It keeps the held late request, the array read,
the row, result and output registers, the wake and write-through queues with
merging, the in-transit list, the registered grants and acknowledges, and the
lane and catch-up registers. Grants and acknowledges are free inputs within
the limits that the top keeps. It compares every response with an atomic
reference, and checks that the late and early responses never collide and
both arrive at a latency of 9.

It leaves out LOAD, WAIT_EQ, CAS and the other updates, a third request (the
run with three exceeded five minutes, so hazards at distances 1 and 2 at once
are not covered), the eastern banks, the output registers, lanes and FIFOs of
the east region, the response queue, credits, the clearing sweep and the
settings. Deadlock is checked as every queued entry being able to leave,
because the clock always advances.

The operation set had to grow for ACQUIRE. The value bypassed into stage 4
decides whether an ACQUIRE registers a wait, which is never BUSY, or makes a
changing update that may need a wake or write-through entry, and only this
model checks the bypassed value against the queues' view. A STORE already
decides from the old value whether it changes the row, so ACQUIRE is new
only in choosing between a wait and an update. The ACQUIRE run offers the
release (ADD 1), INSTALL and ACQUIRE. With STORE 0 and WAIT_NE 0 as well it
also passes, in 408 s on one core. The model does not force ACQUIRE's operand
and expected value at the row register, since it carries no operand fields.

14.4 Findings and decisions
---------------------------

The models found one fault in the design as first decided. An operation in
stage 4 judged free queue entries and the replacement guard on the registered
queues, while the operation one ahead still sat in the result register and
enqueued at the end of that cycle. An ADD of A followed at distance 1 by an
INSTALL of B on the same index then replaced A and merged B's write-through
into A's entry, so A's value never reached the L2. With queues of depth 1, two
such operations overflowed the queue. The rule is therefore that stage 4
judges free entries, merge targets and the replacement guard on the queues as
they will stand at the start of its enqueue cycle. That view counts the
entries that the result register adds or merges and the entries popped in the
current cycle, with the in-transit list after the current cycle's pop and
acknowledge. A pop in the enqueue cycle itself is not counted as free. The
model verifies this rule against the atomic reference, and it adds the result
register's push to the queue count and the index compare of stage 4, which is
a timing risk in the stage that holds the atomic.

The models rest on the following decisions, which the *SVC Integration Notes*
and the *SVC Interface Specification* state as rules:

- After NOT_RESIDENT, an update other than ACQUIRE is performed as one atomic
  operation on the L2 copy, and a wait polls the L2 copy by loads.
- An INSTALL that gets NOT_RESIDENT is performed as a STORE through the L2,
  and a request that gets BUSY is repeated.
- A woken SM completes a WAIT_EQ or WAIT_NE if the wake's value meets its
  condition, and otherwise issues the wait again. A wake that arrives before
  the WAITING response is kept and applied when the response arrives.
- Software installs an address only while no other SM has a request, wait,
  wake or poll outstanding on it, and no SM uses the address until the
  INSTALL has returned.
- The L2 orders a write-through accepted on its port ahead of every later
  request to the same address, because the replacement guard is released by
  the acknowledge from the port.
- The array is written from the result register in the cycle after stage 4,
  which makes distance 3 the same-row read.
- A wait by an SM whose bit is already set writes nothing.

ACQUIRE rests on three further decisions, which the same documents state as
rules. The *SVC Design Review* gives the failing case of each as findings E1
to E3.

- A woken ACQUIRE is always issued again and never completed from the wake's
  value, because an ACQUIRE performed after the release, such as one on the
  other port in the same cycle, can take the unit first. An SM keeps a wake
  that overtakes the WAITING response for every address on which it has an
  ACQUIRE outstanding, because dropping it would leave the SM asleep with the
  unit free (E1).
- After NOT_RESIDENT, an ACQUIRE polls the L2 copy by loads while it is 0,
  then makes a CAS on the L2 copy from *old* to *old* - 1 and starts again
  when the CAS fails. It is never one ADD of 0xFFFFFFFF, because an ADD
  cannot wait and would decrement a copy at 0, so several SMs could take one
  unit (E2).
- An ADD that releases a semaphore and an ACQUIRE that meets it on the other
  port behave as the *SVC Interface Specification*, section 8, gives only
  when the ADD is performed. With the wake queue full, or the write-through
  queue full and nothing to merge into, the ADD returns BUSY and changes
  nothing, and the ACQUIRE finds the old value. The release is repeated as
  every BUSY request is. An ACQUIRE that needs an entry that is not free
  returns BUSY with value 0, as the *SVC Interface Specification*, section
  6.3, gives (E3).

15. Spare cells
===============

Each bank and the top carry spare-cell groups for metal-only changes,
inserted after global placement on a square grid over the rows. A group
holds two each of INV, NAND2, NOR2 and AND2, one each of XOR2, AOI22, OAI22,
AO21 and BUFx4, a tie cell and two scan flip-flops. Every input is tied low
and every output is open. The gates are kept from the optimizer, and the
flip-flops hang on the nearest leaf of their level's ``clk`` tree and stay
off the chains (section 13). At the top, spare flip-flops stand only in the
west and east regions and in the strips, near register leaves. Release 3.0
clocks the spare flip-flops through a tied-off clock gate and gives the top's
groups a second XOR2 (section 17.5).

The groups must reach the logic as the following table gives. Spares count in
the bank's utilization of 53% and not in the cell counts. The spare map and
its use are given in the *SVC Integration Notes*, section 11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``svc_bank``
     - ``svc_top``
   * - Largest distance from a logic cell to a group of gates
     - 15 um
     - 30 um
   * - Grid pitch
     - 18 um
     - 36 um
   * - Groups, as built
     - 18
     - 50

16. Release 2.1: wider bank hash
================================

Release 2.1 folds address bits 27 to 25 into the bank field, as a change on
the routed 2.0 layouts of both levels: in metal alone in the bank, and with
six new cells at the top. In 2.0 addresses that
differ only in those bits fall in the same bank and row, so up to eight
variables at a stride of 2\ :sup:`25` words take turns in one direct-mapped
row. Opcodes, outcomes, ports, pins, clocks, modes, latency and every target
are those of 2.0. The protocol is unchanged, so the message and pipeline
models of section 14 are too.

16.1 Function
-------------

The bank field becomes *a*\ [2:0] XOR *a*\ [21:19] XOR *a*\ [24:22] XOR
*a*\ [27:25], and the rebuilt address takes *a*\ [2:0] = bank XOR
tag[10:8] XOR tag[13:11] XOR tag[16:14]. Tag and index are unchanged. The
*SVC Interface Specification*, section 6.1, gives both releases' hash. Two
requests of one cycle are a same-bank pair when the new fields are equal.

16.2 Change at each level
-------------------------

The bank field is formed or used in five places, and each takes one XOR a
bit. Every bank is the same hardened ``svc_bank``, so one change to its
routed database serves all eight. The following table gives the places.

.. list-table::
   :header-rows: 1
   :widths: 10 26 44 20

   * - Level
     - Place
     - Where the new term joins
     - Made from
   * - top
     - request hash of ports 0 and 1
     - at the leaf of the three request pins of each bank bit whose loads
       have the most slack
     - new XOR2 cells
   * - top
     - write-through acknowledge
     - at the loads of the write-through register's *a*\ [24:22] that lead
       to the acknowledge register
     - spare gates
   * - bank
     - wake entry address
     - at the loads of ``result_tag[13:11]`` that lead to the entries'
       *a*\ [2:0], ahead of their fanout
     - spare gates
   * - bank
     - write-through address
     - on the D nets of ``word``'s *a*\ [2:0], each XORed with the D net of
       *a*\ [27:25], both of which hold their bit ANDed with the grant
     - spare gates

The bank's change is in metal alone: the same cells stand in the same
places, fill included, and the clock tree and scan chains are unchanged. A
spare group gives three XOR functions, from its XOR2, from its AOI22 with
both INV, and from its AND2 with both NOR2. Where the new term comes from a
register, which has only an inverted output, an XNOR takes its place: an
AO21 with a NOR2, the AOI22 with both INV in the other order, or the XOR2
with an INV. The script takes the nearest group with a form left. The used
spares keep their names. Their dont-touch marks and those of their groups'
tie nets are cleared for the edit, and the tie nets' marks are set again.
Only the changed nets are routed again.

The top's change is an all-layer change. The request hash is the top's
worst path, and only two spare groups stand near the request pins. Made
from their gates, it passed sign-off at +49.7 ps at SS but missed flat
timing by 3.1 ps, because flat the ports' budgets count from the mean clock
arrival of the banks' registers as well (runs 25 and 26). Each of its six
XOR functions is therefore a new ``XOR2x2`` legalized beside its leaf gate
while every other cell stays locked, and the fill is placed again around
them. No cell of the routed 2.0 top moves or is removed, and its clock
tree, pins and outline are unchanged. The acknowledge, with over 300 ps to
spare, keeps its spare gates.

16.3 Flow and checks
--------------------

The 2.0 RTL and scripts stay as they are, so that ``make`` rebuilds both
routed 2.0 databases. The RTL, reference-model and testbench changes are
patches in ``eco/``, applied to a copy of the sources. ``flow/bank/eco.tcl``
and ``flow/top/eco.tcl`` make the change on the routed databases, find their
nets by the registers' and ports' names, and write the spares that they used
with their places. The configurations ``svc_bank_eco`` and ``svc_top_eco``
sign the change off with the locked targets. Their frozen check keeps the
placement, clock tree, ports, pins and outline of the routed 2.0 levels, and
the bank's the base layers as well. Their equivalence compares the ECO
netlist with the patched RTL synthesized, and the top's reads eight ECO
banks. Their goals allow no cell removed, resized or moved, no cell added
in the bank and six at the top, and a number of rerouted nets of the
change's own nets plus ten for neighbours. The spare check of the targets
script accepts exactly the listed spares as used.

16.4 Verification
-----------------

The ECO bench is the 2.0 testbench with its patch. Its reference model keeps
its own copy of the 2.1 hash, so that it does not follow the design's
package. The random, workload, flag and semaphore addresses spread
*a*\ [27:25] over all seven non-zero values, and a run fails unless each was
accepted. The directed cases put eight addresses that differ only in
*a*\ [27:25] into eight banks and read the counters through the ring, make
28 pairs of one cycle that 2.0 would split or join the other way, check the
full address of wakes and write-throughs of such addresses, and check that
the acknowledge of such a write-through lets a later INSTALL of its index
in. The bench allows twelve runs, so these cases follow the conflicts run
after both resets. Against the 2.0 RTL the conflicts run fails at its first
same-bank pair. Each changed path is timed through every spare and new cell
that it passes, for setup at SS and hold at FF, by ``make paths-eco``.

17. Release 3.0: a 1 GHz speed grade
====================================

Release 3.0 runs ``clk`` at 1 GHz, one eighth of the 8.0 Gb/s HBM pin rate,
for a part paired with that memory. Both levels are laid out again from
sources that hold the 2.1 hash. Function, ports, pin sides, the 9-cycle
latency, modes, scan shift, the ring and the die-area goals are those of
2.1, and the level names stay ``svc_bank`` and ``svc_top``.

17.1 Clock and limits
---------------------

The locked limits change only as the following table gives. The port
delays, uncertainty, OCV, corners, IR-drop split, layers and cell ceilings
are those of 2.x, so the acceptance cycle loses the whole 176 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Limit
     - 2.x
     - 3.0
     - Change
   * - ``clk`` period in ``func``
     - 1.176 ns
     - 1.000 ns
     - one eighth of 8.0 Gb/s
   * - Longest crossing or asynchronous input
     - 1.176 ns
     - 1.000 ns
     - one core period
   * - Power added to each array macro, for power and IR drop
     - 3 mW
     - 3.53 mW
     - scaled with frequency
   * - ``clk`` period in ``shift``
     - 10 ns
     - 10 ns
     - none
   * - ``ring_clk`` period
     - 10 ns
     - 10 ns
     - none

The added macro power scales the specification's 3 mW at 850 MHz with
frequency, because an access costs the same energy at either clock. Sign-off
adds it to each macro instance's Liberty power (section 11). The stand-in
macro's Liberty view charges 1.345 pJ on every edge of both clock pins,
whether the macro is accessed or not. With its leakage that is about 5.5 mW
a macro at 1 GHz, so a macro counts at about 9.0 mW. That view is not a
measured figure, and the part of each power and drop figure that comes from
it is an estimate. The locked testbench
defaults to a period of 1.176 ns, so every bench run of 3.0 passes
``+period_ns=1.000``.

17.2 Partition budgets
----------------------

The budgets between the levels are derived again for 1 GHz from the flat
paths. They are given in the following table, with the time that a bank
port path keeps after the 35 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Budget
     - 2.x (1.176 ns)
     - 3.0 (1.000 ns)
   * - Top's share of a bank input, from its register to the bank pin
     - 700 ps
     - 600 ps
   * - Top's share of a bank output, from the bank pin to its register
     - 600 ps
     - 600 ps
   * - Left inside the bank, input and output
     - 441 and 541 ps
     - 365 ps each
   * - ``clk`` scan ports of the top in ``func``, outside the block
     - 530 and 470 ps
     - 100 ps
   * - Every scan port in ``shift``
     - 4 ns
     - 4 ns

At 850 MHz the top's request bus used about 480 ps from the port register's
clock to a western bank's pin (known-risk path ``bus_west``, clock at 485 ps
and pin at 967 ps). At 1 GHz a share of 700 ps would leave the bank 265 ps,
and its request select tree into the input register's 127 multiplexers
missed that by 90 ps at synthesis. With 600 ps on both sides the bank's
``bank_input`` path group has +78.4 ps at SS (runs 29 and 30).

In ``func`` no register reads ``scan_in`` while ``scan_en`` is low, and
nothing reads ``scan_out``. The banks' chains still pass through the die
from the west edge's scan inputs to the east edge's scan outputs, about
350 ps of wire beside a bank's own path, and with the request budgets on
those ports the top's global route missed setup by 62.1 ps (run 28). The
``clk`` scan ports therefore take 100 ps outside the block in ``func``. The
``ring_clk`` scan ports keep 530 and 470 ps against their 10 ns clock, and
``shift`` keeps 4 ns on every scan port.

Flat timing counts the top's port budgets from the mean clock arrival at the
top's own registers, as the top's sign-off does, and no longer from a mean
that includes the banks' registers (section 16.2).

17.3 Acceptance path
--------------------

The 2.0 acceptance path used about 514 ps after the input delay, where
435 ps remain at 1 GHz. The hash, the pair compare and the ready registers
stay in the acceptance cycle, because what is seen at the ports does not
change. The path was timed first, at the top's placement with the 2.x bank
views, and two changes shorten it.

Each bank bit is a balanced parity of its four terms in two XOR2 levels.
Synthesis of the top may not use the full adder, which had folded three of
the terms into its sum, whose 45 ps came on top of an XOR2 as a third
level.

Port 1's select and the held select are built from the decoded banks of the
accepted requests (``hit0`` and ``hit1``), not from the pair compare, which
is three gates deeper. The select registers load as follows.

::

    bus1_sel   <= held_sel_q | (hit1 & ~hit0)
    held_sel_q <= hit1 & hit0

This is exact, because a pair leaves both ready registers low, so nothing
is accepted while ``held_q`` is set, and ``held_sel_q`` is zero otherwise.
The worst slack of the acceptance group at placement went from +13.9 ps, on
``req0_data[48]`` to ``bus1_sel[1]``, to +31.1 ps, on ``req1_data[46]`` to
``req0_ready`` (run 28).

17.4 Threshold voltages
-----------------------

SLVT cells are allowed in synthesis and in the layout's repair, and never
for registers, latches or clock gates, which would leak on every register
without shortening a path. The share is held to at most 28% of the cells of
each bank, of the top's own cells and of the whole block, and the targets
check judges it. Rows that hold SLVT cells take SLVT fillers. The shares of
run 30 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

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

At its first synthesis 2.1% of the bank's cells were SLVT, and the layout's
repair swapped most of them back once setup was met.

17.5 Spare cells
----------------

Each spare group with flip-flops clocks them through one ``ICGx1`` whose
enable and test enable the group's tie cell holds low. The gate hangs on its
region's register tap in the clock tree, so the spare flip-flops stay
balanced with the registers beside them, and an ECO that takes a flip-flop
re-ties the gate's enable. Gates left on the clock port's net load it ahead
of the root buffer, and 25 of them once put 255 ps there and moved the
tree's mean arrival at SS from 499 to 829 ps (run 28).

The top's groups hold two XOR2 each. A change of the request hash needs six,
three for each port, and the targets check confirms that at least three
unused XOR2 a port, six in all, stand in groups within 30 um of the hash's
leaf gates.

17.6 Power and IR drop
----------------------

Static drop follows current, which is energy per cycle times frequency, so
the energy per cycle at TT in the workload (power times period) may be at
most 3% above 2.1's. That is 60.3 pJ for a bank and 490.6 pJ for the top
with its eight banks. The figures of run 30 are given in the following
table. Power and drop rest on the macros' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 22 20 22

   * - Figure
     - 2.x
     - Goal or limit
     - 3.0 (run 30)
   * - Bank power at TT in the workload
     - 49.76 mW (2.0)
     -
     - 58.51 mW
   * - Bank energy per cycle
     - 58.5 pJ (2.1)
     - at most 60.3 pJ
     - 58.5 pJ
   * - Top power with the eight banks
     - 404.81 mW (2.0)
     -
     - 476.32 mW
   * - Top energy per cycle
     - 476.3 pJ (2.1)
     - at most 490.6 pJ
     - 476.3 pJ
   * - Bank static drop
     - 0.65% (2.0)
     - 1.5%
     - 0.76%
   * - Top static drop, VDD
     - 1.10% (2.0)
     - 1.5%
     - 1.29%
   * - Top static drop, VSS
     - 1.22% (2.0)
     - 1.5%
     - 1.40%

The stand-in macro view charges its clock energy whether the macro is
accessed or not (section 17.1), so most of a bank's energy comes from that
view. The power breakdown of release 3.0 splits a bank's 58.5 pJ a cycle as
the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Part of a bank's energy per cycle
     - 3.0
   * - Array macro clock pins in the stand-in view (6 macros, 2 pins,
       2 edges, 1.345 pJ)
     - 32.3 pJ
   * - Array macro leakage in the stand-in view
     - 0.8 pJ
   * - 3.53 mW added to each macro
     - 21.2 pJ
   * - Standard cells, clock network included
     - about 4.3 pJ

The top's drop is worst at the banks' middles, where sign-off feeds each
bank's current. The top's grid was to be strengthened before routing if its
drop exceeded 1.35% at placement. The estimate below read 0.53% there, so
the grid was kept; sign-off's VSS drop of 1.40% on the routed top is above
1.35%, and this point is open.

The drop was also estimated at each level's placement with the layout
tool's own analysis, the macros at 3.53 mW and the cells scaled to the
power of the last sign-off (``make ir-estimate``). On the 3.0 layouts it
gave 0.32% for the bank and 0.53% for the top, against sign-off's 0.76% and
1.40% (run 30). Sign-off takes its own layer and via resistances, and at the
top it draws each bank's current at the bank's middle, where the estimate
spreads it over the bank's supply pins. In the bank the estimate also counts
each macro at 3.53 mW alone, where sign-off counts the macro's Liberty power
as well. The estimate is therefore a
relative figure only, and a threshold on it stands for a higher drop at
sign-off.

17.7 Targets of 3.0
-------------------

The targets in the following table come on top of the locked limits. They
are the project's own goals, measured by its own scripts where sign-off has
no figure.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - 2.1
     - 3.0 goal
   * - Setup at SS in both modes, bank / top / flat
     - +162.5 / +63.4 / +13.0 ps at 1.176 ns
     - at least 0 at 1.000 ns
   * - Hold at FF, bank / top / flat
     - +15.7 / +14.9 / +15.1 ps
     - at least 0
   * - SLVT share of each bank, of the top's own cells and of the block
     - 0%
     - at most 28%
   * - Energy per cycle at TT in the workload, bank / top
     - 58.5 / 476.3 pJ
     - at most 60.3 / 490.6 pJ
   * - Edges over capacity at the end of the top's global route
     - 7 (2.0)
     - 0
   * - Skew among the top's own ``clk`` registers at SS
     - 40.2 ps
     - at most 60 ps
   * - Span of the whole ``clk`` tree at SS
     - 79.5 ps
     - reported
   * - Hold cells by class, each level
     - 2.0's
     - reported
   * - Known-risk paths
     - 2.0's
     - reported before and after

The figures that release 3.0 reaches against these goals are given with the
release, in its run record and the *SVC Releases*, section 5.

18. Release 3.1: gated array clocks and hold-cell recovery
==========================================================

Release 3.1 takes back energy that release 3.0 (commit 9506b5a) spends on
clock edges and data that no operation uses, and hold cells that the 3.0 top
added over 2.0. Both levels are laid out again from sources. Function, ports,
pins, the 9-cycle latency, modes, scan shift, the ring, ``clk`` at 1.000 ns,
the port delays, the level names and the locked limits are those of 3.0, and
the locked testbench and reference model are unchanged. A bank keeps its 3.0
outline while its utilization stays at 53% within one point, the die does not
grow, and the top keeps the 3.0 pin plan and clock trunk.

18.1 Array clocks
-----------------

In 3.0 the wrapper drives both clock pins of every macro straight from
``clk``, while in the workload a bank reads about 0.25 rows a cycle, and the
stand-in macro view charges its clock energy on every edge (section 18.4).
From 3.1 each of the twelve macro clock pins of a bank passes a clock gate of
its own in ``svc_array``. One gate per half would not do, because the
``ICGx1`` cannot drive even one 25 fF macro clock pin within the macro view's
227 ps transition limit at SS, and the three macros of a half are spread
over 69 um. The gates are given in the following table, where *H* is the
half (0 for rows 0 to 127, 1 for rows 128 to 255) and *C* the column (0 to
2).

.. list-table::
   :header-rows: 1
   :widths: 24 22 36 18

   * - Gate
     - Drives
     - Enable
     - Test enable
   * - ``u_rclk_gate_hH_cC``
     - ``rclk`` of ``u_mem_hH_cC``
     - ``read_low`` (*H* = 0) or ``read_high`` (*H* = 1), ``rd_en`` with
       address bit 7 selecting the half
     - ``scan_en``
   * - ``u_wclk_gate_hH_cC``
     - ``wclk`` of ``u_mem_hH_cC``
     - ``write_low`` (*H* = 0) or ``write_high`` (*H* = 1), ``wr_en`` with
       address bit 7 selecting the half
     - ``scan_en``

Each enable is the signal that drives the macro's ``ren_in`` or ``wen_in``,
and these are unchanged, so a macro sees a clock edge only in a cycle in
which it is read or written, and in every cycle while ``scan_en`` is high. A
read and a write of one row in one cycle, back-to-back updates to one row,
the reset sweep and the read-data select registers behave as in 3.0, and the
wrapper still matches the withdrawn array cycle for cycle.

The project's macro model corrupts the read data of a same-row cycle
(section 6). Up to 3.0 it compared the write inputs at the read edge, which
is exact only while both clocks share one net. It now stamps the time and row
of each port's last enabled edge, and whichever of the read and the write of
one row comes second in a time step forms the corrupted word. Such a pair
therefore returns the inverted written bits in either order, and a lone clock
pulse on one port flags nothing. The array lockstep compiles the clock gate
and its cell model beside its locked list of sources.

The bank's clock-tree script takes each array gate's clock pin off ``clk``
while the trees are built, then joins it to the ungated register tree two
levels above the nearest leaf buffer, where 3.0 joined the macro's clock
buffer. The gate is placed beside its macro's clock pin, outside the halo,
and drives the pin through a ``BUFx12f`` clock buffer of its own that stands
between them. The script stops unless it finds exactly twelve gates.
``make check-macro-clocks``, part of ``make checks``, traces every macro clock
pin of the routed bank back through buffers that serve it alone to a clock
gate that serves that pin alone, with a clock and an enable that is not
tied. On the 3.0 bank it fails on all twelve pins.

A gate joined where 3.0 joined the buffer clocks the macros after the result
registers that write them, where 3.0 clocked them about 20 ps before, and
the macros' 50 ps input hold then takes hold cells ahead of their data pins.
The script therefore aims each array gate 30 ps (``clock_macro_lead``, slow
corner) ahead of the mean clock arrival at the result registers. It moves the
gate's clock pin up the tree one level at a time until its macros are at or
ahead of that aim, and then brings them to it with up to six ``BUFx2`` cells
ahead of the gate. Every other gate of the bank moves up the tree while that
brings its registers nearer the mean arrival at the ungated registers. Both
arrivals are taken at SS on the placement's parasitics, and the macro clock
insertion is reported at SS and FF.

18.2 Valid enables
------------------

The bank's data registers load only with a valid operation. Each group sits
behind a clock gate that opens only in a cycle in which the group takes an
operation, or for the forwarded write data a same-row write, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 34 10 28

   * - Gate
     - Registers
     - Bits
     - Enable
   * - ``u_input.u_word_gate``
     - input register (``in_port``, ``in_late``, ``in_word``)
     - 130
     - ``req0_sel | req1_sel``
   * - ``u_pipe.u_read_gate``
     - read stage
     - 127
     - ``in_valid``
   * - ``u_pipe.u_row_gate``
     - row stage, row data included
     - 319
     - ``read_valid``
   * - ``u_atomic.u_result_gate``
     - result register
     - 290
     - ``row_valid``
   * - ``u_array.u_forward_gate``
     - ``forward_data_q``
     - 192
     - ``same_row``

In 3.0 the input register loaded the request bus, which the eight banks
share, in every cycle, so about seven of eight loads served other banks. It
now loads only a request for its own bank. The stages behind it loaded in
every cycle whether or not they held an operation. The wake, write-through
and output queues were already behind gates in 3.0 and are unchanged.

No gated register has a reset. The valid bits (``in_valid``,
``read_valid``, ``row_valid``, ``result_valid`` and the result flags) stay
plain reset flip-flops on the ungated clock, so these five gates take no
reset in their enables and are closed during a core reset. Each gate takes
``scan_en`` as its test enable, like every other gate.

A register that skips a load keeps an older value, which is harmless only
if no reader uses it in that cycle. Every reader of a gated register is
therefore qualified by its producer's valid. The row stage takes the read
stage only with ``read_valid``, and the atomic takes the row stage with
``row_valid``. The response, the queue entries, the sweep's write and both
bypasses read the result register only with ``result_valid`` or the flags
that it qualifies. ``probe_index`` comes straight from the read stage and
feeds the write-through queue's match registers, whose results are used only
with ``row_valid`` one cycle later. The array's read data takes
``forward_data_q`` only after a same-row read. So in every cycle in which a
register is read it holds the value that 3.0 gave it. The four-state reset
check binds a probe into every clock gate of the RTL and every ICG cell of
the netlists, and fails when a gate's enable or gated clock is unknown after
the resets, or when a bank's gate count differs from bank 0's. A bank holds
31 clock gates in its RTL.

18.3 Hold cells at the top
--------------------------

The 3.0 top holds 1,958 hold cells against 2.0's 1,731, 277 of them on scan
links against 105. Release 3.1 holds the top to 2.0's figures by the targets
check's classes: at most 105 on scan links, 1,626 on port and other paths
together, and 1,731 in all. Port and other paths count together, because a
cell placed after a path's first gate moves from one class to the other. The
bank is held to 3.0's 289. The 1.x bound on cells ahead of logic, which a
cell moved ahead of a path's first gate could meet at no saving, is kept as a
report line only.

Traced against 2.0, the 3.0 top's cells have the two causes of the following
table. Each is fixed where it arises, not by a global setting.

.. list-table::
   :header-rows: 1
   :widths: 22 14 36 28

   * - Place
     - 3.0 cells
     - Cause
     - Fix
   * - Ahead of the 256 request-word port registers (``u_port_in.bus0_word``
       and ``bus1_word``)
     - 495, and most of the 945 ahead of logic, which fed the same
       registers' enable multiplexers
     - The inputs have a minimum delay of 0 from the mean clock arrival, and
       the registers were clocked with the rest, so each bit took about two
       cells. Their setup from the port keeps over 300 ps.
     - The registers take a clock tap of their own (``port_words``), padded
       to arrive 15 ps (slow corner) ahead of the other taps. Sign-off holds
       every port register within 50 ps of the mean arrival, and a lead of
       40 ps at the tree's estimate came out as 53 ps.
   * - Scan links between the 201 wake port registers (``u_east.wake_data``
       and ``wake_valid``)
     - 152 of the 277 on scan links
     - Setup repair sized the registers up to ``SDFHx4`` in LVT for its
       60 ps margin, though their paths keep 70 ps and more at SS. Their fast
       output made each link between neighbours on one clock leaf miss the
       hold margin.
     - The registers keep their synthesized size through repair.

The restitch of the top's scan chains by clock leaf keeps each
synchronizer's two stages next to each other, and puts no lockup latch
between them, because sign-off's crossing check allows a synchronizer's
first stage no load but its second stage in function.

The top's global route is judged for edges over capacity before detailed
routing (3 in 3.0, goal 0). Soft placement blockages keep cells out of a
10 um strip across the spine's east end, where every spine signal turns into
the east region, and across each lane region's east end, where the merged
lanes leave for the east region.

The top's own cells are held to 3.0's energy. The mid-spine registers of the
eastbound request words (``u_mid_spine``, ``east0_word`` and ``east1_word``,
128 bits each) load only when their bus carries a request for one of the
four eastern banks, behind clock gates enabled by the OR of those banks'
selects, since a bank reads a word only under its select. The spine's gates
take a clock tap of their own (``spine_mid_gated``).

18.4 Power
----------

Sign-off counts each array macro instance at its Liberty power plus the
3.53 mW of the locked limits, and it uses that power for the power figure and
for the IR drop alike. At the top it counts each bank at the power of the
bank's own sign-off run. The macros' Liberty power comes from the stand-in
view, which is typical-only and charges 1.345 pJ on every edge of both clock
pins whether the macro is accessed or not (section 17.1), where a real
register file's view charges its clock energy per access. Every figure that
includes the macros' power, the totals and the IR drops included, is
therefore an estimate. The standard cells' energy per cycle,
``(power_mw - macro_power_mw) * period_ns``, is the part that does not rest
on that view, and sign-off computes it at both levels. At the top
``macro_power_mw`` includes the eight banks.

Before any change of 3.1, the sign-off power of both 3.0 levels was split by
group and by kind (internal, switching, leakage and added power) with
``scripts/power_breakdown.py`` (run 31). The script reads a level's sign-off
report and per-instance power table, counts the drivers of clock nets in the
routed DEF as the clock network, and adds 3.53 mW to each macro as sign-off
does. Its groups are the array macros (the Liberty part and the added power
apart), the banks at the top, registers, clock network, clock gates, hold
cells and combinational cells. It fails when the groups do not add up to
sign-off's total within 1%.

The locked testbench has no idle run, and it takes no new one. In its ring
run with seed 8 the TAP waits in Run-Test/Idle for 558 cycles after the last
response of a snapshot round, with no request, response, wake or
write-through, no ring access and every array enable low. This is the longest
idle stretch of the twelve runs. The configurations
``signoff/svc_bank_idle.toml`` and ``signoff/svc_top_idle.toml`` take
sign-off's power over the window from 327,683 to 328,041 ns (358 cycles, 100
cycles in from each end). They are run with ``--only power`` on a built
layout and are no sign-off of their own.

The bank's power of 3.0 splits as the following table gives, in mW at TT,
which at 1.000 ns are also pJ a cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - Workload
     - Idle
   * - Array macros, Liberty part (clock pins and 0.77 mW of leakage)
     - 33.07
     - 33.05
   * - Array macros, added power
     - 21.18
     - 21.18
   * - Registers
     - 2.36
     - 2.11
   * - Clock network
     - 1.43
     - 1.42
   * - Clock gates, hold cells and combinational cells
     - 0.47
     - 0.02 (remainder)
   * - Bank
     - 58.51
     - 57.78

The standard cells spend 4.26 pJ a cycle in the workload, and registers and
clock network take 3.79 pJ of it. They keep loading when nothing is valid, so
an idle bank still spends 3.53 pJ on them. A bank's idle floor is the macros'
added power and leakage, 21.95 pJ a cycle, which no change to the cells can
lower.

The top's 476.32 mW in the workload is eight banks at the bank run's
58.51 mW, 468.06 mW, and 8.26 mW of its own cells, which split as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group of the top's own cells
     - Workload
     - Idle
   * - Registers
     - 3.42
     - 2.81
   * - Clock network
     - 2.18
     - 2.08
   * - Clock gates, hold cells and combinational cells
     - 2.65
     - 0.07 (remainder)
   * - Top's own cells
     - 8.26
     - 4.96

Sign-off's idle figure at the top, 473.03 mW, counts each bank at the bank's
workload power and is not the block's idle power. The block's idle energy is
the top's own cells' idle figure plus eight idle banks,
4.96 + 8 x 57.78 = 467.2 pJ a cycle, against 476.3 pJ in the workload. The
breakdown script takes the idle bank run for this figure.

The gated array clocks act on the macros' clock pins, 32.3 pJ of a bank's
energy. At 0.25 reads and at most 0.25 writes a cycle that part should fall
to about 4 pJ a bank, an estimate on the stand-in view. The valid enables act
on the 3.79 pJ of registers and clock network. The goals of the standard
cells' energy are set from run 31: at most 3.41 pJ a cycle in a bank, 80% of
4.26 pJ, and 8.26 pJ for the top's own cells. The gated macro clocks also
lower the IR drop of both levels, mostly through the stand-in view's macro
energy, so each drop of 3.1 is given with the part that comes from that
energy. The top's drop must stay at 1.35% or less on each rail.

18.5 Targets of 3.1
-------------------

The targets in the following table come on top of the locked limits. They are
the project's own goals, in each level's sign-off configuration where
sign-off has the figure and in the targets check where it has not.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - 3.0
     - 3.1 goal
   * - Setup at SS in both modes, bank / top / flat
     - +78.4 / +24.4 / +21.5 ps
     - at least 0 at 1.000 ns
   * - Hold at FF in both modes, bank / top / flat
     - +15.5 / +11.8 / +13.7 ps
     - at least 0
   * - Standard cells' energy per cycle at TT in the workload,
       ``(power_mw - macro_power_mw) * period_ns``, bank / top's own cells
     - 4.26 / 8.26 pJ (run 31)
     - at most 3.41 / 8.26 pJ
   * - Macros' Liberty energy per cycle, a bank (estimate on the stand-in
       view)
     - 33.07 pJ (run 31)
     - reported before and after
   * - Total energy per cycle at TT, workload and idle
     - 58.5 pJ a bank and 476.3 pJ for the block in the workload; 57.8 pJ
       a bank and 467.2 pJ for the block idle (run 31)
     - reported before and after
   * - Power by group and kind, each level
     - run 31 (section 18.4)
     - reported before and after
   * - Static drop of the top on each rail
     - VSS 1.40%, VDD 1.29%
     - at most 1.35%, with the stand-in view's part given
   * - Hold cells at the top: scan link, port and other, total
     - 277, 1,681, 1,958
     - at most 105, 1,626 and 1,731
   * - Hold cells in a bank
     - 289
     - at most 289
   * - Die area of the top; bank utilization
     - 100,321 um\ :sup:`2`; 53.5%
     - not above 3.0's; 53% within one point
   * - Edges over capacity at the end of the top's global route
     - 3
     - 0
   * - SLVT share of each bank, of the top's own cells and of the block
     - 0.17%, 12.09%, 2.53%
     - at most 28%
   * - Skew among the top's own ``clk`` registers at SS
     - 33.1 ps
     - at most 60 ps
   * - Known-risk paths, gate-enable paths, macro clock insertion
     - 3.0's
     - reported before and after

19. Release 4.0: the derivative on the 64x64 register file
==========================================================

Release 4.0 adds a derivative of release 3.1 for a memory list whose
two-port arrays stop at 64 rows. Each bank's 256 x 192 array is built from
twelve ``fakeregfile_64x64`` macros (1R1W, 64 rows of 64 bits, 8.36 x 28.0
um), four deep by three wide, with both ports on ``clk``. Function, ports,
pin sides, the 9-cycle latency, modes, scan shift, the ring, ``clk`` at
1.000 ns, the port delays and every limit but the macro's name and the die
goals are those of 3.1, and the locked testbench and reference model apply
unchanged. Release 3.1 (commit 005262b) stays the product of record; its
sources and configurations are unchanged, and it is rebuilt from the head
with layouts byte-identical to its release run.

19.1 Levels and sources
-----------------------

The derivative is signed off as ``svc_bank_64x64`` and ``svc_top_64x64``,
each including its own locked limits. The modules keep their names
(``svc_top``, ``svc_bank``, ``svc_array``), since the locked benches
instantiate them by name and a hardened block stays in the top's design
without a parameter override. The derivative's ``svc_array`` is a file of its
own, which its design files list in place of the 3.1 wrapper, and the
project writes its own model of ``fakeregfile_64x64`` because the kit's model
lacks the LEF's pins. ``make VARIANT=64x64`` builds the derivative in a build
folder of its own with the settings of its make file. Layout scripts are
shared and find macros, pairs and gates by query, with the counts and every
value that differs (bank width, pair count, gate count, grid, strip height,
port-register lead) in the derivative's settings files.

19.2 Array wrapper
------------------

Row bits 7 and 6 select one of four quarters of 64 rows, and bits 5 to 0
address the macro. Each quarter is a row of three macros, one per 64-bit
column, and the four macros of a column share the column's write data. The
macros and gates are given in the following table, where *Q* is the quarter
(0 to 3) and *C* the column (0 to 2).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Instance
     - Function
     - Enable
   * - ``u_mem_qQ_cC``
     - rows 64 *Q* to 64 *Q* + 63, bits 64 *C* to 64 *C* + 63
     - ``ren_in`` = ``read_quarter[Q]``, ``wen_in`` = ``write_quarter[Q]``
   * - ``u_rclk_gate_qQ_cC``
     - clock gate of ``rclk`` of ``u_mem_qQ_cC``
     - ``read_quarter[Q]``, test enable ``scan_en``
   * - ``u_wclk_gate_qQ_cC``
     - clock gate of ``wclk`` of ``u_mem_qQ_cC``
     - ``write_quarter[Q]``, test enable ``scan_en``
   * - ``u_pair_mux_q01_cC``, ``u_pair_mux_q23_cC``
     - first stage of the depth mux, one AND-OR cell a bit on the two
       macros of a pair
     - ``select_quarter_q``, registered with a read

``read_quarter[Q]`` is ``rd_en`` with ``rd_addr[7:6]`` equal to *Q*, and
``write_quarter[Q]`` the same for the write. The quarter select is decoded
one-hot ahead of its four flip-flops, which load only with a read, and is
zero on a same-row read, when the forwarded write data is returned as in
section 6. The second stage ORs the two pairs of a column with the forwarded
data. Synthesis keeps ``svc_pair_mux`` whole, so that its cells read exactly
the two macros of a pair and can stand in the pair's channel. A read and a
write of one row in one cycle, back-to-back updates to one row, the reset
sweep and scan shift behave as in 3.1.

The locked array lockstep bench preloads the 3.1 macros by name and its
locked source list names the 3.1 wrapper, so the derivative has a lockstep
bench of its own, a copy of the locked bench in which only the start-state
fill changes, with its own source list. It must pass five seeds of 200,000
cycles and fail on a wrapper without same-row forwarding.

19.3 Floorplan
--------------

The twelve macros stand in one tier along the bank's south edge as six
facing pairs, each pair two quarters of one column pin edge to pin edge
across a channel, the columns in bit order from west to east and the
quarters of a column side by side. Logic, ports and registers keep their 3.1
places between the tier and the spine edge, and every port stays registered
next to its pin. The bank's sizes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Size
     - 3.1
     - Derivative
   * - Bank outline
     - 105.84 x 72.90 um
     - 127.01 x 79.92 um
   * - Pair channel between macro edges
     - 17.9 um
     - 4.088 um
   * - Rows in a channel between the 1.0 um halos
     - 15.9 um
     - 2.1 um
   * - M5 strap pitch and offset
     - 2.88 um, 0.6 um
     - 2.973 um, 1.329 um (one pair in each channel)
   * - Growth allowed for repair, clock tree and hold cells
     - 11%
     - 15%
   * - Die of the top, release 4.1
     - 488.70 x 207.36 um
     - 568.79 x 225.72 um
   * - Result strips, release 4.1
     - 23.76 um
     - 25.92 um

A bank W um wide gives channels of (W - 2.16 - 100.32) / 6 um. The top steps
banks by whole 10 um strap pitches, so from W of about 128 um its channels
jump to 10 to 12 um and the die's aspect passes 2.8, and below about 121.6
um no cell fits between end caps in a channel. The width of 127 um holds the
channels at 4.088 um, where the first mux stage (64 cells a pair) and the
macros' tie cells stand in the channel rows, and every row reaches both rails
through the strap pair in the channel's middle. The top keeps its 3.1
structure, derived from the derivative bank by the same scripts; its channels
are 3.0 um and its spine 11.88 um.

19.4 Power and static drop
--------------------------

Sign-off adds 3.53 mW to each of twelve macros, so a bank draws 42.36 mW of
added power besides the macros' 4.16 mW of Liberty power (1.55 mW of it
leakage) and 2.34 mW of standard cells, 48.86 mW in the workload in release
4.1 against the product's 26.82 mW. The static drop of a bank is 0.55%
against its limit of 1.5%. The top's VDD straps over each bank stand 3.95 um into each 10 um
pitch (3.1: 2.5 um), with the bank's supply points, so that both supply nets
cross the bank's M6 straps within 0.45 um of its middle, where sign-off
feeds it. These figures rest on the macros' typical-only view and are estimates.
The top's figures are given with the release (README and *SVC Integration
Notes*).

19.5 Targets of 4.0
-------------------

Beside the locked limits, the derivative is held to the goals in the
following table, in its configurations where sign-off has the figure and in
the targets check where it does not.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - 3.1 (run 34)
     - Derivative
   * - Setup at SS in both modes, each level and flat
     - +91.2, +49.0, +44.9 ps
     - at least 0 at 1.000 ns
   * - Hold at FF in both modes, each level and flat
     - +15.1, +2.6, +6.5 ps
     - at least 0, and the wake credit input's cause fixed
   * - Standard cells' energy per cycle at TT, bank and top's own
     - 2.48, 7.74 pJ
     - at most 2.85, 8.90 pJ
   * - Static drop of each level on each rail
     - 0.36%; 0.65%, 0.60%
     - within the limits; top at most 1.35%
   * - Bank utilization; spine and channels; die aspect
     - 53.7%; 11.88 and 3.7 um; 2.38
     - 53% within one point; at most 12 um; 2.2 to 2.8
   * - Hold cells: bank; top by class (scan link, port and other, total)
     - 435; 96, 1,193, 1,289
     - not above 3.1's
   * - Edges over capacity at the end of the top's global route
     - 1
     - 0
   * - SLVT share of each bank, of the top's own cells and of the block
     - 0.47%, 11.02%, 2.48%
     - at most 28%
   * - Skew among the top's own ``clk`` registers at SS
     - 46.0 ps
     - at most 60 ps
   * - Latency and throughput in the workload
     - 9 cycles; 2.0 operations and 1.0 wake a cycle
     - the same, on RTL and both routed netlists
