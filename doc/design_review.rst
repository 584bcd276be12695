===================
 SVC Design Review
===================

1. Findings
===========

The plan was reviewed against the requirements before design work began, and
each fault was shown with a concrete failing case. Findings R1 to R11 come
from the first review and S1 to S4 from a second review of the plan. Every
finding is fixed in the design. The following table gives each failing case,
its severity, the fix and the test or run that covers it. Bench runs are
named as in the bench, and numbered runs are the run records. The protocol models and their results are described
in the *SVC Specification*, section 14.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - high
     - Both ports hash to one bank. With the hash behind the port register,
       both ports stay ready next cycle, and the delayed port 1 request meets
       a new one on its lane, so one is lost or late.
     - Hash and compare banks from the pins in the acceptance cycle, and load
       both ready registers low. The late response skips the catch-up
       register.
     - Pipeline model, passed with no collision and latency 9. Testbench run
       of same-bank pairs in alternate and consecutive cycles (conflicts run).
   * - R2
     - high
     - A and B share an index and B is occupied. A missed ADD of A goes to the
       L2 while a STORE allocates A in the block, so two fetch-and-adds
       return the same value.
     - Only INSTALL places an address, and every other miss returns
       NOT_RESIDENT. The integration notes state the contract.
     - Message model with updates through the L2, passed, and failing as it
       should without the rule. Testbench case of the sequence (hazards run).
   * - R3
     - high
     - Hot flags in columns 0 and 3 update every cycle. Two write-throughs a
       cycle meet a lane of one under fixed priority, and column 3 returns
       BUSY for ever.
     - Merge queued write-throughs by index, and grant the banks round robin.
     - Workload run with two hot flags in different banks, and a flood run
       bounding the wait of an eastern bank (workload and fairness runs).
   * - R4
     - high
     - The spine is a channel, so at most 12 um, whose M4 and M6 give about
       300 usable tracks against about 680 wires.
     - The spine keeps requests, ring, scan, reset, grants and acknowledges.
       Results rise on M7 to strips on the rows' outer edges, and the die
       grows to about 495 by 195 um.
     - Floorplan check of channel widths, and the top's global-route overflow
       in the first placement run (run 02 at 0.08% overflow, run 04 with channels of 3.7 um and a spine of 11.9 um).
   * - R5
     - high
     - A core reset alone sets the credit counter to 0 after the consumer has
       returned every credit, so no wake is ever sent again.
     - The counter reloads ``WAKE_CREDITS``, the consumer's buffer depth, and
       ignores ``wake_credit`` in reset.
     - Testbench run with a core reset in mid-traffic and credits pulsed
       during and right after it (credits run).
   * - R6
     - medium
     - A hot flag keeps a write-through of its bank in flight, so a bank-wide
       replacement guard refuses every INSTALL in that bank.
     - Check only the replaced index against the queued and in-transit
       write-throughs, acknowledged from the east region.
     - Message model, passed, and failing as it should without the guard.
       Testbench case installing beside a hot flag (hazards run).
   * - R7
     - medium
     - With the snapshot request at Select-DR-Scan, the acknowledge arrives
       after Capture-DR, and the read returns the previous snapshot.
     - Request at Update-DR and on entry to Run-Test/Idle, a ring-domain copy
       loaded on the acknowledge, and at least 4 idle cycles before a read.
     - Ring run reading the counters right after a burst of known events
       (ring run).
   * - R8
     - medium
     - Two ring updates bring the settings toggle back to 0, and a ring reset
       alone then sets defaults that the core never sees. A core reset alone
       fails the same way.
     - The ring flips the toggle once after its reset, and the core reloads
       every setting after its reset.
     - Each reset alone after an even and an odd number of updates (resets run).
   * - R9
     - medium
     - An ADD takes a semaphore from 1 to 0 with ``wt_ready`` low and grants a
       lock. A core reset alone clears the queue, and the next ADD finds 1 in
       the L2 and grants it again.
     - None in the block, because a reset must discard its state. ``rst_n``
       is asserted with the resets of the L2 pipeline, the wake consumer and
       the SMs, as the integration notes state.
     - Testbench run of a core reset with write-throughs and waiters pending,
       checking that nothing leaves afterwards (resets run).
   * - R10
     - medium
     - The first stage list held ten registers, so the latency was 10 cycles
       with no reserve.
     - The hash moved ahead of the port register and a stage was dropped,
       giving 9 cycles. No other register is allowed on the path.
     - Latency figures of the workload run against the goals of at most 10
       cycles and no spread (workload run, 9 cycles with no spread).
   * - R11
     - medium
     - With ``clk`` entering on the west edge, the east port registers lie
       about 440 um down the trunk, outside the sign-off window of the mean
       arrival.
     - ``clk`` enters at the middle of the south edge, and a designed trunk
       runs along the spine.
     - Port-skew and clock checks of the top's sign-off (run 04, port registers within
       64.8 ps; run 07, clk port registers within 12.7 ps of the mean at SS).
   * - S1
     - high
     - INSTALL of a resident address is refused while its own write-through
       is queued, leaving a stale copy that still hits and a queued
       write-through that later overwrites the L2.
     - INSTALL that hits acts as STORE and merges or queues its write-through.
       The replacement conditions apply only when the tag differs.
     - Testbench run of INSTALL of a resident address with a write-through
       queued (hazards run, case install_hit_queued).
   * - S2
     - high
     - INSTALL of a value equal to the row's old value queues no
       write-through, so a later silent eviction loses the installed value.
     - Every successful INSTALL queues or merges a write-through of its
       value, and returns BUSY when the queue cannot take it.
     - Testbench case of INSTALL B = 0 over a row holding 0, eviction, and a
       read through the L2 model (hazards run, case install_equal_value).
   * - S3
     - medium
     - The ring port has no ready, so TMS bits sent while the reset
       synchronizer still holds the TAP are lost, and the TAP falls out of
       step with the host.
     - ``ring_tms`` is held high through the ring reset and for 5 cycles
       after its release, and the reset is defined to end there.
     - Testbench reset run with the first access at that point (hazards run, case ring_reset_access).
   * - S4
     - medium
     - With the bank's M6 straps taken as ideal sources, the drop along them
       between the top's M7 connections falls in neither IR budget.
     - The top's M7 straps lie at fixed positions over each bank, and the
       bank is signed off with sources only at the M7-to-M6 crossings.
     - The bank's IR check with those sources in the first full sign-off run
       (run 03, 1.01% on VSS and 0.59% on VDD).

