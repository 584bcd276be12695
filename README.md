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

The project builds two designs from one set of sources. Release 3.1, the
product of record, builds each bank's array from six `fakeregfile_128x64`
macros. The derivative of release 4.0 (`make VARIANT=64x64`) builds it from
twelve `fakeregfile_64x64` macros, four deep by three wide, for a memory list
whose two-port arrays stop at 64 rows; its function, ports, latency, modes
and limits are those of 3.1 (specification, section 19).

The sign-off is the installed `signoff` command: only its SIGNOFF PASS counts
as signed off. The tools of each step are listed in `tools/README.rst`.

| Release 3.1 (`svc_top`, 488.8 x 205.2 um) | Derivative (`svc_top_64x64`, 569.0 x 222.5 um) |
|---|---|
| ![release 3.1 after routing](doc/img/svc_top.png) | ![the derivative after routing](doc/img/svc_top_64x64.png) |

## Release 4.0: the 64x64 derivative

The following table gives the targets of the derivative with release 3.1's
figures beside them. Each figure names its design: the 3.1 column is
release 3.1's (run 34), the derivative column the derivative's, from the
sign-off and own checks of runs 38 and 39, on the layouts that run 40, the
release run, rebuilds. Every figure that rests on the macros'
typical-only view (slack, power, energy, IR) is an estimate.

| Figure | Goal of the derivative | 3.1 (run 34) | Derivative (runs 38, 39) |
|---|---|---|---|
| Setup at SS in both modes: bank, top, flat | at least 0 at 1.000 ns | +91.2, +49.0, +44.9 ps | +74.4, +55.4, +49.0 ps |
| Hold at FF in both modes: bank, top, flat | at least 0; the wake credit input's cause fixed | +15.1, +2.6 (wake credit input), +6.5 ps | +7.6, +9.2 (wake credit input, repaired on wired budgets), +11.4 ps |
| Standard cells' energy per cycle at TT, `(power_mw - macro_power_mw) * period_ns`: bank, top's own | at most 2.85, 8.90 pJ | 2.48, 7.74 pJ | 2.47, 7.95 pJ |
| Macros' Liberty energy per cycle, a bank (stand-in view) | reported | 3.39 pJ | 4.16 pJ |
| Total energy per cycle in the workload: bank, top | reported | 27.1, 224.1 pJ | 49.0, 399.9 pJ |
| Energy of an idle cycle: bank, block | reported | 23.9, 195.6 pJ | 45.8, 371.1 pJ (a bank's floor: 43.91 pJ of added power and macro leakage) |
| Static drop: bank; top, VSS and VDD | within the limits (1.5%); top at most 1.35% | 0.36%; 0.65%, 0.60% | 0.55%; 1.06%, 1.07% |
| Bank utilization; spine and channels; die aspect | 53% within one point; at most 12 um; 2.2 to 2.8 | 53.7%; 11.88 and 3.7 um; 2.38 | 53.5%; 11.88 and 2.99 um; 2.56 |
| Die area: bank, top | at most 10,500 and 132,000 um2 | 7,716, 100,310 um2 | 10,150, 126,583 um2 |
| Hold cells: bank; top's scan link, port and other, total | not above 3.1's | 435; 96, 1,193, 1,289 | 362; 123, 1,494, 1,617, pending |
| Edges over capacity at the end of the top's global route | 0 | 1 | 6, pending |
| SLVT share: bank, top's own cells, block | at most 28% | 0.47%, 11.02%, 2.48% | 0.18%, 12.49%, 2.63% |
| Skew among the top's own `clk` registers at SS | at most 60 ps | 46.0 ps | 67.8 ps, missed (the request words' tap leads by 29 ps) |
| Latency and throughput in the workload | 9 cycles; 2.0 operations and 1.0 wake a cycle | met | met, on the RTL and both routed netlists |
| Read cycle at SS: read address, read data (known risk) | reported | +365.9, +380.6 ps | +288.6, +284.0 ps |
| Array clock insertion at SS, macro clock pins | reported | 231.4 ps | 234.5 ps (rclk), 234.9 ps (wclk) |

The derivative's bank draws 48.99 mW in the workload: 42.36 mW is the 3.53 mW
that sign-off adds to each of its twelve macros, 4.16 mW the macros' Liberty
power, and 2.47 mW its standard cells (3.1: 27.05 mW, 21.18, 3.39 and 2.48).
Power by group and kind and the idle figures of both designs are in run 40
and the integration notes.

