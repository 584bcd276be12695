=============================
 SVC Interface Specification
=============================

1. Overview
===========

``svc_top`` takes atomic operations, waits and installs on two request ports
and returns one response for every request on the response port of the same
number. Wakes leave on a credit-based wake port, and every value that the
block changes leaves on the write-through port to the L2 data pipeline.
Settings and event counters are reached through the register ring, a TAP with
its own clock. Scan ports serve the shift mode only.

Every functional port is sampled and driven at the rising edge of ``clk``,
except the ring ports, which are timed to ``ring_clk``. Bit 0 is the least
significant bit of every word.

2. Ports
========

The ports of ``svc_top`` are listed in the following table. Every output is
driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, synchronized inside
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - west
     - request valid
   * - ``req0_data``, ``req1_data``
     - in
     - 128
     - ``clk``
     - west
     - request word (section 4.1)
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - west
     - request ready
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - ``clk``
     - east
     - response valid
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 64
     - ``clk``
     - east
     - response word (section 4.2)
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - ``clk``
     - east
     - response ready
   * - ``wake_valid``
     - out
     - 1
     - ``clk``
     - east
     - one wake in this cycle
   * - ``wake_data``
     - out
     - 200
     - ``clk``
     - east
     - wake word (section 4.3)
   * - ``wake_credit``
     - in
     - 1
     - ``clk``
     - east
     - one credit returned in this cycle
   * - ``wt_valid``
     - out
     - 1
     - ``clk``
     - east
     - write-through valid
   * - ``wt_data``
     - out
     - 80
     - ``clk``
     - east
     - write-through word (section 4.4)
   * - ``wt_ready``
     - in
     - 1
     - ``clk``
     - east
     - write-through ready
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low, synchronized inside
   * - ``ring_tms``
     - in
     - 1
     - ``ring_clk``
     - west
     - TAP mode select
   * - ``ring_tdi``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring serial data in
   * - ``ring_tdo``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring serial data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, low in the functional mode
   * - ``scan_in``
     - in
     - 46
     - shift
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 46
     - shift
     - east
     - scan chain outputs

The parameters of ``svc_top`` and of ``svc_bank`` are given in the following
table. Every instance uses these values, and no instance overrides them.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Parameter
     - Value
     - Meaning
   * - ``WAKE_CREDITS``
     - 8
     - wake credits after reset, equal to the wake consumer's buffer depth
   * - ``WAKE_DEPTH``
     - 2 to 8
     - wake queue entries, a parameter of ``svc_bank``, 8 in this design
   * - ``WT_DEPTH``
     - 4
     - write-through queue entries, a parameter of ``svc_bank``

3. Transfer rules
=================

3.1 Valid and ready
-------------------

The request, response and write-through ports transfer a word at every rising
edge of ``clk`` at which valid and ready are both high. The sender holds valid
and the word unchanged until the transfer. Ready may rise and fall whether or
not valid is high, and the block's ready outputs never depend on valid in the
same cycle. While valid is low the word carries no meaning.

``req0_ready`` and ``req1_ready`` are low in the following cycles:

- the cycle after both ports transferred requests to one bank (both ports)
- cycle *t* + 1 when the requests that the port accepted up to cycle *t*,
  less the responses that it transferred up to cycle *t* - 1, reach 13, its
  12 queue entries and the output register
- every cycle of a core reset and of the clearing sweep that follows it

3.2 Wake credits
----------------

The wake port has no ready. ``wake_valid`` is high for one cycle for each
wake, and the consumer must take every wake. The block holds a credit counter
that is loaded with ``WAKE_CREDITS`` by a core reset. Sending a wake uses one
credit, and each cycle in which ``wake_credit`` is high returns one credit.
The block therefore never has more than ``WAKE_CREDITS`` wakes outstanding.
The consumer returns a credit only for a wake that it has taken and freed,
and ``wake_credit`` is ignored while the core is in reset.

4. Words
========

4.1 Request word
----------------

The request word is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - operation (section 5.1)
   * - [10:4]
     - sm
     - requesting SM, 0 to 127
   * - [16:11]
     - warp
     - requesting warp, echoed
   * - [23:17]
     - id
     - request identifier, echoed
   * - [63:24]
     - address
     - 40-bit word address
   * - [95:64]
     - operand
     - operand of the update, the new value of STORE, EXCH, CAS and INSTALL
   * - [127:96]
     - expected
     - value compared by CAS, WAIT_EQ and WAIT_NE