2. Closure findings
===================

A reading of the signed-off design before hand-off found margins that rested
on assumptions kinder than the kit. The findings that changed the design or
its constraints are given in the following table, with the run that covers
each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - C1
     - high
     - The typical-only array view took 0.90 and 1.10 at every corner, but
       the kit's own flip-flops are 1.35 to 1.59 times slower at SS than at
       TT and 0.67 to 0.79 times as fast at FF, so the macro's 218 ps
       clock-to-output and its setup and hold were counted too kindly at
       both corners.
     - Derive the macro's factors from the kit's flip-flop tables by a
       committed generator, and apply them by corner (SS late 1.743 on delay,
       1.857 on setup and 2.252 on hold; FF early 0.606 on delay), as the
       specification's section 8 states.
     - Run 13, bank SIGNOFF PASS with the factors; the macro read path
       keeps +607.2 ps at SS and +94.4 ps of hold at FF.
   * - C2
     - medium
     - The top derated the banks' views by 10% as if they held the macros'
       typical view, but a bank's view holds only port registers and its
       clock tree at each corner.
     - The banks' views take the cells' 5%, with the reason in the
       constraints.
     - Run 14, top SIGNOFF PASS; no port path of the bank passes a macro
       (run 13).
   * - C3
     - medium
     - The top's global route ended 1,515 gcell edges over capacity in the
       spine, because the top's M7 straps covered the columns of the banks'
       result pins and about half of the result wires ran sideways in the
       spine.
     - The second M7 strap pair stops west of the result pins and the first
       pair narrows over them; the request buses' mid-block register region
       starts at the middle channel.
     - Run 12 (8 edges after the change) and run 14 (23 edges, all with free
       tracks, detailed routing clean).
   * - C4
     - medium
     - With the new bank, the flat timing of the top failed by 6.7 ps on a
       ready input into the response queue, whose register's clock arrives
       80 ps ahead of the port budgets' reference, with hold buffers on the
       path.
     - The top repairs setup to 60 ps at the clock tree and 50 ps at global
       route, and hold repair keeps that margin.
     - Run 14, flat timing +41.0 ps setup and +14.1 ps hold at FF.