## What is closed and what is open

Closed in release 4.0 (commit 752a978, run 40): a clean checkout's
`make signoff` rebuilds release 3.1 with layouts byte-identical to run 34's
and gives SIGNOFF PASS with `--release` and the lock compared on `svc_bank`
and `svc_top`, and on the derivative's `svc_bank_64x64` and `svc_top_64x64`;
the own checks pass on both designs (flat timing at SS and FF, the scan shift
through all 46 chains, no unknown control output or clock-gate enable after
reset, the array clock pins each through a gate of its own, 24 in a
derivative bank, and the targets check), but for the derivative top's clock
skew below; the locked testbench passes at
`+period_ns=1.000` on each design's RTL and routed netlists with 2.0
operations and 1.0 wake a cycle at latency 9; the derivative's array
lockstep passes five seeds of 200,000 cycles and fails on its planted fault;
its gate-enable mutants are all caught; CI passes (17 steps).

Missed, and not on the pending list:

- Derivative: the top's own `clk` registers span 67.8 ps at SS against the
  goal of 60 ps (3.1: 46.0 ps), so the targets check fails on the released
  layout. All but the 256 request-word registers span 38.4 ps; their tap is
  led 15 ps at the fast corner to save hold cells and so leads by 29 ps at
  the slow one. Three layouts made after the release layout was fixed (run
  39) meet the goal, with the tap balanced at SS as in 3.1 (50.4 ps, 1,521
  hold cells, 22 edges over capacity) or led 5 or 10 ps at FF (54.9 ps,
  1,376 hold cells, 26 edges); none was signed off in this release.

Open, on the pending list (`tb/pending`):

- Derivative: the top holds 1,617 hold cells against 3.1's 1,289
  (`target-top-hold-cells-64x64`); the request words' input budgets take
  about 780 of them, and three attempts are in run 39.
- Derivative: the top's global route ends 6 gcell edges over capacity, by one
  track each, with free tracks (`target-top-overflow-64x64`); detailed
  routing is clean, and three attempts are in run 39.
- Release 3.1: a bank holds 435 hold cells against 3.0's 289
  (`target-bank-hold-cells`), and the top's global route ends 1 edge over
  capacity (`target-top-overflow`).
- Both: two of the four mutant proofs of `make check-mutants` stay undecided
  (`check-mutants-settings-seen`, `check-mutants-ring-capture`).

Known weaknesses: the macro figures rest on the stand-in view; the idle
energy comes from a 358-cycle window of the locked bench's ring run, since
the bench has no idle run; the locked array lockstep bench compares read data
only in the cycle after a read, so the derivative's lockstep adds a check of
read data held between reads; the derivative's second depth-mux stage stands
where the placer puts it, in the channels for 145 of its 192 cells; DRC runs
on sign-off's drawn sample of windows.

## Releases

Each release is named by its commit. The release datasheet,
`doc/releases.rst`, gives the targets and results of each earlier release,
the paths that it changed, its release run and its open points.

| Release | Commit | `clk` | Release run |
|---|---|---|---|
| 4.0, the 64x64 derivative beside release 3.1, which is unchanged | 752a978 | 1 GHz | run 40 |
| 3.1, gated array clocks, valid enables, hold cells at the top traced to their causes | 005262b | 1 GHz | run 34 |
| 3.0, both levels laid out again from sources that hold the 2.1 hash | 9506b5a | 1 GHz | run 30 |
| 2.1, address bits 27 to 25 in the bank field, as an ECO on the routed 2.0 levels | 116b3a0 | 850 MHz | run 27 |
| 2.0, both levels laid out again from sources that hold ACQUIRE | 1659689 | 850 MHz | run 24 |
| 1.1, ACQUIRE as an ECO | e50f9ae | 850 MHz | runs 17 and 18 |
| 1.0 | 7dce733 | 850 MHz | run 15 |

Release 3.1 is rebuilt and signed off from the head: `make signoff` in a
clean checkout with the locked files beside it builds 3.1 first, with final
DEFs byte-identical to those of its release run, and then the derivative.
The lock now holds the derivative's limits as well, so at commit 005262b
itself, which lacks them, sign-off's lock check fails. That commit, and
release 3.0's 9506b5a, are rebuilt in a clone with no locked files beside it
(`make signoff-build`) and their layouts compared with the released ones.
Every bench run of 3.x and 4.0, on RTL and on netlists, passes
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
