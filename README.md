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

## Release 3.1

Release 3.1 lays out both levels again from sources at 1 GHz, with function,
ports, latency and limits unchanged, to take back energy and hold cells:
every array macro clock pin gets its own clock gate, the bank's input and
pipeline data registers load only with a valid operation, and the top's hold
cells are traced and fixed at their causes.

## What is closed and what is open (release 3.0)

Release 3.0 (run 30): both levels are laid out from sources to GDS and
hand-off views by `make signoff` in a clean checkout with the locked files
beside it, and `signoff run --release` gives SIGNOFF PASS on `svc_bank` and
`svc_top` at 1.000 ns with the lock compared. The own checks pass on both
layouts: flat timing of the top with all eight banks, the scan shift through
all 46 chains, no unknown control output after reset, and the targets that
sign-off does not measure, with two goals (three items) printed as OPEN
from the project's pending list (`tb/pending`). The locked testbench passes at
`+period_ns=1.000` on the RTL and on both routed netlists (sign-off's bench
and gate-level simulation), and each level's final netlist is equivalent to
its RTL.

Open points and known weaknesses of release 3.0:

- The top's global route ends with 3 gcell edges over their adjusted
  capacity by one track each, all with free tracks (2.0: 7). Four changes
  were tried (run 29); the taller result strips were kept. Detailed routing
  is clean. Pending as `target-top-overflow`.
- The top holds 1,958 hold cells against 2.0's 1,731; 1,403 of them are on
  paths that the check classes as other, above 2.0's bound of 690, and 945
  feed logic rather than a register pin, above 1.x's 237. Release 3.0 only
  reports hold cells by class; 2.0's bounds stay in the check so that the
  rise shows, and the row `target-top-hold-other` lists it. A trace of the
  routed netlist ends 495 of them at the request words' port registers and
  554 at AND5 and AO32 gates; no attempt was made to bring them down.
- The top's sign-off drop on VSS is 1.40%, within its 1.5% share but above
  the 1.35% at which its grid was to be strengthened. The grid was not
  strengthened, because the estimate at placement (`make ir-estimate`) read
  0.53%. That estimate reads low: sign-off takes its own layer and via
  resistances and draws each bank's whole current at the bank's middle,
  where the worst drop lies, while the estimate spreads it over the bank's
  supply pins. In the bank it also counts each macro at 3.53 mW alone,
  where sign-off counts the macro's Liberty power as well. It read 0.53%
  against 1.40% at the top and 0.32% against 0.76% in the bank, so it is
  only a relative figure.
- The top's setup slack at SS is +24.4 ps at sign-off and +21.5 ps flat. Its
  worst path is the wake credit input, which keeps 320 ps of the period
  after its 645 ps input delay, and the ready inputs come next at +40.7 ps;
  the acceptance path has +63.3 ps.
- The equivalence checker gives no answer on one mutant proof (the bank's
  settings seen register reset to 1), as in 2.x; pending as
  `check-mutants-settings-seen`.
- The protocol models (`make model`) and the mutant proofs
  (`make check-mutants`) were not run for 3.0, although the acceptance
  change touches the top's RTL; sign-off's bench, coverage, mutant draw and
  equivalence checks ran on it.
- The macro timing, power and IR figures rest on the array's typical-only
  view and are estimates. Sign-off counts each macro instance at its Liberty
  power plus 3.53 mW, for the power and the IR drop alike, and each bank at
  the top at the power of its own run. The stand-in view charges its clock
  energy on every edge whatever the enables, so most of a bank's 58.5 pJ a
  cycle comes from that view (specification, section 17.6).
- DRC ran on the sign-off command's drawn sample of windows.

## Releases

Each release is named by its commit. The release datasheet,
`doc/releases.rst`, gives the targets and results of each release, the
paths that it changed, its release run and its open points, except those
of release 3.0 above.

| Release | Commit | `clk` | Release run |
|---|---|---|---|
| 3.0, both levels laid out again from sources that hold the 2.1 hash | 9506b5a | 1 GHz | run 30 |
| 2.1, address bits 27 to 25 in the bank field, as an ECO on the routed 2.0 levels | 116b3a0 | 850 MHz | run 27 |
| 2.0, both levels laid out again from sources that hold ACQUIRE | 1659689 | 850 MHz | run 24 |
| 1.1, ACQUIRE as an ECO | e50f9ae | 850 MHz | runs 17 and 18 |
| 1.0 | 7dce733 | 850 MHz | run 15 |

Release 3.0 is rebuilt and signed off by `make signoff` in a clean checkout
of commit 9506b5a with the locked files beside it. It builds 3.0 alone.
Every bench run of 3.0, on RTL and on netlists, passes `+period_ns=1.000` to
the locked testbench, whose own default is 1.176 ns.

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
| `make signoff` | release 3.0: both levels from sources to GDS and hand-off views, each view read back, `signoff run --release` on `svc_bank` and then on `svc_top`, the own checks |
| `make model` | the two protocol models (Debian's `rumur`), six runs, outside CI; `make model-mutants` switches off each design rule |
| `make checks` | flat timing, scan shift, X after reset, and the targets that sign-off does not measure (SLVT share, spares and their clock gates, hold cells by class, clock skew and span, energy per cycle, global-route edges, IR split) |
| `make check-cases` | the generated case lists rebuilt and compared with `tests/cases` byte for byte |
| `make gds-bank`, `make gds-top` | the layouts in `build/` |
| `make views` | hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF slow and fast, SDC by mode), each read back once |
| `make check-views` | the readback alone, on what `build/views/` holds |
| `make paths` | worst paths and the specification's known-risk paths of each level, from the sign-off's layout |
| `make ir-estimate` | static IR drop of each level at placement, with 3.53 mW macros and the last sign-off's power; a relative figure only (it read 2.4 to 2.6 times below sign-off on the 3.0 layouts); fails above 1.35% at the top |
| `make check-mutants` | proofs from reset on the mutant survivors (about 40 minutes, outside CI) |
| `make macro-corners` | the array macro's corner factors from the kit's flip-flops |

`build/` is made by the flow; link it to a cache folder if you like.

## Documents

The specification, interface, integration notes, design-review record and
release datasheet are in `doc/`. Run records are in `runs/`.