3. Findings on the ACQUIRE change
=================================

The change that makes opcode 12 ACQUIRE after release 1.0 was reviewed
against the requirements, the interface, the integration notes and the
released bank RTL before it was made. Forcing the operand to all ones and
the expected value to 0 at the row register was found safe, since those two
fields reach only the adder, the three compares and the candidate value. The
three faults shown were all in the rules around the change. The following
table gives each failing case, its severity, the fix and its cover. Bench
parts are those of the bench run ``acquire``, and run 16 is the ECO's record.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - E1
     - high
     - A one-unit semaphore is at 0 with SMs 5 and 9 waiting. In one cycle
       port 0 carries a release (ADD 1) and port 1 an ACQUIRE of SM 30. The
       ADD queues a wake with value 1 for SMs 5 and 9, and the ACQUIRE behind
       it takes the unit. An SM that completes a woken wait from the wake's
       value would let SMs 5 and 9 take the unit too. In a second case the
       wake overtakes SM 5's WAITING response on a stalled response port, and
       an SM that keeps early wakes only for WAIT_EQ and WAIT_NE drops it and
       sleeps with the unit free.
     - A woken ACQUIRE is always issued again and never completed from the
       wake's value, and an SM keeps an early wake for any address on which
       it has an ACQUIRE outstanding (*SVC Interface Specification*, section
       6.5, and *SVC Integration Notes*, section 4.2).
     - Message model with ACQUIRE and the invariant that holders plus the
       value equal the initial count (*SVC Specification*, section 14).
       Bench parts ``acquire_meet.hex`` (both port orders),
       ``acquire_meet_users`` and ``acquire_early_wake``.
   * - E2
     - medium
     - After a release the row is resident, and an INSTALL of another
       address on the same index can replace it. An ACQUIRE then gets
       NOT_RESIDENT, and the 1.0 rule for a missing update makes it one ADD
       of 0xFFFFFFFF on the L2 copy. Three SMs doing so on a copy of 1 all
       hold the unit, and the copy reaches 0xFFFFFFFE.
     - After NOT_RESIDENT an ACQUIRE polls the L2 copy by loads while it is
       0, then makes a CAS from old to old - 1 and repeats on failure. It is
       never one ADD (*SVC Integration Notes*, section 3).
     - Message model with the L2 path. The bench's L2 stands in for the
       poll and CAS with one step that decrements only a copy that is not 0.
   * - E3
     - medium
     - A semaphore is at 0 with one waiter and the bank's wake queue full.
       Port 0 carries ADD 1 and port 1 an ACQUIRE. The ADD returns BUSY and
       changes nothing, so the ACQUIRE finds 0 and returns WAITING, where the
       first draft of the meeting row said DONE with old 1. The same holds
       with a full write-through queue and nothing to merge into.
     - Both meeting rows hold only when the ADD is performed, and the
       outcome table gives ACQUIRE's BUSY row, BUSY with value 0 (*SVC
       Interface Specification*, sections 6.3 and 8).
     - Bench parts ``acquire_wake_full.hex`` and ``acquire_wt_full.hex``,
       both port orders.

Four smaller points were taken up as well. The decode compares all four
opcode bits, so that 13 to 15 stay LOAD (bench part ``acquire_values.hex``).
The L2's use of the write-through opcode field is stated in the *SVC
Interface Specification*, section 4.4. The sustained workload hands one-unit semaphores
over under contention (bench run ``workload``). The routed 1.0 netlist keeps
no single net for the expected-value compare, so the ECO builds the compare
again beside the atomic stage (run 16).

