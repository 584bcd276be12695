# SVC: synchronization-variable cache of a GPU L2 slice

The synchronization-variable cache keeps the semaphores and flags of one GPU
L2 slice so that waiting warps sleep instead of polling. Two request ports
(valid/ready, 128 bits) are hashed onto eight hardened bank partitions
(`svc_bank`). Each bank holds a direct-mapped array of 256 rows (tag, 32-bit
value, 128-bit bitmap of waiting SMs) built from six `fakeregfile_128x64`
macros, performs the atomic, registers waits and queues wakes. The top
(`svc_top`) merges the results onto two response ports, a credit-based wake
port and a write-through port to the L2 data pipeline. It is built on ASAP7
for 850 MHz, with a register ring on its own clock behind a boundary-scan TAP.

![svc_top after routing: eight banks in two rows along the spine, result strips on M7 over them](doc/img/svc_top.png)

## Targets and results

The table gives each target of the specification against the figure measured
and the run that made it (run records in `runs/`). The bank's figures come
from run 13 and the top's from run 14, both SIGNOFF PASS, on the layouts of
release 1.0. The array macros have typical-only views, derated to each
corner by factors from the kit's flip-flops (specification, section 8), so
every slack, power and IR figure is an estimate.

| Target | Limit | svc_bank | svc_top |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps | >= 0 | +138.3 ps (run 13) | +95.1 ps (run 14); flat +41.0 ps |
| Hold at FF (SS) | >= 0 | +13.7 ps (+37.3 ps) (run 13) | +13.5 ps (+41.9 ps) (run 14); flat +14.1 ps (+36.3 ps) |
| Clock skew / port registers to mean, clk at SS | sign-off window (58.8 ps) | 22.9 ps / 10.2 ps (run 13) | 139.3 ps / 13.6 ps (run 14) |
| Clock insertion at SS, mean at the port registers | none | clk 209.9 ps, ring_clk 145.8 ps (run 13) | clk 465.5 ps, ring_clk 508.1 ps (run 14) |
| Response latency, every request | <= 10, identical | 9 cycles, min = max (RTL and routed netlists, run 10; release run 15) | same |
| Sustained ops, two ports to different banks | 2.0 per cycle | 2.0 (run 10; run 15) | same |
| Sustained wakes | 1.0 per cycle | 1.0 (run 10; run 15) | same |
| Array wrapper against the withdrawn array | no mismatch | 0 in 5 x 200,000 cycles, 15.9% same-row (run 09) | n/a |
| Partition utilization | 53% | 52.2% (run 13) | n/a |
| Die area (goal) | 8,000 / 102,000 um2 | 7,804.6 um2 (run 13) | 99,368 um2 (run 14) |
| Channels between partitions, spine included | <= 12 um | n/a | 3.7 um, spine 11.88 um (run 14) |
| SLVT share | <= 28% | 0% (run 13) | 0% (run 14) |
| Routing layers | M1-M6 / M7, M8-M9 power | M2-M6 | to M7, grid to M9 |
| Global route overflow | none | 0 (run 13) | 23 edges by one track, all with free tracks (run 14) |
| Static IR drop per rail | 1.5% + 1.5% | 1.02% VSS, 0.59% VDD (run 13) | 1.38% VSS, 1.22% VDD (run 14); 2.40% in all |
| DRC / LVS | no class beyond stock | pass / pass (run 13) | pass / pass (run 14) |
| Power at TT, workload | none | 49.6 mW (run 13) | 403 mW (run 14) |
| Coverage, lines / branches | >= 90% | 100% / 100% (run 14) | same |
| Cells, placed | none (planned 19,000 / 14,000) | 11,929 | 26,404 (121,836 in all) |

The block has about 122,000 placed cells against the plan's estimate of
166,000, with every function in place; the specification's section 2 gives
the reasons. No logic was added to reach a size.

## What is closed and what is open

Both levels are signed off at the release bars, in both modes and at every
corner, with the array macros' corner factors in their constraints. The own
checks pass on the same layouts: flat timing of the top with all eight banks
on the hand-off netlists and SPEF, the scan shift through all 46 chains, no
unknown control output after reset, the targets that sign-off does not
measure, and the array wrapper's lockstep comparison. Each own check has a
planted fault that sign-off's faults check runs; the IR split's fault runs in
`make check-faults`, because it reads the sign-off reports of the run in
progress. `make views` builds every hand-off view and reads each one back.
No item is pending, and the project has no `signoff/pending` list.

**RTL freeze** is declared at commit 76cfc2d (run 06). Later RTL changes need
a reason from a report, a review or a failing test.

Open points and known weaknesses:

- Each mutant draw has one survivor that run 11 could not close. A bank's
  settings seen register reset to 1 changes state only in the three cycles
  after a core reset, when no event or merge can meet it, but the
  equivalence checker gave no answer on it (`make check-mutants` fails on
  that proof). The first stage of the ring-side acknowledge synchronizer
  reset to 1 shows at `ring_tdo`, but only in the counter fields of a read
  whose snapshot overlaps a core reset, which the interface leaves without
  meaning, so no test can catch it.
- The top's global route ends with 23 gcell edges over their adjusted
  capacity by one track each, all with free tracks, at the spine's east
  mouth, the result strips and the spine (run 14). Detailed routing is clean.
- Hold at FF is thin on scan links at both levels (+13.7 and +13.5 ps); a
  30 ps repair margin in the bank would take 3,000 more delay cells and break
  the utilization target (run 13).
- The macro timing, power and IR figures rest on the array's typical-only
  view and are estimates.
- DRC ran on a drawn sample of the die's windows, as the sign-off command
  does.

## Release 1.0

Release 1.0 is commit 7dce733 (tag `v1.0`). A clean checkout of it, built with
`make signoff`, rebuilt both levels from sources to GDS and hand-off views,
passed `signoff run --release` on each level and passed every own check
(run 15). Its layouts are equal, file for file, to those of runs 13 and 14.

    SIGNOFF PASS svc_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    4 passed, 0 failed

The clean checkout had no copy of the locked limits beside it, so its lock
check had nothing to compare. The same release runs on the same layouts with
the lock beside them passed it too: `SIGNOFF PASS svc_bank: 30 passed` and
`SIGNOFF PASS svc_top: 31 passed` (run 15). Later commits change only documents and add one CI
step.

## Building and checking

The project needs the installed `signoff` command (the sign-off), the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: macro corner factors, bench and mutants, array lockstep, the bank's flow through placement with its checks, equivalence, early sign-off of both levels |
| `make signoff` | both levels from sources to GDS and hand-off views, `signoff run --release` on each, then the own checks |
| `make model` | the two protocol models (Debian's `rumur`), outside CI |
| `make checks` | flat timing, scan shift, X after reset and the specification's targets |
| `make gds-bank`, `make gds-top` | the layouts in `build/` |
| `make views` | hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF slow and fast, SDC by mode), each read back once |
| `make check-views` | the readback alone, on what `build/views/` holds |
| `make paths` | worst paths and the specification's known-risk paths of each level, from the sign-off's layout |
| `make check-faults` | planted faults that the own checks must catch (array forwarding, IR split) |
| `make check-mutants` | proofs from reset on the mutant survivors (about 40 minutes, outside CI) |
| `make macro-corners` | the array macro's corner factors from the kit's flip-flops |

`build/` is made by the flow; link it to a cache folder if you like.

## Documents

The specification, interface, integration notes and design-review record are
in `doc/`. Run records are in `runs/`.
