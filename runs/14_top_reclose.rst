.. ============================================================================
.. 14_top_reclose.rst : the top re-closed on the new bank and straps
.. ============================================================================

=================================================================
Run 14: the top re-closed on the new bank views and result straps
=================================================================

This run rebuilt the top from synthesis on the bank of run 13, with the
banks' views derated by the cells' 5% instead of 10% (commit 82b9c55) and
with the narrowed M7 straps over the result pins of run 12. The views hold
each corner's own arcs of the bank's port registers and clock tree, and no
port path of the bank passes an array macro: in the bank only ``clk`` reaches
the macros' clock pins, and the timing model carries no derate of its own, so
the 10% that stood for the macros' typical view does not apply to them.

First build
===========

The first build (commit 4f1e145, then e31b432 for the narrowed straps) routed
clean with 20 gcell edges over adjusted capacity at global route. Its flat
timing with all eight banks failed.

::

    FAIL  check-flat-timing  SS setup: WNS -6.7 ps, TNS -15.6 ps, 104 drivers without parasitics

The failing path runs from ``rsp1_ready`` through the response queue's
pop logic into ``u_east.u_rsp1_queue.write_ptr_q[3]``. Its capture clock
arrives at 409.8 ps at SS, 80 ps ahead of the register that the port budgets
count from (489.8 ps), and the path carries five buffers that hold repair
placed at the clock-tree stage. At sign-off of this route the path keeps
+97.9 ps of hold at FF, so those buffers are not needed now. The top's own
worst setup was +39.4 ps, and the flat session counts the port budgets from
a later register still (535.6 ps). A whole sign-off of this layout, kept as
a trial, passed every check but two: its figures were off the record of run
07 (setup +44.0 ps against +82.0 ps), and the planted flat-timing fault could
not run, since its clean copy failed.

Fix
===

The top's setup repair now aims at 60 ps at the clock-tree stage and 50 ps
at global route, and hold repair keeps the same setup margin (commit
705e5b7). A layout build takes about 70 s at 4 threads, so the change was
judged on a full build to routing in its own folder, and then rebuilt in
place. The build is repeatable: both gave the same figures.

Sign-off
========

The sign-off of the rebuilt top, with ``--record``, gave the following lines.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 31 (all): rtl/bank/svc_bank_ring.sv:74: the value after
            'settings_seen <= 1'b0;' inverted, in the logic of g_bank[2].u_bank.u_ring.settings_seen
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS svc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The four planted faults of the own checks (flat timing, scan shift, X after
reset and the layout's targets) and the goal on the die area (99,368 um2
against at most 102,000) ran for the first time at the top.