4. Findings on the release 2.0 plan
===================================

The plan for release 2.0 (both levels laid out again from sources with
ACQUIRE in them, scan chains by clock leaf, balanced clock gates and spare
cells) was reviewed against the requirements, the released scripts and the
run records before the layouts were made. The lockup latch was found sound in
both modes, since it opens half a period after the launching edge. The
following table gives each finding, its severity, the fix and its cover. Runs
19 to 23 are the layout records of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - N1
     - high
     - Latches placed only where a chain changes tap miss the links that
       carry the scan hold cells. Each entry of the two response queues has
       its own clock gate, so a link from one entry to the next passes
       between two gated branches of the same tap (77 ps of skew on the
       worst such link in 1.x). A re-stitch by leaf without region order
       once raised global-route overflow from about 900 to 2,907 edges.
     - After the tree each level re-cuts its chains by region, clock gate
       and leaf, and a ``DLLx1`` lockup latch clocked from the launching
       register's own leaf joins two neighbours whose leaves differ at FF by
       more than the scan input's 20 ps hold margin. The stitch's tracing
       and both chain checks pass through latches (*SVC Specification*,
       section 13).
     - The scan shift check through all 46 chains of the 2.0 layouts, the
       count of hold cells on scan links at the top (105, limit 300) and
       the top's global route (run 21).
   * - N2
     - medium
     - The taps are already padded to the latest one, and the spread lies
       among the gated branches inside a tap, whose trees are not
       balanced. A latch clocked from the tap's net, or a spare flip-flop
       far from a register leaf, would widen the skew.
     - The clock-gate outputs of a tap are balanced against each other
       before the taps are padded. Latches take the launching register's
       leaf, the top's spare flip-flops stand only in the register
       regions, and the top's own registers are measured apart from the
       whole tree.
     - The targets script's two skew figures at SS, flat: the top's own
       registers 47.4 ps (limit 60) and the whole tree 80.4 ps (limit
       139.3), and flat hold at FF +12.2 ps (run 22).
   * - N3
     - medium
     - A total of 2,000 hold cells ignores the cells that the locked
       minimum delays of 0 force on port paths (about 1,160 for the request
       bits and 664 before outputs in 1.x).
     - Hold cells are counted by class. Scan links are held to 300, and
       port paths and other paths to the 1.x top classed the same way.
     - The targets script's classes: 105 scan link, 897 port path and 643
       other at the top, against 1,548 and 690 for the 1.x top rebuilt from
       its commit (run 21).
   * - N4
     - medium
     - Spare scan flip-flops outside the chains stop the stitch, which takes
       every scan flip-flop by its clock, and fail the CI chain check, which
       wants every scan flip-flop on a chain.
     - Spare flip-flops carry the prefix ``spare_``, which the stitch and
       both chain checks skip, and section 13 of the specification states
       the exception.
     - The CI chain check and the scan shift check with the spares in, and
       a planted fault that renames a spare so that the chain check must
       fail (``check-spare-prefix-fault``, run 20).
   * - N5
     - low
     - The lock now holds the 1.1 testbench and reference model, which the
       commits of releases 1.0 and 1.1 do not carry, so their sign-off with
       today's lock beside them fails the lock check.
     - Releases 1.0 and 1.1 are rebuilt from their commits without today's
       lock beside them, and their layouts are compared with the released
       ones.
     - The README's release section.

5. Findings on the release 2.1 plan
===================================