4.2 Response word
-----------------

The response word is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - value
     - value before the operation, or 0 (section 6)
   * - [33:32]
     - status
     - outcome (section 5.2)
   * - [37:34]
     - opcode
     - opcode of the request, as received
   * - [44:38]
     - sm
     - sm of the request
   * - [50:45]
     - warp
     - warp of the request
   * - [57:51]
     - id
     - id of the request
   * - [63:58]
     - reserved
     - driven 0, because the response port is wider than the fields it carries

4.3 Wake word
-------------

The wake word is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - bitmap
     - SMs waiting on the address before the update, bit *s* for SM *s*
   * - [159:128]
     - value
     - new value written by the update
   * - [199:160]
     - address
     - 40-bit word address

4.4 Write-through word
----------------------

The write-through word is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - value
     - value to write to the L2
   * - [71:32]
     - address
     - 40-bit word address
   * - [75:72]
     - opcode
     - opcode of the operation that made the value, the latest one when
       write-throughs have been merged
   * - [79:76]
     - reserved
     - driven 0, because the port is wider than the fields it carries

The L2 writes the value field to the address whatever the opcode. The opcode
field only records which operation made the value, and the L2 must never
perform that operation on its copy, because the value is already its result.
Write-throughs carry opcodes 1 to 8, 11 and 12. The write-through of an
ACQUIRE carries opcode 12 and the new value (*old* - 1) in the value field, as
every changing update does, so an L2 that checks the opcode field must accept
12 as a valid code.

5. Opcodes and statuses
=======================

5.1 Opcodes
-----------

The opcodes are given in the following table. MAX and MIN compare unsigned
values, and ADD wraps modulo 2\ :sup:`32`. ACQUIRE takes one unit of a
semaphore in one request. It ignores the operand and expected fields.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Code
     - Name
     - New value on a hit
   * - 0
     - LOAD
     - unchanged
   * - 1
     - STORE
     - operand
   * - 2
     - EXCH
     - operand
   * - 3
     - ADD
     - old + operand
   * - 4
     - AND
     - old AND operand
   * - 5
     - OR
     - old OR operand
   * - 6
     - MAX
     - the larger of old and operand
   * - 7
     - MIN
     - the smaller of old and operand
   * - 8
     - CAS
     - operand if old equals expected, otherwise unchanged
   * - 9
     - WAIT_EQ
     - unchanged, waits unless old equals expected
   * - 10
     - WAIT_NE
     - unchanged, waits unless old differs from expected
   * - 11
     - INSTALL
     - operand, and places the address on a miss
   * - 12
     - ACQUIRE
     - old - 1 if old is not 0, otherwise unchanged, and waits while old is 0
   * - 13 to 15
     - reserved
     - executed as LOAD, with the opcode echoed as received

The opcode is decoded on all four bits, so codes 13 to 15 are never taken as
ACQUIRE. Release 1.0 has no ACQUIRE and executes opcode 12 as a reserved code,
that is as LOAD.

5.2 Statuses
------------

The statuses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Code
     - Name
     - Meaning
   * - 0
     - DONE
     - performed
   * - 1
     - WAITING
     - the wait is registered and a wake will follow
   * - 2
     - NOT_RESIDENT
     - not performed, the address is not in the block
   * - 3
     - BUSY
     - not performed, a queue could not take the entry it needs

6. Operations
=============

6.1 Hash
--------

Each 40-bit word address *a* maps to one bank, one row index and one tag as
follows. Release 2.1 adds *a*\ [27:25] to the bank field, so that addresses
that differ only in those bits fall in different banks. Tag and index are
those of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Release 2.1
     - Release 2.0
   * - tag (29 bits)
     - *a*\ [39:11]
     - *a*\ [39:11]
   * - index (8 bits)
     - *a*\ [10:3] XOR *a*\ [18:11]
     - *a*\ [10:3] XOR *a*\ [18:11]
   * - bank (3 bits)
     - *a*\ [2:0] XOR *a*\ [21:19] XOR *a*\ [24:22] XOR *a*\ [27:25]
     - *a*\ [2:0] XOR *a*\ [21:19] XOR *a*\ [24:22]

