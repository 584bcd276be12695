.. ============================================================================
.. 13_macro_corners_bank.rst : the bank re-closed on the macro corner factors
.. ============================================================================

=========================================================
Run 13: the bank re-closed on the macro's corner factors
=========================================================

Until this run the typical-only view of ``fakeregfile_128x64`` was derated by
0.90 and 1.10 at every corner. The kit's own flip-flops move far more than
that between corners: their clock-to-output at SS is 1.35 to 1.59 times the
TT value, and at FF 0.67 to 0.79 times. The constraints now take the macro's
factors from the kit's ``DFFHQN`` tables (specification, section 8), and
apply them by the corner that each session times. At SS the macro's 218 ps
clock-to-output counts as 380 ps and its 50 ps setup and hold as 93 and
113 ps. At FF the clock-to-output counts as 132 ps early.

The sign-off timing of the run 06 layout was first repeated with the new
constraints (``--only timing``, commit 86f3f2b). It passed with the same
worst slacks, +134.2 ps setup at SS and +12.8 ps hold at FF, because no
worst path of either check touches a macro. Its ``sdc`` check notes the
derate above 2.0 (the SS hold check) and passes. The bank was then rebuilt
from synthesis on the new constraints (commit df19da0) and signed off
whole.

Hold margin
===========

A first rebuild (commit 4c386ce) raised the hold repair margin from 17 to
30 ps, to widen the +12.8 ps of run 06. Hold at FF rose to +25.0 ps at the
layout's own route report, but the bank took 3,521 hold buffers instead of
438. Of those, 3,311 drive a scan input: the thinnest hold paths of the bank
are scan links, a flip-flop's output straight into its neighbour's scan
input, and about 3,200 of them lie between 17 and 30 ps at FF. Utilization
went to 54.73%, past the 54% that the own targets check allows a placed
bank, and setup at route fell from +142.6 to +119.8 ps. The margin went back
to 17 ps (commit df19da0).

Sign-off
========

The sign-off of the rebuilt bank gave the following lines.

::

    PASS  slack        36 of 36 items passed
    PASS  sdc          23 of 23 items passed
            note: constraints/svc_macro_derate.tcl:44: derating factor greater than 2.0.
    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/common/svc_sync.sv:17: bit 0 of a constant
            inverted in 'if (rst) begin', in the logic of u_ring.u_ring_sync.capture_q
    PASS  goals        1 of 1 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS svc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goal on the die area (7,804.6 um2 against at most 8,000) and the two
planted faults of the own checks (the array wrapper without same-row
forwarding, and a cut scan link) ran for the first time. The run was made
with ``--record``.