The plan for release 2.1 was first to make opcode 13 a WAIT_GE in metal on
the 2.0 layouts. Its review against the requirements, the 2.0 sources,
scripts and run records found M1 and M2, which showed that the change could
not be made with spare cells, so the function was replaced by the wider bank
hash (*SVC Specification*, section 16), whose edits are XOR functions at nets
fixed by pins and registers. A second review of the revised plan found H1 to
H3, and found the five places that form or use the bank field complete in
the RTL. The following table gives each finding, its severity, the fix and
its cover. Runs 25 to 27 are the records of 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - M1
     - high
     - The compare ``old < operand`` is probably not a net of the 2.0
       netlist, since synthesis merges the atomic stage's decode and
       compare, and spare cells cannot rebuild a 32-bit compare on two
       bypass sources (a bank has 234 spare gates and 18 XOR2; the 1.1
       equality compare took 126 cells). A compare valid for one bypass
       source would sleep for ever on a value that the row ahead changed.
     - The function was replaced by the wider bank hash, which joins only
       at pins, register outputs and register inputs.
     - The replacement itself.
   * - M2
     - medium
     - The wait term must reach three consumers gated by the hit and valid
       terms (the bitmap select, the status and the result write), so five
       to eight gates cannot carry it without a phantom waiter on a miss.
     - As M1.
     - The replacement itself.
   * - M3
     - medium
     - The spare check of the targets script fails on any layout that uses
       a spare, and a used spare renamed would show as one cell removed and
       one added in the frozen check.
     - Used spares keep their names, each ECO script writes the list of
       the spares it used, and the spare check accepts exactly those as
       used and judges reach and tie-offs on the rest.
     - The targets check on both ECO layouts, and the planted fault
       ``spare_list_short``, in which the list lacks one used spare and the
       check fails (run 27).
   * - M4
     - low
     - An unsigned WAIT_GE passes at once for a ticket taken after
       ``now_serving`` wrapped (0xFFFFFFFE against 0).
     - As M1.
     - The replacement itself.
   * - M5
     - low
     - A rerouted-net ceiling equal to the script's own count fails when
       the router rips up a neighbour (in 1.1 the script edited 390 nets
       and sign-off counted 427).
     - Each ceiling is the change's own nets plus ten for neighbours,
       written beside the goal.
     - The goals of both ECO configurations (run 27).
   * - H1
     - high
     - Only two spare groups stand within about 8 um of the request address
       pins, and the request hash is the top's worst setup path at SS
       (+97.4 ps). Three of six XOR2 at 45 um would end near -5 to -40 ps.
     - The change was timed on a copy of the routed 2.0 top before any
       patch was written. Each new term joins at the leaf with the most
       slack, and the XOR functions are made from the XOR2, the AOI22 with
       both INV and the AND2 with both NOR2 of the two nearest groups.
     - Run 25: with spares the hash passed sign-off at +49.7 ps at SS but
       missed flat timing by 3.1 ps, and no other assignment of the forms
       closed it, so the top's request hash takes six new XOR2 cells beside
       its leaf gates as an all-layer change and the bank stays in metal.
       Run 26: flat +13.0 ps at SS; the paths before and after in runs 26
       and 27.
   * - H2
     - medium
     - The write-through address is formed from the head select and
       registered in ``word`` with the grant, and its tag term alone may
       have no net. A change after ``word`` would leave the bank's output
       pins unregistered.
     - The D net of each of ``word``'s address bits 2 to 0 is XORed with
       the D net of bit 25 + b, which is exact because both are ANDed with
       the grant.
     - Equivalence of the ECO bank with the patched RTL synthesized, the
       bench's write-through cases on the routed ECO netlists, and the
       path report of the write-through address (run 27).
   * - H3
     - low
     - One tie net per group ties every gate input and the spare
       flip-flops' D, SI and SE, and it is dont-touch, so the mark cannot
       be cleared for the used spares alone.
     - The ECO scripts clear the marks of the used spares and of their
       groups' tie nets for the edit and set the tie nets' marks again.
     - The targets check's spare item on both ECO layouts, which confirms
       the mark of every tie net (run 27).

6. Findings on the release 3.0 plan
===================================