The address is rebuilt from the three fields as follows, because
*a*\ [18:11] and *a*\ [27:19] are bits of the tag.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Address bits
     - Release 2.1
     - Release 2.0
   * - *a*\ [39:11]
     - tag
     - tag
   * - *a*\ [10:3]
     - index XOR tag[7:0]
     - index XOR tag[7:0]
   * - *a*\ [2:0]
     - bank XOR tag[10:8] XOR tag[13:11] XOR tag[16:14]
     - bank XOR tag[10:8] XOR tag[13:11]

Two requests of one cycle are a same-bank pair when their bank fields, as
given above for the release, are equal. Addresses that differ only in
*a*\ [39:28] share a bank and a row in both releases, so at most one of them
is resident at a time and the others return NOT_RESIDENT while it holds
waiters.

Bank *b* lies in column *b* mod 4, counted from the west, and in row *b* / 4,
the lower row being row 0.

6.2 Rows
--------

A row holds a valid bit, a tag, a 32-bit value and a 128-bit waiter bitmap.
A request hits when the row at its index is valid and holds its tag. A row is
free when it is not valid, resident when it is valid with an empty bitmap, and
occupied when it is valid with at least one waiter. After a core reset every
row is free. The bitmap records SMs, not warps, so an SM keeps its own list of
the warps that wait. A second failing wait or ACQUIRE of an SM leaves its bit
set, and one wake serves both.

6.3 Outcome of each operation
-----------------------------

Every operation of one bank is performed one at a time, in the order of
acceptance, and sees the rows and queues left by every operation accepted
before it. In the tables, *old* is the value of the row before the operation
and *new* its value after it.

The outcome of each operation other than INSTALL is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Effect
     - Response
   * - miss
     - nothing changes
     - NOT_RESIDENT, value 0
   * - hit, LOAD or reserved
     - nothing changes
     - DONE, old
   * - hit, update that leaves the value unchanged
     - nothing changes, no wake and no write-through
     - DONE, old
   * - hit, update that changes the value
     - value updated, wake and write-through as in section 6.4
     - DONE, old
   * - hit, WAIT_EQ or WAIT_NE whose condition holds
     - nothing changes
     - DONE, old
   * - hit, WAIT_EQ or WAIT_NE whose condition fails
     - bitmap bit of the SM set
     - WAITING, old
   * - hit, ACQUIRE, old not 0, the entries it needs are free
     - value updated to *old* - 1, wake and write-through as in section 6.4
     - DONE, old
   * - hit, ACQUIRE, old 0
     - bitmap bit of the SM set, as for a failing wait
     - WAITING, old (0)
   * - hit, update that needs a queue entry that is not free
     - nothing changes
     - BUSY, value 0
   * - hit, ACQUIRE, old not 0, a needed wake entry or new write-through
       entry not free
     - nothing changes
     - BUSY, value 0

An ACQUIRE that misses returns NOT_RESIDENT with value 0, as every operation
in the table does, and registers nothing.

The outcome of INSTALL is given in the following table. The conditions are
taken in the order listed, and the first that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Case
     - Effect
     - Response
   * - hit, the entries it needs are free
     - as STORE, and a write-through of the operand is queued or merged even
       when the value is unchanged
     - DONE, old
   * - hit, a needed entry is not free
     - nothing changes
     - BUSY, value 0
   * - miss, row occupied
     - nothing changes
     - NOT_RESIDENT, value 0
   * - miss, a write-through of this index queued or in transit
     - nothing changes
     - BUSY, value 0
   * - miss, write-through queue full
     - nothing changes
     - BUSY, value 0
   * - miss, row free or resident
     - row replaced by the address with value operand and an empty bitmap,
       write-through of the operand queued
     - DONE, value 0

A write-through is in transit from the cycle in which it leaves its bank's
queue until its transfer on the write-through port has been acknowledged back
to the bank. When the last write-through of its index is transferred in cycle
*x*, an INSTALL accepted in cycle *x* - 1 or later, or *x* - 3 or later in a
bank of columns 2 and 3, no longer finds it in transit.

6.4 Wakes, write-throughs and BUSY
----------------------------------

An operation changes a value when *new* differs from *old*. An operation that
changes a value has the following effects, all or none of them:

- When the bitmap is not empty, the bitmap is cleared and a wake carrying the
  address, *new* and the old bitmap is queued.
- A write-through carrying the address, *new* and the opcode is queued. It is
  merged instead into the youngest queued write-through of the same index,
  also one that leaves the queue in that cycle, which then carries the new
  value and opcode.