The following table gives the worst slack of each clock group, in ps, for
run 06's layout under the old derates, the same layout under the corner
factors, and the rebuilt bank. TT and the shift mode's groups follow the same
pattern (the shift mode's hold is the same set of scan links).

.. list-table::
   :header-rows: 1

   * - Check, corner, group
     - Run 06
     - Run 06 layout, factors
     - Run 13
   * - setup SS, clk
     - +134.2
     - +134.2
     - +138.3
   * - setup SS, ring_clk
     - +5478.4
     - +5478.4
     - +5472.4
   * - setup SS, crossings (max delay)
     - +975.1
     - +975.1
     - +972.6
   * - setup FF, clk
     - +288.8
     - +288.8
     - +288.3
   * - hold SS, clk
     - +41.5
     - +41.5
     - +37.3
   * - hold SS, ring_clk
     - +58.5
     - +58.5
     - +48.4
   * - hold FF, clk
     - +12.8
     - +12.8
     - +13.7
   * - hold FF, ring_clk
     - +20.5
     - +20.5
     - +17.0

The macro's own paths move as the factors say. The worst path launched by a
macro (read data through the depth mux into the row register) went from
+731.9 to +607.2 ps at SS, and the worst path into a macro's address pins from
+600.9 to +515.3 ps. At FF the macro read data keeps +94.4 ps of hold and the
address pins +67.6 ps, under the hold check of 1.10 times 50 ps; at SS, under
2.252 times 50 ps, the macro inputs keep more than 80 ps.

Worst paths
===========

The paths below come from ``make paths-bank`` on this run's layout, which
re-times sign-off's exported layout with sign-off's parasitics and matched
every endpoint slack of sign-off's reports. Launch is the input delay or the
clock-to-output of the first register or macro. Levels count every cell of
the data path, of which "ao" are and-or gates and "buf" buffers and
inverters. Cell and wire delays are summed along the path, and skew is the
capture clock minus the launch clock.

::

    func, SS setup
    #  slack  start     end                  launch    lvl  ao  buf   cell  wire   skew
    1  138.3  req0_sel  u_input.in_word[23]  in 700.0    4   1    3  227.5  11.5  -42.3
    2  139.5  req0_sel  u_input.in_word[21]  in 700.0    4   1    3  226.8  10.8  -42.3
    3  140.4  req0_sel  u_input.in_word[18]  in 700.0    4   1    3  225.5  10.7  -42.7
    4  140.4  req0_sel  u_input.in_word[20]  in 700.0    4   1    3  225.6  11.0  -42.3
    5  140.6  req0_sel  u_input.in_word[19]  in 700.0    4   1    3  225.6  10.3  -42.8

    func, FF hold
    #  slack  start                       end                            launch    lvl  ao  buf  cell  wire  skew
    1   13.7  u_ring.counter[1][1]        u_ring.snapshot[17]/SI         reg 39.1    0   0    0   0.0   0.1  16.1
    2   14.1  u_wt.g_entry[3].value[18]   u_wt.g_entry[1].value[2]/SI    reg 39.4    0   0    0   0.0   0.3  17.8
    3   14.2  u_wake.word[23]             u_wt.g_entry[1].index[3]/SI    reg 38.5    0   0    0   0.0   0.2  15.6
    4   15.5  u_wt.g_entry[0].tag[16]     u_wt.g_entry[1].tag[22]/SI     reg 38.7    0   0    0   0.0   0.3  15.4
    5   15.6  u_wake.g_entry[6].data[27]  u_wake.g_entry[4].data[34]/SI  reg 41.6    0   0    0   0.0   0.5  19.7

    func, SS hold
    #  slack  start                        end                           launch    lvl  ao  buf  cell  wire  skew
    1   37.3  u_wake.g_entry[7].data[140]  u_wt.transit_index[10][6]/SI  reg 93.2    0   0    0   0.0   0.5  46.8
    2   44.5  u_pipe.read_tag[0]           u_pipe.row_tag[0]             reg 82.2    1   0    1  16.5   0.2  44.5
    3   45.3  u_wake.g_entry[4].data[137]  u_wake.tail[3]/SI             reg 98.3    0   0    0   0.0   0.5  44.6
    4   46.0  u_pipe.read_operand[28]      u_pipe.row_operand[28]        reg 80.7    1   0    1  20.3   0.4  43.1
    5   47.6  u_pipe.row_follows           u_pipe.row_data[32]/SI        reg 65.8    0   0    0   0.0   0.3  38.1

    shift, SS setup (the crossings, timed as max delay)
    #  slack  start                    end                               launch     lvl  ao  buf  cell  wire  skew
    1  972.6  u_ring.settings_ring[0]  u_ring.count_enable               reg 88.4     2   1    1  83.7   0.3     -
    2  973.8  u_ring.settings_ring[1]  u_ring.coalesce_enable            reg 86.8     2   1    1  84.1   0.3     -

The setup limit of the bank is its input budget. The top takes 700 ps of the
1,176 ps period to bring a request to the bank's pin, and ``req0_sel`` then
fans out through an inverter of fanout 41 to the 128 bits of the input word
register. The hold limit is the scan links at FF.

Known risks
===========

The specification names three timing risks. Two of them lie inside the bank
and are given here at SS setup and FF hold; the third, the request crossing
the block, is given with the top in its own run record.

::

    risk          check     slack  sign-off  start                        end                              launch     lvl  ao  buf   cell  wire   skew
    bypass        setup SS  201.2     201.2  u_atomic.result_value[1]     u_atomic.result_value[16]        reg 124.0   22  14    5  757.1   4.9  -41.4
    atomic        setup SS  214.3     201.2  u_pipe.row_follows           u_atomic.result_value[16]        reg 77.8    23  14    6  789.2   5.6  -42.1
    read_address  setup SS  515.3     515.3  u_input.in_word[37]          u_array.u_mem_h1_c2/raddr_in[2]  reg 116.9    3   0    2  336.6  23.7  -62.4
    read_data     setup SS  607.2     285.6  u_array.u_mem_h0_c0          u_pipe.row_data[45]              mac 380.0    2   2    0  147.6   3.6   10.8
    read_row      setup SS  285.6     285.6  u_atomic.result_index[6]     u_pipe.row_data[45]              reg 104.5   11   5    4  660.5  22.4  -43.5
    bypass        hold FF    54.2      41.7  u_atomic.result_tagword[30]  u_atomic.result_tagword[30]      reg 41.5     2   1    1   26.6   0.2   21.2
    atomic        hold FF    23.8      23.8  u_pipe.row_warp[0]           u_atomic.result_warp[0]          reg 38.8     1   0    1    6.7   0.1   17.0
    read_address  hold FF    67.6      67.6  u_input.in_word[27]          u_array.u_mem_h0_c1/raddr_in[0]  reg 43.6     2   0    1   66.4  13.8   -3.0
    read_data     hold FF    94.4      52.4  u_array.u_mem_h0_c1          u_pipe.row_data[111]             mac 132.1    1   1    0   15.9   0.3   50.4

The atomic with the bypass of value and bitmap into the next operation on the
same entry is the tightest path between registers, at +201.2 ps: 22 cells, of
which 14 are and-or gates of the bypass select and the adder, with 757 ps of
cell delay against 5 ps of wire. The read cycle, with the depth mux and the
address fanout to all six macros, keeps +515.3 ps on the address side and
+607.2 ps on the read data, which now starts with the macro's 380 ps at SS.
The row register's worst path (+285.6 ps) is the forwarding compare of the
result index, not the macro.

Hold buffers
============

The bank holds 513 of the kit's delay cells (325 HB1, 132 HB2, 55 HB3, 1
HB4, 33.5 um2, 1.6% of the cell area). Traced to the pins that they feed, 144
sit on scan links, 180 directly before a data pin and 189 before a logic
input on a path to a data pin, nearly all of them on the request and grant
paths from the bank's pins, whose minimum input delay is zero. No hold
buffer feeds a macro input. They cost setup on the worst path of the bank,
which ends in a delay cell (HB3, 79.4 ps at SS) on the input word register's
data pin, because the same pin needs the delay for hold at FF.

Figures
=======

The following table compares the rebuilt bank with run 06. Slack, power and
IR drop rest on the macro's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 13
   * - synthesized cells
     - 9,892
     - 9,687
   * - placed cells
     - 12,068
     - 11,929
   * - utilization
     - 52.42%
     - 52.17%
   * - setup at SS / hold at FF (ps)
     - +134.2 / +12.8
     - +138.3 / +13.7
   * - hold at SS (ps)
     - +41.5
     - +37.3
   * - IR drop, VSS (%)
     - 1.01
     - 1.02
   * - power at TT, workload (mW)
     - 49.6
     - 49.6
   * - wire length (um)
     - 97,480
     - 94,557
   * - die area (um2)
     - 7,804.6
     - 7,804.6

Synthesis read the new constraints too and gave 205 fewer cells. No cause
was traced beyond the changed macro derates in its timing.

Not run here: the top on the new bank views (next run), and the flat timing
of both levels. DRC read the sign-off command's sample of 36 of the 88
windows.