The plan for release 3.0 (both levels laid out again from sources for
``clk`` at 1 GHz, with SLVT cells and new partition budgets) was reviewed
against the requirements before any work began, and its budgets were
computed again. The crossing bound, which is tightened, was found sound, as
were the atomic with its bypass at about -12 ps before SLVT, the bank's read
cycle at about 600 of 965 ps, the 2.1 energy figures and an SLVT leakage of
about 0.4 mW at TT. The findings of this review are numbered S1 to S3 within
this section and are not those of section 1. The following table gives each
finding, its severity, the fix and its cover. Runs 28 and 29 are the records
of 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - S1
     - high
     - The plan scaled the request and response port delays with the
       period, to 451 and 400 ps, which relaxes the specification's external
       delays of 530 and 470 ps. With 530 ps the acceptance cycle keeps
       435 ps (1,000 less 530 and 35), and the 2.0 path of about 514 ps
       would miss by 79 ps.
     - The port delays stay at 530 and 470 ps, and only the period, the
       crossing bound and the macro power change in the locked limits. The
       acceptance path is timed first and shortened in the RTL where its
       report shows (*SVC Specification*, section 17.3).
     - The top's sign-off setup at SS with the locked delays, +24.4 ps
       (run 30), and the acceptance path before and after its change,
       +13.9 to +31.1 ps at placement (run 28), and on the routed
       layouts +97.4 ps in 2.0 at 1.176 ns and +63.3 ps in 3.0 (run 30).
   * - S2
     - medium
     - Static drop follows energy per cycle times frequency. With an energy
       goal 5% above 2.1's, the top's 1.22% at 850 MHz becomes 1.22% x
       1.176 x 1.05 = 1.51% at 1 GHz, against its 1.5% share.
     - The energy goal is 3% above 2.1's. The drop is estimated at each
       level's placement with 3.53 mW macros, and the top's grid is
       strengthened before routing if it exceeds 1.35%. The limits' macro
       power is the specification's 3 mW scaled with frequency, 3.53 mW.
       Sign-off adds it to each macro instance's Liberty power, for the
       power and the IR drop alike, and counts each bank at the top at the
       power of its own run (P2 in section 7).
     - The IR check of both levels (bank 0.76%, top 1.40%) and the energy
       item of the targets check (58.5 and 476.3 pJ), both in run 30.
   * - S3
     - medium
     - The rows fill 192 of the die's 195 um height with the spine at its
       12 um limit, and four 105 um banks with their channels take 456 of
       495 um. A bank outline can therefore grow by about 2%, not the 5.8%
       up to its 8,000 um\ :sup:`2` goal, without moving the die's edges.
     - The bank's area at 1 GHz is measured at the first synthesis and
       placement, and the outlines are fixed then. A bank that needs more
       moves the die's outline within the die-area goals, and the pin plan
       and clock trunk are derived again.
     - The first placement's record (run 29, 52.4% at placement and 53.5%
       routed in the same 105.84 x 72.90 um outline) and the utilization
       and die-area checks.

The cover of S2 leaves one point open. The estimate at the top's placement
read 0.53%, below 1.35%, so the grid was kept. Sign-off's VSS drop on the
routed top is 1.40%, above 1.35%, because the estimate reads low
(*SVC Specification*, section 17.6), and the grid was not strengthened in
release 3.0. The drop stays within the top's 1.5% share.

7. Findings on the release 3.1 plan
===================================