If a needed wake entry is not free, or a new write-through entry is needed and
none is free, the operation is not performed and returns BUSY. A merge needs
no new entry. Registering a wait needs no entry, so a wait never returns BUSY,
and neither does an ACQUIRE that finds 0.

These decisions, and the replacement guard of INSTALL, are taken on the queues
as they stand when the operation enqueues. That view holds every entry added
or merged by earlier operations, including the one directly ahead, and frees
the entries popped in the cycle before the enqueue cycle. An entry granted out
in the enqueue cycle itself is not counted as free. A reference model that
predicts BUSY and merging exactly must follow the same order, with the grants
of the east region as inputs.

Merging is controlled by the ``coalesce_enable`` setting of each bank (section
10.2). When it is 0, every write-through takes a new entry.

6.5 Woken requests
------------------

A wake tells every SM in its bitmap that the value has changed. A woken
WAIT_EQ or WAIT_NE may complete when the wake's value meets its condition,
and is otherwise issued again. A woken ACQUIRE must be issued again and is
never completed from the wake's value, because an operation performed after
the update that sent the wake can already have taken the unit. For example,
an ADD of 1 on port 0 wakes the waiters of a semaphore at 0, and an ACQUIRE
on port 1 in the same cycle takes the unit before any of them (section 8).

A wake can reach an SM before the WAITING response that registered its bit
(section 8). The SM keeps such a wake for every address on which it has a
wait or an ACQUIRE outstanding, and applies it when the response arrives. An
ACQUIRE whose response is WAITING is then issued again at once. A wake dropped
here would leave the SM asleep with the unit free.

7. Latency and throughput
=========================

A request accepted in cycle *a* has its response valid on the response port
of the same number in cycle *a* + 9, for every operation, outcome and bank.
A response that finds earlier responses of its port still waiting for ready
follows them, valid in the cycle after the one ahead of it is transferred.
Responses of one port leave in the order of acceptance.

The throughput of each port is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Rate
   * - requests
     - two per cycle when the two requests of a cycle go to different banks,
       and two in two cycles when they go to one bank
   * - one bank
     - one operation per cycle, also on one address, with no idle cycle
       between dependent operations
   * - responses
     - one per port per cycle
   * - wakes
     - one per cycle while credits last
   * - write-throughs
     - one per cycle while ``wt_ready`` is high

The block keeps at most ``WAKE_CREDITS`` wakes outstanding, so the sustained
wake rate is ``WAKE_CREDITS`` divided by the credit round trip, from the grant
of a wake through its transfer and the consumer's return of its credit to the
next grant. Updates of many different addresses each need their own
write-through, so the one write-through port bounds their sustained rate to
one changing update per cycle across the slice. Beyond that rate the queues
fill and updates return BUSY. Repeated updates of one address merge and are
not bounded in this way. The sustained-workload run of the testbench measures
these rates.

8. Requests that meet
=====================

