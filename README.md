# SVC: synchronization-variable cache of a GPU L2 slice

The synchronization-variable cache keeps the semaphores and flags of one GPU
L2 slice so that waiting warps sleep instead of polling. Two request ports
(valid/ready, 128 bits) are hashed onto eight hardened bank partitions
(`svc_bank`). Each bank holds a direct-mapped array of 256 rows (tag, 32-bit
value, 128-bit bitmap of waiting SMs), performs the atomic (from release 1.1
also ACQUIRE, a semaphore's decrement or wait in one request), registers
waits and queues wakes. The top (`svc_top`) merges the results onto two
response ports, a credit-based wake port and a write-through port to the L2
data pipeline. It is built on ASAP7 with a register ring on its own clock
behind a boundary-scan TAP, and runs the core clock `clk` at 1 GHz
(1.000 ns) from release 3.0.

The project builds two designs from one set of sources. The product of
record (release 3.1's design) builds each bank's array from six
`fakeregfile_128x64` macros. The derivative (`make VARIANT=64x64`, first
released as 4.0) builds it from twelve `fakeregfile_64x64` macros, four deep
by three wide, for a memory list whose two-port arrays stop at 64 rows; its
function, ports, latency, modes and limits are those of the product
(specification, section 19). Release 4.1 lays out both designs from sources
whose write-through queue merges an update into the youngest queued entry of
its index alone (interface specification, section 6.4).

The sign-off is the installed `signoff` command: only its SIGNOFF PASS counts
as signed off. The tools of each step are listed in `tools/README.rst`.

| Product (`svc_top`, 488.7 x 207.4 um) | Derivative (`svc_top_64x64`, 568.8 x 225.7 um) |
|---|---|
| ![the product after routing](doc/img/svc_top.png) | ![the derivative after routing](doc/img/svc_top_64x64.png) |

## Release 4.1: both designs after the write-through mend

The following table gives the targets of both designs, with each design's
figures of release 4.1 beside release 3.1's, which set several of the
derivative's goals. The figures come from the sign-off and own checks of
run 41 on the layouts that run 42, the release run, rebuilds. Every figure
that rests on the macros' typical-only view (slack, power, energy, IR) is an
estimate.

| Figure | Goal | Release 3.1 (run 34) | Product, 4.1 | Derivative, 4.1 |
|---|---|---|---|---|
| Setup at SS: bank, top, flat (func; shift) | at least 0 at 1.000 ns | +91.2, +49.0, +44.9 ps (flat func only) | +69.2, +41.8, +49.1; +313.1 ps | +41.8, +30.1, +31.7; +301.4 ps |
| Hold at FF: bank, top, flat (func; shift) | at least 0 | +15.1, +2.6, +6.5 ps (flat func only) | +16.0, +10.4, +10.3; +10.3 ps | +14.8, +11.8, +14.8; +14.8 ps |
| Standard cells' energy per cycle at TT, `(power_mw - macro_power_mw) * period_ns`: bank, top's own | at most 2.85, 8.90 pJ (product's own goals 3.41, 8.26) | 2.48, 7.74 pJ | 2.26, 7.69 pJ | 2.34, 7.92 pJ |
| Macros' Liberty energy per cycle, a bank (stand-in view) | reported | 3.39 pJ | 3.39 pJ | 4.16 pJ |
| Total energy per cycle in the workload: bank, top | reported | 27.1, 224.1 pJ | 26.8, 222.3 pJ | 48.9, 398.8 pJ |
| Energy of an idle cycle: bank, block | reported | 23.9, 195.6 pJ | 23.6, 193.8 pJ | 45.7, 369.9 pJ |
| Static drop: bank; top, VSS and VDD | within 1.5%; top at most 1.35% | 0.36%; 0.65%, 0.60% | 0.36%; 0.66%, 0.58% | 0.55%; 1.05%, 1.07% |
| Bank utilization; spine and channels; die aspect | 53% within one point; at most 12 um; 2.2 to 2.8 | 53.7%; 11.88 and 3.7 um; 2.38 | 53.6%; 11.88 and 4.2 um; 2.36 | 53.7%; 11.88 and 2.99 um; 2.52 |
| Die area: bank, top | derivative at most 10,500 and 132,000 um2 | 7,716, 100,310 um2 | 7,716, 101,337 um2 | 10,150, 128,388 um2 |
| Hold cells: bank; top's scan link, port and other, total | 3.0's 289, 2.0's 105, 1,626, 1,731; derivative not above 3.1's | 435; 96, 1,193, 1,289 | 468, pending; 86, 712, 798 | 621, pending; 115, 2,086, 2,201, pending |
| Edges over capacity at the end of the top's global route | 0 | 1 | 3, pending | 1, pending |
| SLVT share: bank, top's own cells, block | at most 28% | 0.47%, 11.02%, 2.48% | 0.18%, 10.52%, 2.14% | 0.30%, 15.81%, 3.40% |
| Skew among the top's own `clk` registers at SS | at most 60 ps | 46.0 ps | 43.6 ps | 44.2 ps |
| Latency and throughput in the workload | 9 cycles; 2.0 operations and 1.0 wake a cycle | met | met | met |
| Read cycle at SS: read address, read data (known risk) | reported | +365.9, +380.6 ps | +382.5, +371.3 ps | +311.1, +260.4 ps |
| Array clock insertion at SS, macro clock pins (rclk, wclk) | reported | 231.4 ps | 233.3, 219.4 ps | 243.1, 219.5 ps |

The derivative's bank draws 48.86 mW in the workload: 42.36 mW is the 3.53 mW
that sign-off adds to each of its twelve macros, 4.16 mW the macros' Liberty
power, and 2.34 mW its standard cells (product: 26.82 mW, 21.18, 3.39 and
2.26). Power by group and kind and the idle figures of both designs are in
run 42 and the integration notes. The array clock insertion comes from a
timing session of run 41's own on the routed banks, not from sign-off.

## What is closed and what is open

Closed in release 4.1 (commit b786fe5, run 42): a clean checkout's
`make signoff` gives SIGNOFF PASS with `--release` and the lock compared on
`svc_bank` and `svc_top`, and on the derivative's `svc_bank_64x64` and
`svc_top_64x64`; the own checks pass on both designs (flat timing at SS and
FF in the functional and the shift mode, the scan shift through all 46
chains, no unknown control output or clock-gate enable after reset, the
array clock pins each through a gate of its own, and the targets check,
whose pending targets stay within their rows' bounds); the locked testbench
passes at `+period_ns=1.000` on each design's RTL and routed netlists with
2.0 operations and 1.0 wake a cycle at latency 9; the directed merge test
passes on both designs and fails on the queue of release 4.0 and on every
mutant of the youngest-entry selection tried; the gate-enable mutants of
both designs are all caught; CI passes on commit 7152d49 (19 steps).


Missed, and not on the pending list:

- Both: no signed-off mode times `scan_en`. It is held low in the
  functional mode and high in shift; timed against `clk` at its 4 ns budget
  it would reach the `ring_clk` scan flip-flops as a crossing, whose bound of
  one core period a 4 ns input delay cannot meet. The layout constraints of
  both levels time it at its budget within the 10 ns shift period
  (integration notes, section 7.2).

Open, on the pending list (`tb/pending`), each held to its figure as a bound:

- Product: a bank holds 468 hold cells against 3.0's 289
  (`target-bank-hold-cells`), and the top's global route ends 3 edges over
  capacity (`target-top-overflow`); the attempts are in runs 29, 32 and 41.
- Derivative: a bank holds 621 hold cells against 3.1's 435
  (`target-bank-hold-cells-64x64`), the top 2,201 against 3.1's 1,289
  (`target-top-hold-cells-64x64`), and the top's global route ends 1 edge
  over capacity (`target-top-overflow-64x64`); the attempts are in runs 39
  and 41. Detailed routing is clean at every level.
- Both: two of the four mutant proofs of `make check-mutants` stay undecided
  (`check-mutants-settings-seen`, `check-mutants-ring-capture`).

Known weaknesses: the macro figures rest on the stand-in view; the idle
energy comes from a 358-cycle window of the locked bench's ring run, since
the bench has no idle run, and that window was not re-derived for the
mended sources; the locked array lockstep bench compares read data only in
the cycle after a read, so the derivative's lockstep adds a check of read
data held between reads; the derivative's second depth-mux stage stands
where the placer puts it, in the channels; the protocol models merge into the
oldest queued entry of an index, which holds only while their merging
setting is constant, as it is in every model run; DRC runs on sign-off's
drawn sample of windows.

## Releases

Each release is named by its commit. The release datasheet,
`doc/releases.rst`, gives the targets and results of each earlier release,
the paths that it changed, its release run and its open points.

| Release | Commit | `clk` | Release run |
|---|---|---|---|
| 4.1, both designs laid out again from sources whose write-through queue merges into the youngest entry of an index alone | b786fe5 | 1 GHz | run 42 |
| 4.0, the 64x64 derivative beside release 3.1, which is unchanged | 752a978 | 1 GHz | run 40 |
| 3.1, gated array clocks, valid enables, hold cells at the top traced to their causes | 005262b | 1 GHz | run 34 |
| 3.0, both levels laid out again from sources that hold the 2.1 hash | 9506b5a | 1 GHz | run 30 |
| 2.1, address bits 27 to 25 in the bank field, as an ECO on the routed 2.0 levels | 116b3a0 | 850 MHz | run 27 |
| 2.0, both levels laid out again from sources that hold ACQUIRE | 1659689 | 850 MHz | run 24 |
| 1.1, ACQUIRE as an ECO | e50f9ae | 850 MHz | runs 17 and 18 |
| 1.0 | 7dce733 | 850 MHz | run 15 |

Release 4.1 is the head: `make signoff` in a clean checkout with the
locked files beside it builds and signs off the product first and then the
derivative. Release 4.0 (752a978) is rebuilt and signed off the same way from
its own commit. The lock now holds the derivative's limits as well, so at
commit 005262b (release 3.1), which lacks them, sign-off's lock check fails.
That commit, and release 3.0's 9506b5a, are rebuilt in a clone with no locked
files beside it (`make signoff-build`) and their layouts compared with the
released ones. Every bench run of 3.x and 4.x, on RTL and on netlists, passes
`+period_ns=1.000` to the locked testbench, whose own default is 1.176 ns.

Releases 2.1 and 2.0 are rebuilt from their commits in a clone with no
locked files beside it: `git checkout 116b3a0`, then `make signoff-build
signoff-build-eco` for 2.1 (which rebuilds 2.0 on the way), or
`git checkout 1659689` and `make signoff-build` for 2.0 alone. Releases 1.1
and 1.0 are rebuilt likewise (`git checkout e50f9ae` or `7dce733`, then
`make signoff-build`, and for 1.1 `make signoff-build-eco` as well). Their
layouts are compared with the released ones rather than signed off again.

## Building and checking

The project needs the installed `signoff` command (the sign-off), the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.
The project's pending list is `tb/pending`. Every target below builds
release 3.1; with `VARIANT=64x64` it builds the derivative instead, in
`build/64x64/`, from the settings in `designs/64x64.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: macro corner factors, generated case lists, bench and mutants of the top's and the bank's configurations, the directed merge test, array lockstep, the bank's flow through placement with its checks, equivalence, early sign-off of both levels; then the derivative's bench, merge test, lockstep, bank flow with its checks and equivalence, and early sign-off |
| `make signoff` | release 3.1 and then the derivative: both levels from sources to GDS and hand-off views, each view read back, `signoff run --release` on the bank and then on the top, the own checks |
| `make model` | the two protocol models (Debian's `rumur`), six runs, outside CI; `make model-mutants` switches off each design rule |
| `make checks` | flat timing in both modes, scan shift, X after reset, the array clock pins behind their gates, and the targets that sign-off does not measure (SLVT share, spares and their clock gates, hold cells by class, clock skew and span, energy per cycle, global-route edges, IR split, die aspect) |
| `make check-merge` | the directed test of write-through merges at the top's ports, with merging turned off and on by ring passes (in CI) |
| `make check-cases` | the generated case lists rebuilt and compared with `tests/cases` byte for byte |
| `make gds-bank`, `make gds-top` | the layouts in `build/` |
| `make views` | hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF slow and fast, SDC by mode), each read back once |
| `make check-views` | the readback alone, on what `build/views/` holds |
| `make paths` | worst paths and the specification's known-risk paths of each level, from the sign-off's layout |
| `make ir-estimate` | static IR drop of each level at placement, with 3.53 mW macros and the last sign-off's power; a relative figure only; fails above 1.35% at the top |
| `make check-mutants` | proofs from reset on the mutant survivors (about 40 minutes, outside CI), and the mutants of every clock gate enable (`make check-mutant-gates`, 4 minutes, 6 with `VARIANT=64x64`) |
| `scripts/power_breakdown.py build/signoff/LEVEL --macro-mw 3.53 --period-ns 1.0` | a level's sign-off power by group and kind (at the top add `--bank-report build/signoff/svc_bank/report.json`; for the derivative add `--macro-cell fakeregfile_64x64`) |
| `signoff run signoff/svc_bank_idle.toml --only power --out DIR` | the power of an idle window of the bench's ring run (also `svc_top_idle.toml`, which counts the banks at their workload power, and the derivative's `svc_bank_64x64_idle.toml` and `svc_top_64x64_idle.toml`) |
| `make macro-corners` | the array macros' corner factors from the kit's flip-flops |

`build/` is made by the flow; link it to a cache folder if you like.

## Documents

The specification, interface, integration notes, design-review record and
release datasheet are in `doc/`. Run records are in `runs/`.