The plan for release 3.1 (a clock gate on each array macro clock pin, valid
enables on the bank pipeline's data registers and recovery of the top's hold
cells, with both levels laid out again from sources at 1 GHz) was reviewed
against the requirements before any work began. Its energy, IR, hold-cell
and area figures were computed again from the 3.0 records, the kit's macro
Liberty and the sign-off command's help, and the array wrapper's cases were
worked through the gated clocks. The following were found sound: 5.38 pJ a
cycle of clock energy per macro, 55% of a bank's energy, and about 4.04 pJ a
bank after gating at 0.25 reads and 0.25 writes a cycle. The wrapper still
equals the withdrawn array under gated clocks for a read and a write of one
row in one cycle (the macro's result is replaced by the forwarded write
data), for back-to-back updates to one row, for the reset sweep, whose write
gate opens every cycle, and for the read-data select registers, which load
only with a read. The read gate's enable is about two gates after the bank's
input register, with roughly +300 ps left at SS. The die and bank outlines
hold at 53.5% utilization, with about 37 um\ :sup:`2` of headroom before
54%. The review did not check the clock gates' setup and hold values at each
corner, the hand-off views, or the equivalence checker's treatment of macro
clock pins. The following table gives each finding, its severity, the fix
and its cover; runs 31 to 34 record the covers' results.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - P1
     - high
     - Sign-off counts each pin's internal energy at both clock edges and
       adds ``power.macro_mw`` to each macro instance. A bank's 58.5 pJ a
       cycle is then 32.3 pJ of macro clock pins in the stand-in view
       (6 macros, 2 pins, 2 edges, 1.345 pJ), 0.8 pJ of macro leakage,
       21.2 pJ of the added 3.53 mW per macro and about 4.3 pJ of standard
       cells. Gating the macro clocks alone leaves about 30.3 pJ a bank and
       250.7 pJ at the top, 52% and 53% of 3.0's, so a goal of 70% of the
       total energy is met by the stand-in view and the register work is
       never judged.
     - The goal is on the standard cells' energy,
       ``(power_mw - macro_power_mw) * period_ns``, and the macros' Liberty
       energy is reported apart as an estimate on the stand-in view. The
       documents state the idle cycle's floor of about 22 pJ a bank, the
       added 21.2 pJ and the leakage.
     - The standard cells' energy goal in both levels' configurations
       (``[[goal]]``), and the breakdown tables of the first 3.1 run record
       and of the release record.
   * - P2
     - medium
     - The IR check uses the same per-instance power as the power check, so
       in 3.0 a macro counts at about 5.5 + 3.53 = 9.0 mW and each bank at
       the top at its own run's 58.5 mW. Gating the macro clocks lowers the
       drops to about 0.39% in the bank and 0.74% at the top with no change
       to the cells or the grid. S2 in section 6, the README, the *SVC
       Specification* and the *SVC Integration Notes* said that the macro's
       Liberty energy is not used for the IR drop. No limit is broken,
       because a macro still counts at 3.53 mW or more.
     - The documents say what sign-off counts and give the part of each
       drop that comes from the stand-in's macro energy. The top's goal of
       at most 1.35% per rail stays.
     - The IR check of both levels in the release run, and the corrected
       *SVC Specification* (sections 3, 11, 17.1 and 17.6), *SVC
       Integration Notes* (section 9.3) and S2 in section 6.
   * - P3
     - medium
     - The project's clock gate is an ``ICGx1``, whose gated output allows
       46 fF and reaches about 230 ps of fall transition at SS with 23 fF.
       A macro clock pin is 25 fF against the macro view's default
       transition limit of 227 ps, and the three macros of one half stand at
       x of about 9, 44 and 79 um, so one gate per half would drive about
       86 fF. The bank's clock-tree script also moves every macro's
       ``rclk`` and ``wclk`` to a new buffer on the ungated tree, which
       would leave the gates without loads and clock every macro in every
       cycle again.
     - One gate per macro clock pin, twelve in a bank, each beside its macro
       and followed by the macro clock buffer that the flow adds today. The
       clock-tree script hangs each gate where it hangs that buffer now.
     - Sign-off's slew and capacitance checks, equivalence at the macro
       clock pins, the macro line of the power breakdown, and the macro
       clock insertion reported at SS and FF.
   * - P4
     - medium
     - By the targets check's classes the top went from 105 scan-link,
       1,102 port-path and 524 other hold cells in 2.0 to 277, 278 and
       1,403 in 3.0. The check counts a port-path cell only when it traces
       back to a pin through buffers and delay cells, so cells placed after
       the first gate moved to other. The real rise is 172 cells on scan
       links and 55 on port and other paths together. Removing all 55 still
       leaves 1,903 against a total goal of 1,731, and a goal of 690 other
       can be met by moving cells ahead of the first gate with no change in
       count.
     - The goals are 2.0's by class: at most 105 on scan links, 1,626 on
       port and other paths together and 1,731 in total. The trace covers
       the top's scan stitch order and lockup latches.
     - The hold-cell item of the targets check on the 3.1 top.
   * - P5
     - low
     - The wake, write-through and output queues are already behind clock
       gates in 3.0, and the pipeline's ``in_word``, read, row and result
       registers load every cycle, so they have no enable for a gate to
       use. Only ``forward_data_q``, the select registers and the top's
       ``bus1_word`` load under an enable. ``in_word`` loads the request bus
       shared by the eight banks, so about seven of eight of its loads serve
       other banks.
     - Valid enables go on the bank's input register, from its own bank
       select, and on the pipeline's data registers, which are then gated
       with any synchronous reset kept in the gate's enable. The saving is
       judged against the standard cells' 4.3 pJ.
     - The bank's standard cells' energy goal, the locked testbench,
       mutants on the new enables, and equivalence.

