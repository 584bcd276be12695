# SVC: synchronization-variable cache of a GPU L2 slice

The synchronization-variable cache keeps the semaphores and flags of one GPU
L2 slice so that waiting warps sleep instead of polling. Two request ports
(valid/ready, 128 bits) are hashed onto eight hardened bank partitions
(`svc_bank`). Each bank holds a direct-mapped array of 256 rows (tag, 32-bit
value, 128-bit bitmap of waiting SMs) built from six `fakeregfile_128x64`
macros, performs the atomic (from release 1.1 also ACQUIRE, a semaphore's
decrement or wait in one request), registers waits and queues wakes. The top
(`svc_top`) merges the results onto two response ports, a credit-based wake
port and a write-through port to the L2 data pipeline. It is built on ASAP7
with a register ring on its own clock behind a boundary-scan TAP. Release 3.0
runs the core clock `clk` at 1 GHz (1.000 ns), for a part paired with
8.0 Gb/s HBM; releases 1.0 to 2.1 ran it at 850 MHz. Release 2.1 added
address bits 27 to 25 to the bank field, as an ECO on the routed 2.0 layouts;
release 3.0 lays out both levels again from sources that hold that hash.

The sign-off is the installed `signoff` command: only its SIGNOFF PASS counts
as signed off. The tools of each step are listed in `tools/README.rst`.

![svc_top after routing: eight banks in two rows along the spine, result strips on M7 over them](doc/img/svc_top.png)

## Release 3.1: gated array clocks, power and hold cells at 1 GHz

Release 3.1 lays out both levels again from sources at 1 GHz, with function,
ports, pin sides, latency, modes, clock, port delays and the locked limits
of 3.0. Each of a bank's twelve array macro clock pins has its own clock
gate, opened only by its half's read or write enable; the bank's input,
read, row and result registers and the forwarded write data load only with
a valid operation, behind clock gates, and so do the top's eastbound
request words in the spine. The top's hold cells were traced to their causes
and fixed there: the request-word registers are clocked 15 ps ahead of the
rest, the wake port registers keep their synthesized size, and each
synchronizer's two stages stay together in a chain (specification, section
18; runs 31 to 33).

The following table gives the targets of 3.1 against the figures of 3.0. The
3.1 figures come from run 34, the release run of commit 005262b: the
sign-off of both levels and the own checks, on layouts byte-identical to
those of runs 32 and 33; the idle figures come from the window runs on
those layouts. Every figure that rests on the macros' typical-only view
(slack, power, energy, IR) is an estimate.