Where two requests or results meet on one address or one resource, the
outcome is given in the following table. Where the order is free, the
table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two ports transfer to one bank in one cycle, on one address or on two
     - Both are taken. The port 0 operation is performed first and the port 1
       operation one cycle later, so port 1 sees the result of port 0. Both
       responses are valid 9 cycles after acceptance, and no request is
       accepted in the next cycle.
   * - an operation right behind another on one address or one index, at a
       distance of 1, 2 or 3 cycles
     - The later operation sees the row left by the earlier one at every
       distance, with no idle cycle (section 6.3).
   * - WAIT and an update of its address in one cycle
     - Port 0 goes first. A failing wait on port 0 is woken by a changing
       update on port 1, and a wait on port 1 sees the value left by port 0.
   * - ACQUIRE right behind another ACQUIRE of one semaphore, at a distance
       of 1, 2 or 3 cycles
     - Each ACQUIRE sees the value left by the one ahead, with no idle cycle.
       From a value of 2, three ACQUIREs return DONE with old 2, DONE with
       old 1 and WAITING with old 0, and the value ends at 0. Their
       write-throughs merge as section 6.4 sets out.
   * - ADD of 1 on port 0 and ACQUIRE on port 1, one address, one cycle, the
       ADD performed
     - The ACQUIRE sees the value left by the ADD. From 0 with waiters, the
       ADD returns DONE with old 0 and queues a wake with value 1, and the
       ACQUIRE returns DONE with old 1 and leaves 0. The woken SMs issue
       their ACQUIREs again and find 0 (section 6.5). The ACQUIRE can itself
       return BUSY by the rules of section 6.4, and the value then stays 1.
   * - ACQUIRE on port 0 and ADD of 1 on port 1, one address, one cycle, the
       ADD performed
     - The ADD sees the value left by the ACQUIRE. From 0, the ACQUIRE returns
       WAITING with its SM's bit set, and the ADD returns DONE with old 0 and
       queues a wake with value 1 for every waiter, that SM included, which
       issues the ACQUIRE again. From a value *v* other than 0, the ACQUIRE
       returns DONE with old *v* and the ADD DONE with old *v* - 1.
   * - ACQUIRE and ADD of 1, one address, one cycle, the ADD not performed
     - The two rows above hold only when the ADD is performed. The ADD
       returns BUSY and changes nothing when it needs a wake entry and the
       wake queue is full, or needs a new write-through entry and the
       write-through queue is full with no entry of its index to merge into.
       The ACQUIRE then finds the value as it was before the ADD, in either
       port order, so from 0 it returns WAITING. The unit is released only
       when the ADD is repeated and performed.
   * - ACQUIRE right behind an INSTALL of its address
     - The ACQUIRE sees the row that the INSTALL left, at every distance.
       After an INSTALL that returned DONE it finds the INSTALL's operand as
       the value. After an INSTALL that missed and returned BUSY or
       NOT_RESIDENT it misses as well and returns NOT_RESIDENT. The INSTALL
       contract still applies (*SVC Integration Notes*, section 3).
   * - INSTALL of another address on the index of a semaphore
     - While an ACQUIRE waits on the semaphore, the row is occupied and the
       INSTALL returns NOT_RESIDENT. While a write-through of the semaphore is
       queued or in transit, the INSTALL returns BUSY. Otherwise it replaces
       the row as section 6.3 sets out, and a later ACQUIRE of the semaphore
       returns NOT_RESIDENT and continues on the L2 copy (*SVC Integration
       Notes*, section 3).
   * - INSTALL that misses, against a queued or in-transit write-through of its
       index
     - The INSTALL returns BUSY and changes nothing. The requester repeats
       it.
   * - INSTALL that hits, against a queued write-through of its own address
     - The INSTALL is performed as STORE. Its write-through is merged into the
       queued one, or queued behind it when merging is off.
   * - a wake against the WAITING response that registered a wait or an
       ACQUIRE
     - The order is free. The wake can overtake the response, for example
       while ``rsp_ready`` is low, so the SM must keep a wake for every
       address on which it has a wait or an ACQUIRE outstanding and apply it
       when WAITING arrives. A woken ACQUIRE is issued again (section 6.5).
   * - INSTALL against another SM's request, wait or poll on its address
     - Not allowed by the INSTALL contract (*SVC Integration Notes*, section
       3). The block performs both in acceptance order, but the L2 copy can
       then lag the block.
   * - a wake against the response of the update that caused it
     - The order is free.
   * - write-throughs of one address
     - They leave in the order of the updates. Merged updates leave as one
       write-through with the latest value and opcode, so the last value
       always reaches the L2.
   * - write-throughs of different addresses
     - The order is free.
   * - wakes of one address
     - They leave in the order of the updates that queued them.
   * - wakes of one bank
     - They leave in the order in which they were queued.
   * - wakes from different banks
     - The order is free.
   * - a response against the write-through of the same update
     - The order is free.
   * - banks competing for the wake or write-through port
     - Grants go round robin over the eight banks. Once the port can take an
       entry, no bank with a queued entry waits more than one round of seven
       grants to other banks.
   * - responses on the result lanes
     - There is no contention. Every response reaches its port at its fixed
       latency.
   * - a settings update against operations in flight
     - The new settings take effect in the core at the third rising edge of
       ``clk`` after the ``ring_clk`` edge that leaves Update-DR, or at the
       fourth when that edge falls close to a ``clk`` edge. Operations and
       counts in those three cycles see the old or the new value.
   * - a ring access against a core reset
     - Settings written before or during the core reset are kept, and the
       core loads them after it. A counter read whose snapshot request falls
       within the core reset, or is not yet acknowledged when the reset
       begins, returns counter fields that carry no meaning. The host repeats
       it after the reset. A snapshot acknowledged before the reset stays in
       the ring-domain copy and is read unchanged after it.
   * - a ring access against a ring reset
     - The access is abandoned. The TAP returns to Test-Logic-Reset and the
       settings to their defaults.