The following table gives the worst slack of each clock group, in ps, for
run 08 (run 07's layout), the first build and this run. TT and the shift
mode follow the same pattern.

.. list-table::
   :header-rows: 1

   * - Check, corner, group
     - Run 08
     - First build
     - Run 14
   * - setup SS, clk
     - +82.0
     - +44.0
     - +95.1
   * - setup SS, ring_clk
     - +846.3
     - +849.9
     - +851.8
   * - setup SS, crossings (max delay)
     - +372.5
     - +351.3
     - +368.9
   * - setup FF, clk
     - +343.1
     - +282.1
     - +326.3
   * - hold SS, clk
     - +34.5
     - +42.6
     - +41.9
   * - hold FF, clk
     - +12.1
     - +11.0
     - +13.5
   * - hold FF, ring_clk
     - +20.8
     - +19.2
     - +21.3

Worst paths
===========

The paths below come from ``make paths-top`` on this run's layout. At the top
a bank's output pin counts as a macro launch, from the bank's view.

::

    func, SS setup
    #  slack  start                         end                              launch     lvl  ao  buf   cell   wire   skew
    1   95.1  g_bank[7].u_bank/wt_word[12]  u_east.u_wt_fifo.out_word[12]    mac 493.6   10   2    5  491.7  140.0   95.5
    2   99.7  req0_valid                    u_port_in.bus1_sel[5]            in 530.0    12   2    6  421.4    2.5  -70.4
    3  100.8  req0_valid                    u_port_in.held_sel_q[7]          in 530.0    12   1    7  410.0    2.9  -70.2
    4  100.9  rsp0_ready                    u_east.u_rsp0_queue.out_word[0]  in 530.0    11   1    9  404.8   12.3  -74.6
    5  107.6  req0_valid                    u_port_in.bus1_sel[7]            in 530.0    13   2    7  402.6    2.4  -70.0

    func, FF hold
    #  slack  start                                      end                                            launch    lvl  ao  buf  cell  wire  skew
    1   13.5  u_east.u_rsp1_queue.g_entry[4].word_q[20]  u_east.u_rsp1_queue.g_entry[10].word_q[20]/SI  reg 37.0    0   0    0   0.1     -  41.8
    2   14.2  u_east.u_rsp0_queue.g_entry[9].word_q[23]  u_east.u_rsp0_queue.g_entry[5].word_q[23]/SI   reg 82.0    0   0    0   0.0   0.1  77.2
    3   14.4  u_east.u_wt_fifo.g_entry[1].word_q[53]     u_east.u_wt_fifo.g_entry[4].word_q[55]/SI      reg 39.0    0   0    0   0.1     -  42.6
    4   14.7  u_east.u_rsp0_queue.g_entry[3].word_q[21]  u_east.u_rsp0_queue.g_entry[7].word_q[21]/SI   reg 36.8    0   0    0   0.1     -  39.8
    5   14.7  u_east.u_rsp0_queue.g_entry[9].word_q[17]  u_east.u_rsp0_queue.g_entry[0].word_q[17]/SI   reg 37.9    0   0    0   0.1     -  41.4

    func, SS hold
    #  slack  start                                      end                                           launch    lvl  ao  buf  cell  wire  skew
    1   41.9  u_mid_row1/mid_wt_word_q[48]               u_mid_row1/mid_wake_word_q[172]/SI            reg 60.1    0   0    0   0.0   0.1  64.9
    2   42.8  u_mid_row0/mid_rsp1_word_q[26]             u_mid_row0/mid_rsp1_word_q[15]/SI             reg 60.9    0   0    0   0.0   0.1  67.6

The worst setup path carries a bank's write-through word from bank 7 along
the east lane, with 140 ps of wire, into the write-through FIFO's output
register. The request ports follow within 12 ps: 530 ps of the period is the
specification's input budget, 12 levels of the hash and bank compare take
421 ps, and the port register's clock arrives 70 ps ahead of the reference.
Hold is limited by scan links in the east region's queues, as in the bank.

Known risks
===========

The third risk of the specification, the request crossing the block within
the latency, is given here in its stages, at SS setup and FF hold, from
``make paths-top``. The first two risks lie inside the bank (run 13).

::

    risk        check     slack  sign-off  start                         end                                     launch     lvl  ao  buf   cell  wire    skew
    port_input  setup SS   99.7      99.7  req0_valid                    u_port_in.bus1_sel[5]                   in 530.0    12   2    6  421.4   2.5   -70.4
    bus_west    setup SS  399.6     399.6  u_port_in.bus1_word[62]       g_bank[5].u_bank/req1_word[62]          reg 98.5     4   0    4  345.0  49.8  -200.1
    bus_mid     setup SS  459.6     459.6  u_port_in.bus1_word[63]       u_mid_spine.east1_word[63]              reg 84.7     5   0    5  424.3  81.5   -55.5
    bus_east    setup SS  417.5     417.5  u_mid_spine.east1_word[62]    g_bank[3].u_bank/req1_word[62]          reg 135.4    3   0    3  251.5  60.2  -217.8
    lane_west   setup SS  297.5     297.5  g_bank[1].u_bank              u_mid_row0/mid_rsp1_word_q[5]           mac 476.3    5   1    4  370.3  35.2    95.9
    lane_east   setup SS  190.9     148.4  u_mid_row1/mid_wt_word_q[53]  u_east.u_wt_fifo.out_word[53]           reg 92.3    12   2    7  672.1  89.7   -71.3
    port_input  hold FF    73.1      20.2  req1_data[46]                 u_port_in.bus1_sel[3]                   in 0.0       6   1    3  156.6   0.9    63.6
    bus_west    hold FF   102.8      50.8  u_port_in.bus0_sel[0]         g_bank[0].u_bank/req0_sel               reg 82.0     1   0    1   27.6   0.5  -103.5
    bus_east    hold FF   120.1      41.4  u_mid_spine.east0_sel[2]      g_bank[6].u_bank/req0_sel               reg 80.6     3   0    3   73.3   0.3   -96.2

The request reaches the far banks in two cycles, through the mid-block
register, with at least +399.6 ps in each, and the bank adds +138.3 ps at its
input register (run 13). The tightest stage of the crossing is the port
register itself, +99.7 ps.

What limits the clock
=====================

At SS the worst path of each level is set by a budget fixed in picoseconds:
the bank's 700 ps input budget and the top's 530 ps input budget, then the
east lane from the far bank. The tightest path between registers inside the
block is the bank's atomic with its bypass (+201.2 ps, 22 cells of logic
against 5 ps of wire). If the block had to go faster, the first change would
move the hash and bank compare out of the acceptance cycle into the spare
latency cycle (9 cycles against the limit of 10), which frees about 420 ps
at the top's request ports. The atomic stage would then set the period near
975 ps, and going below that needs a faster adder or the next value computed
ahead of the bypass select.