| Figure | Goal | 3.0 (runs 30, 31) | 3.1 |
|---|---|---|---|
| Setup at SS, bank / top / flat | >= 0 at 1.000 ns | +78.4 / +24.4 / +21.5 ps | +91.2 / +49.0 / +44.9 ps |
| Hold at FF, bank / top / flat | >= 0 | +15.5 / +11.8 / +13.7 ps | +15.1 / +2.6 / +6.5 ps |
| Standard cells' energy per cycle at TT, `(power_mw - macro_power_mw) * period_ns` | bank <= 3.41 pJ (80% of 3.0), top's own <= 8.26 pJ | 4.26 / 8.26 pJ | 2.48 / 7.74 pJ |
| Macros' Liberty energy per cycle, a bank (stand-in view) | reported | 33.07 pJ | 3.39 pJ |
| Total energy per cycle in the workload, bank / top | reported | 58.5 / 476.3 pJ | 27.1 / 224.1 pJ |
| Energy of an idle cycle, bank / block | reported | 57.8 / 467.2 pJ | 23.9 / 195.6 pJ (a bank's floor: 21.95 pJ of added power and macro leakage) |
| Static drop of the top, VSS / VDD | <= 1.35% | 1.40% / 1.29% | 0.65% / 0.60%, of which about 0.08% from the stand-in macros' Liberty power |
| Static drop of a bank | reported | 0.76% | 0.36% (about 0.05% from the stand-in) |
| Hold cells at the top: scan link, port and other, total | <= 105, 1,626, 1,731 | 277, 1,681, 1,958 | 96, 1,193, 1,289 |
| Hold cells in a bank | <= 289 | 289 | 435, pending |
| Die area of the top; bank utilization | <= 100,321 um2; 53% +- 1 | 100,321 um2; 53.5% | 100,310 um2; 53.7% |
| Edges over capacity at the end of the top's global route | 0 | 3 | 1, pending |
| SLVT share: bank, top's own cells, block | <= 28% | 0.17%, 12.09%, 2.53% | 0.47%, 11.02%, 2.48% |
| Skew among the top's own `clk` registers at SS | <= 60 ps | 33.1 ps | 46.0 ps |
| `clk` insertion at the port registers at SS, bank / top | reported | 216.3 / 453.6 ps | 235.9 / 440.0 ps |

Power by group and kind, the idle window, the known-risk and gate-enable
paths and the array clock insertion before and after are in runs 31 to 34.
In a bank's 27.05 mW, 21.18 mW is the 3.53 mW that sign-off adds to each
macro and 3.39 mW the macros' Liberty power, which now follows their reads
and writes; registers draw 1.08 mW (3.0: 2.36) and the clock network 1.16
mW (1.43).

## What is closed and what is open

Closed in 3.1 (commit 005262b, run 34): a clean checkout's `make signoff`
gives SIGNOFF PASS with `--release` and the lock compared on `svc_bank` (30
passed) and `svc_top` (31 passed), and CI passes (10 steps, 8 minutes); the
own checks pass (flat timing at SS and FF, the scan shift through all 46
chains, no unknown control output or clock-gate enable after reset, the
array clock pins each through a gate of its own, and the targets check); the
locked testbench passes at `+period_ns=1.000` on the RTL and both routed
netlists with 2.0 operations and 1.0 wake a cycle at latency 9; each level's
netlist is equivalent to its RTL; the protocol models pass; the mutants of
every new gate enable are caught, and the array lockstep passes five seeds
of 200,000 cycles.

Open, on the pending list (`tb/pending`):

- A bank holds 435 hold cells against 3.0's 289 (`target-bank-hold-cells`).
  The gated stages clock direct register-to-register paths from different
  subtrees; three clock-tree attempts are in run 32.
- The top's global route ends one gcell edge over its adjusted capacity, by
  one track, with free tracks (`target-top-overflow`); detailed routing is
  clean. Attempts are in run 33.
- Two of the four mutant proofs of `make check-mutants` stay undecided
  (`check-mutants-settings-seen`, `check-mutants-ring-capture`).

Known weaknesses: the top's hold slack at FF is +2.6 ps (wake credit input),
thinner than 3.0's +11.8 ps, and its cause was not traced; the macro figures
rest on the stand-in view; the idle energy comes from a 358-cycle window of
the locked bench's ring run, since the bench has no idle run; DRC runs on
sign-off's drawn sample of windows.

## Releases

Each release is named by its commit. The release datasheet,
`doc/releases.rst`, gives the targets and results of each release, the
paths that it changed, its release run and its open points, except those
of release 3.1 above.

| Release | Commit | `clk` | Release run |
|---|---|---|---|
| 3.1, gated array clocks, valid enables, hold cells at the top traced to their causes | 005262b | 1 GHz | run 34 |
| 3.0, both levels laid out again from sources that hold the 2.1 hash | 9506b5a | 1 GHz | run 30 |
| 2.1, address bits 27 to 25 in the bank field, as an ECO on the routed 2.0 levels | 116b3a0 | 850 MHz | run 27 |
| 2.0, both levels laid out again from sources that hold ACQUIRE | 1659689 | 850 MHz | run 24 |
| 1.1, ACQUIRE as an ECO | e50f9ae | 850 MHz | runs 17 and 18 |
| 1.0 | 7dce733 | 850 MHz | run 15 |

Releases 3.1 and 3.0 are each rebuilt and signed off by `make signoff` in a
clean checkout of their commit (005262b, 9506b5a) with the locked files
beside it, since both were signed off against the same lock. Each builds its
own release alone. Every bench run of 3.x, on RTL and on netlists, passes
`+period_ns=1.000` to the locked testbench, whose own default is 1.176 ns.
The layouts repeat exactly: the release run of 3.1 gave DEFs of both levels
byte-identical to those of the working build they were recorded from.

Releases 2.1 and 2.0 are rebuilt from their commits in a clone with no
locked files beside it, since the lock that sign-off compares now holds the
3.0 limits (1.000 ns): `git checkout 116b3a0`, then `make signoff-build
signoff-build-eco` for 2.1 (which rebuilds 2.0 on the way), or
`git checkout 1659689` and `make signoff-build` for 2.0 alone. Their layouts
are compared with the released ones. Sign-off with the 3.0 lock beside them
fails its lock check, as it should. Release 2.0 was rebuilt so from commit
1659689 for run 30 (`make signoff-build`, 8 minutes), and sign-off's slack
check alone gave its recorded +158.86 and +97.44 ps of setup on the bank and
the top.

The lock that sign-off compared at 2.x held the 1.1 testbench, reference model
and test inputs, which the commits of 1.0 and 1.1 do not carry, so those
releases fail its lock check with today's lock beside them. They are rebuilt
from their commits in a clone with no lock beside it (`git checkout 7dce733`
or `e50f9ae`, then `make signoff-build`, and for 1.1 `make signoff-build-eco`
as well), and their layouts are compared with the released ones rather than
signed off again. Both were rebuilt so for release 2.0 (run 24), and their
slack, power and hold cells equal the released records.

## Building and checking

The project needs the installed `signoff` command (the sign-off), the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.
The project's pending list is `tb/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: macro corner factors, generated case lists, bench and mutants of the top's and the bank's configurations, array lockstep, the bank's flow through placement with its checks, equivalence, early sign-off of both levels |
| `make signoff` | release 3.1: both levels from sources to GDS and hand-off views, each view read back, `signoff run --release` on `svc_bank` and then on `svc_top`, the own checks |
| `make model` | the two protocol models (Debian's `rumur`), six runs, outside CI; `make model-mutants` switches off each design rule |
| `make checks` | flat timing, scan shift, X after reset, the array clock pins behind their gates, and the targets that sign-off does not measure (SLVT share, spares and their clock gates, hold cells by class, clock skew and span, energy per cycle, global-route edges, IR split) |
| `make check-cases` | the generated case lists rebuilt and compared with `tests/cases` byte for byte |
| `make gds-bank`, `make gds-top` | the layouts in `build/` |
| `make views` | hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF slow and fast, SDC by mode), each read back once |
| `make check-views` | the readback alone, on what `build/views/` holds |
| `make paths` | worst paths and the specification's known-risk paths of each level, from the sign-off's layout |
| `make ir-estimate` | static IR drop of each level at placement, with 3.53 mW macros and the last sign-off's power; a relative figure only (it read 2.4 to 2.6 times below sign-off on the 3.0 layouts); fails above 1.35% at the top |
| `make check-mutants` | proofs from reset on the mutant survivors (about 40 minutes, outside CI), and the mutants of every clock gate enable (`make check-mutant-gates`, 4 minutes) |
| `scripts/power_breakdown.py build/signoff/LEVEL --macro-mw 3.53 --period-ns 1.0` | a level's sign-off power by group and kind (at the top add `--bank-report build/signoff/svc_bank/report.json`) |
| `signoff run signoff/svc_bank_idle.toml --only power --out DIR` | the power of an idle window of the bench's ring run (also `svc_top_idle.toml`, which counts the banks at their workload power) |
| `make macro-corners` | the array macro's corner factors from the kit's flip-flops |

`build/` is made by the flow; link it to a cache folder if you like.

## Documents

The specification, interface, integration notes, design-review record and
release datasheet are in `doc/`. Run records are in `runs/`.