9. Register ring access
=======================

9.1 TAP controller
------------------

The TAP controller moves between the sixteen states of the boundary-scan
controller at each rising edge of ``ring_clk``, as given in the following
table with the ring's action in each state.

.. list-table::
   :header-rows: 1
   :widths: 18 17 17 48

   * - State
     - Next, TMS 0
     - Next, TMS 1
     - Action
   * - Test-Logic-Reset
     - Run-Test/Idle
     - Test-Logic-Reset
     - instruction set to BYPASS
   * - Run-Test/Idle
     - Run-Test/Idle
     - Select-DR-Scan
     - snapshot request raised on entry
   * - Select-DR-Scan
     - Capture-DR
     - Select-IR-Scan
     -
   * - Capture-DR
     - Shift-DR
     - Exit1-DR
     - selected data register captures
   * - Shift-DR
     - Shift-DR
     - Exit1-DR
     - selected data register shifts one bit toward ``ring_tdo``
   * - Exit1-DR
     - Pause-DR
     - Update-DR
     -
   * - Pause-DR
     - Pause-DR
     - Exit2-DR
     -
   * - Exit2-DR
     - Shift-DR
     - Update-DR
     -
   * - Update-DR
     - Run-Test/Idle
     - Select-DR-Scan
     - with RING selected, settings written and snapshot request raised
   * - Select-IR-Scan
     - Capture-IR
     - Test-Logic-Reset
     -
   * - Capture-IR
     - Shift-IR
     - Exit1-IR
     - instruction shift stage loaded with 01
   * - Shift-IR
     - Shift-IR
     - Exit1-IR
     - instruction shift stage shifts one bit toward ``ring_tdo``
   * - Exit1-IR
     - Pause-IR
     - Update-IR
     -
   * - Pause-IR
     - Pause-IR
     - Exit2-IR
     -
   * - Exit2-IR
     - Shift-IR
     - Update-IR
     -
   * - Update-IR
     - Run-Test/Idle
     - Select-DR-Scan
     - instruction loaded from the shift stage

Five rising edges with ``ring_tms`` high bring the controller to
Test-Logic-Reset from any state. ``ring_tdo`` shows the last stage of the
selected register from the falling edge that follows each rising edge, so the
host samples it at the next rising edge. Outside Shift-IR and Shift-DR its
value carries no meaning.

9.2 Instruction register
------------------------

The instruction register has two bits, bit 0 nearest ``ring_tdo``. Its codes
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Code
     - Instruction
     - Data register between ``ring_tdi`` and ``ring_tdo``
   * - 01
     - RING
     - the register ring, 672 bits
   * - 00, 10, 11
     - BYPASS
     - the bypass register, one bit that captures 0

The instruction is 11 (BYPASS) after a ring reset and in Test-Logic-Reset.

10. Register ring
=================

10.1 Ring order
---------------

With RING selected, the data register is a chain of ten segments. Each
segment shifts toward ``ring_tdo`` with its bit 0 last, so bit 0 of the east
segment leaves first. A position *p* in the ring, counted from ``ring_tdo``,
is the *p*-th bit shifted out after Capture-DR, and after 672 shifts it holds
the *p*-th bit shifted in. The positions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Segment
     - Bits
     - Ring positions
   * - east segment of the top
     - 48
     - 0 to 47
   * - bank 7
     - 72
     - 48 to 119
   * - bank 3
     - 72
     - 120 to 191
   * - bank 6
     - 72
     - 192 to 263
   * - bank 2
     - 72
     - 264 to 335
   * - bank 5
     - 72
     - 336 to 407
   * - bank 1
     - 72
     - 408 to 479
   * - bank 4
     - 72
     - 480 to 551
   * - bank 0
     - 72
     - 552 to 623
   * - west segment of the top
     - 48
     - 624 to 671

Bit *i* of a segment lies at the segment's first position plus *i*.

10.2 Bank segment
-----------------

The fields of a bank segment are given in the following table. The reset
column gives the value and the reset that sets it. A counter
counts only while its bank's ``count_enable`` is 1, stops at 65,535, and is
cleared by a core reset. Update-DR ignores counter and reserved fields.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - ``count_enable``
     - 1 (ring)
     - setting, counters of the bank run when 1
   * - [1]
     - ``coalesce_enable``
     - 1 (ring)
     - setting, write-throughs of one index merge when 1
   * - [7:2]
     - reserved
     - 0
     - captured as 0
   * - [23:8]
     - ops performed
     - 0 (core)
     - responses with status DONE or WAITING
   * - [39:24]
     - wakes queued
     - 0 (core)
     - wakes put in the bank's wake queue
   * - [55:40]
     - BUSY responses
     - 0 (core)
     - responses with status BUSY
   * - [71:56]
     - NOT_RESIDENT responses
     - 0 (core)
     - responses with status NOT_RESIDENT