Hold buffers
============

The top holds 5,380 hold buffers (3,601 BUFx2 and 1,778 BUFx4, 444 um2,
12.0% of the top's cell area), against 5,082 in run 07. Traced to the pins
that they feed, 3,142 sit on scan links, 1,337 directly before a data pin,
664 before an output port, 14 before a bank pin and the rest before logic
inputs. Hold repair now keeps the setup margin of its stage, so it no
longer pads the request and ready ports' paths that are near their setup
limit.

Figures
=======

The following table compares the top with run 07. Slack, power and IR drop
rest on the array's typical-only view inside the banks and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 14
   * - synthesized cells
     - 11,862
     - 11,896
   * - placed cells
     - 26,085
     - 26,404
   * - setup at SS / hold at FF (ps)
     - +82.0 / +12.1
     - +95.1 / +13.5
   * - IR drop, VSS (%)
     - 1.37
     - 1.38
   * - power at TT, workload (mW)
     - 403
     - 403
   * - wire length (um)
     - 1,017,238
     - 985,657
   * - gcell edges over adjusted capacity at global route
     - 1,515
     - 23, all with free tracks
   * - die area (um2)
     - 99,368
     - 99,368

Own checks
==========

The own checks ran on this layout and passed.

::

    PASS  check-flat-timing  SS setup: WNS 41.0 ps, TNS 0.0 ps, 104 drivers without parasitics
    PASS  check-flat-timing  SS hold: WNS 36.3 ps, TNS 0.0 ps, 104 drivers without parasitics
    PASS  check-flat-timing  FF hold: WNS 14.1 ps, TNS 0.0 ps, 104 drivers without parasitics
    PASS  check-scan  svc_top: 46 chains, 35174 flip-flops, 987 shift cycles, 0 failing
    PASS  check-xprop  synthesized netlists: 1192 core and 133 ring samples, 0 unknown
    PASS  check-targets  channels     top: widest channel 11.880 um
    PASS  check-targets  ir_split     svc_bank 1.02% + svc_top 1.38% = 2.40% of the supply

The flat check now reads both levels' hand-off netlists and SPEF (``make
views``), all of whose readbacks passed, and counts 104 drivers without
parasitics, all without a load.

Global route
============

The global route ends with 23 gcell edges over adjusted capacity by one
track each, and the router reports free tracks on every one. The tightest
area is 103% of what detailed routing can fill, and no part of the die is
above 100%. Six are the M7 edges at the strip edges that run 12 describes
(capacity 1, two result wires). Eight lie at the east mouth of the spine
(x = 449 to 457 um, capacities of 21 to 27 tracks), three in the spine at
x = 68 and 233 um, and six in the result strips (capacities of 21 to 26
tracks). Detailed routing left no violation. This remainder is
listed as open.

Not run here: the hand-off SDC readback at TT. DRC read the sign-off
command's sample of windows.