8. Findings on the release 4.0 plan
===================================

The plan for release 4.0 (a derivative of 3.1 whose banks hold twelve
``fakeregfile_64x64`` macros, four deep by three wide, with the function,
ports and limits of 3.1) was reviewed against the requirements before any
work began. Its area, channel, routing, power and IR figures were computed
again from the 3.1 records, the bank's floorplan and clock-tree scripts and
the kit's macro views, and the wrapper's cases were worked through the new
depth. The following were found sound: the macro views (8.36 x 28.0 um, 208
signal pins on M4 along one edge, the 128x64's delay, clock energy and
leakage), a bank of about 127 x 79 um at 53%, a die of about 570 x 218 um
with an aspect of 2.6, about 150 nets leaving a pair against about 300 free
M5 tracks over its macros, 49 to 50 mW a bank and about 400 mW for the
block, static drops of about 0.65% in a bank and 1.2% at the top, and the
read cycle's extra 2:1 against +365.9 and +380.6 ps at SS. The review did not
check the gate-enable and hold figures of the 24 macro clock gates, the reach
of the spare groups into the channels, or flat timing across the wider die.
The following table gives each finding, its severity, the fix and its cover;
runs 35 to 40 record the covers' results.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - Q1
     - medium
     - The plan gave each pair channel (W - 102.5) / 6 um and left out the
       two 1.0 um macro halos and the top's 10 um bank step. Below a width
       of 121.6 um no cell fits between end caps in a channel, and from
       about 128 um the top's channels jump to 10 to 12 um and the die's
       aspect passes 2.8. A 2.1 um row span is shorter than the 2.88 um M5
       strap pitch, so a channel row could miss a rail.
     - The bank's width is fixed at 127 um by a setting of the derivative,
       and its M5 straps take the pairs' period over seven pitches (2.973 um)
       with one pair in the middle of each channel. The first stage of the
       depth mux is kept whole by synthesis so that it stands in the channel.
     - Run 38 (floorplan, congestion map and channel contents), sign-off's
       placement and grid checks on the derivative's bank, and the floorplan
       check's utilization and orientation items.
   * - Q2
     - medium
     - The bank's floorplan paired macros by the net on ``wdata_in[0]``,
       which joins four macros in the derivative, and would have placed six
       of twelve; the clock-tree script expected 12 gates.
     - A column is the macros on one write-data net, its macros are paired
       in row order, and the pair and gate counts come from each design's
       settings. Release 3.1 is rebuilt from the head and compared.
     - Run 35 (byte-identical 3.1 rebuilds), run 40 (the release rebuild),
       and sign-off's macro and placement checks on the derivative's bank.
   * - Q3
     - low
     - The locked array lockstep list names the 3.1 wrapper and its macro
       model, so it cannot test the derivative's wrapper.
     - The derivative has a list of its own with its wrapper, its 64x64
       model, the locked array model and its bench, and CI runs it beside
       the locked one.
     - Run 37 and the derivative's CI lockstep step.
   * - Q4
     - high
     - The locked bench preloads ``u_array.u_mem_h0_c0`` to ``u_mem_h1_c2``
       for rows 0 to 127, names that the derivative does not have.
     - The derivative's bench is a copy of the locked bench in which only
       the start-state fill changes; its record gives the diff, and a
       wrapper without same-row forwarding fails it.
     - Run 37 (5 x 200,000 cycles and the planted fault) and the
       derivative's array fault in its bank configuration.