Capture-DR loads the settings fields from the settings in force in the ring
domain, and the counter fields from the ring-domain copy of the last snapshot.

10.3 Top segments
-----------------

The fields of the two top segments are given in the following table. The top
segments hold no settings. Their counters always count, stop at 65,535 and
are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Segment
     - Bits
     - Counter
   * - west
     - [15:0]
     - requests accepted on port 0
   * - west
     - [31:16]
     - requests accepted on port 1
   * - west
     - [47:32]
     - cycles in which both ports transferred to one bank
   * - east
     - [15:0]
     - wakes sent
   * - east
     - [31:16]
     - write-throughs sent
   * - east
     - [47:32]
     - cycles in which a wake waited for a credit

10.4 Settings protocol
----------------------

Settings are written by a full pass of the ring with RING selected. At
Capture-DR the host reads the settings in force, shifts all 672 bits with the
settings it wants at positions [1:0] of each bank segment, and passes
Update-DR. Update-DR writes every bank's settings in the ring domain at once
and flips the settings toggle, and each bank loads the new settings into the
core at the third rising edge of ``clk`` after the ``ring_clk`` edge that leaves
Update-DR, or at the fourth when that edge falls close to a ``clk`` edge. To leave a setting unchanged, the host shifts
back the value it captured. After a ring reset the settings are at their
defaults, and after a core reset the core reloads the settings held by the
ring.

10.5 Counter snapshot protocol
------------------------------

The counters are read through a snapshot. The TAP raises a snapshot request at
every Update-DR with RING selected and on every entry to Run-Test/Idle, except
an entry straight from such an Update-DR, which raised it already. Two requests
one ring cycle apart would return two acknowledges within one ring period,
which the ring side could miss. Each
segment then copies its counters into a snapshot in the ``clk`` domain, and
the acknowledge loads a ring-domain copy that the next Capture-DR captures.
The request crosses into ``clk`` through a two-stage synchronizer, so the
snapshot holds the counters as they stand within three ``clk`` cycles after
the ``ring_clk`` edge that raises the request, and never later ones, however
long the acknowledge takes to return.

The host must spend at least four ``ring_clk`` cycles in Run-Test/Idle between
the last request and the next Capture-DR. A read and rewrite of the ring
therefore runs through the states in the following table, starting from
Run-Test/Idle with RING selected.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - State
     - TMS
     - Effect
   * - Run-Test/Idle
     - 0 for at least 3 cycles, then 1
     - the snapshot raised on entry is loaded into the ring-domain copy
   * - Select-DR-Scan
     - 0
     -
   * - Capture-DR
     - 0
     - the copy and the settings in force are captured
   * - Shift-DR
     - 0 for 671 cycles, then 1
     - 672 bits move out, and the settings to keep move in
   * - Exit1-DR
     - 1
     -
   * - Update-DR
     - 0
     - settings written and a request raised
   * - Run-Test/Idle
     -
     - no further request

After a ring reset, the counter fields carry meaning only once the host has
spent those cycles in Run-Test/Idle, because the ring-domain copy holds no
snapshot before then.

11. Ports during reset
======================

The minimum length of each reset and the cycle at which it ends are given in
the *SVC Specification*, section 9. While ``rst_n`` holds the core in reset,
both request ports are not ready and the response, wake and write-through
ports are not valid, and ``rsp0_ready``, ``rsp1_ready``, ``wt_ready`` and
``wake_credit`` are ignored. Both request ports stay not ready after the end
of the core reset until every row has been cleared. After a core reset no
wake, write-through or response from before the reset leaves the block, and
every row is free.

While ``ring_rst_n`` holds the ring in reset, and up to and including the
fifth rising edge of ``ring_clk`` after the edge at which ``ring_rst_n`` is
first sampled high, ``ring_tms`` must be high and ``ring_tdi`` is ignored. A core reset
alone leaves the ring usable, with the exception for counter reads given in
section 8. A ring reset alone leaves the core ports unaffected, and the
settings return to their defaults.
