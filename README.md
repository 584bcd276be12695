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
and the run that made it (run records in `runs/`). Every figure comes from the
layouts built from commit 76cfc2d: the bank signed off in run 06 and the top
in run 07, both with SIGNOFF PASS. The macro timing rests on the kit's
typical-only view, so every slack, power and IR figure is an estimate.

| Target | Limit | svc_bank | svc_top |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps | >= 0 | +134.2 ps (run 06) | +82.0 ps (run 07); flat +41.1 ps |
| Hold at FF (SS) | >= 0 | +12.8 ps (+41.5 ps) (run 06) | +12.1 ps (+34.5 ps) (run 07); flat +12.1 ps (+34.4 ps) |
| Clock skew / port registers to mean, clk at SS | sign-off window (58.8 ps) | 23.7 ps / 14.9 ps (run 06) | 140.1 ps / 12.7 ps (run 07) |
| Clock insertion at SS, mean at the port registers | none | clk 233.1 ps, ring_clk 156.8 ps (run 06) | clk 463.4 ps, ring_clk 511.5 ps (run 07) |
| Response latency, every request | <= 10, identical | 9 cycles, min = max (bench, run 06) | same (run 07) |
| Sustained ops, two ports to different banks | 2.0 per cycle | 2.0 (bench workload) | same |
| Sustained wakes | 1.0 per cycle | 1.0 (bench workload) | same |
| Partition utilization | 53% | 52.4% (run 06) | n/a |
| Channels between partitions, spine included | <= 12 um | n/a | 3.7 um, spine 11.88 um (run 07) |
| SLVT share | <= 28% | 0% (run 06) | 0% (run 07) |
| Routing layers | M1-M6 / M7, M8-M9 power | M2-M6 | to M7, grid to M9 |
| Static IR drop per rail | 1.5% + 1.5% | 1.01% VSS, 0.59% VDD (run 06) | 1.37% VSS, 1.18% VDD (run 07); 2.38% in all |
| DRC / LVS | no class beyond stock | pass / pass (run 06) | pass / pass (run 07) |
| Power at TT, workload | none | 49.6 mW (run 06) | 403 mW (run 07) |
| Coverage, lines / branches | >= 90% | 100% / 100% (602 / 265 points, run 07) | same |
| Cells | about 19,000 / 14,000 | 12,068 placed | 26,085 placed (122,629 in all) |

The block has about 123,000 placed cells against the specification's estimate
of 166,000. The wake-queue depth was set to 8, the top of its range, to come
nearest the estimate; no logic was added to reach a size (run 01).

## What is closed and what is open

Both levels are signed off: the sign-off command gave SIGNOFF PASS on every
check of `svc_bank` (run 06) and of `svc_top` (run 07), in both modes and at
every corner. The project's own checks pass on the same layouts: flat timing
of the top with all eight banks on extracted parasitics, the scan shift
through all 46 chains, no unknown control output after reset in RTL and in
the synthesized netlists, and the targets above that sign-off does not
measure. The array wrapper matches the withdrawn 256x192 array cycle for
cycle in a lockstep random simulation of 200,000 cycles with 16% same-row
cycles (`make ci-array`). No item is pending, and the project has no `signoff/pending` list.

`make signoff` rebuilt both levels from a clean checkout of commit 4822cb0
and passed every step (run 08). Both levels' sign-off runs gave the figures
recorded in runs 06 and 07 again, digit for digit, so the figures in the
table above stand for that rebuild too.

**RTL freeze** is declared at commit 76cfc2d (run 06). Later RTL changes need
a reason from a report, a review or a failing test.

Open points and known weaknesses:

- The top's global route ends with 1,515 gcell edges over their adjusted
  capacity, all with free tracks, at the spine where the channels meet it.
  Detailed routing is clean, but the margin is small (run 07).
- Each mutant draw has one survivor that, by reasoning but without a proof,
  no output shows: a bank's settings seen register reset to 1 (the settings
  load two cycles early, while the ports are still not ready), and the first
  stage of the ring-side acknowledge synchronizer reset to 1 (an extra load
  of the ring-domain copy while the TAP is held in Test-Logic-Reset, which
  the acknowledge of the next snapshot request overwrites before any
  Capture-DR can follow). Both are described in run 06.
- The macro timing, power and IR figures rest on the array's typical-only
  view and are estimates.
- DRC ran on a drawn sample of the die's windows (36 of 88 in the bank, 206
  of 1,029 at the top), as the sign-off command does.

## Building and checking

The project needs the installed `signoff` command (the sign-off), the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants, array lockstep, the bank's flow through placement with its checks, equivalence, early sign-off of both levels |
| `make signoff` | both levels from sources to GDS, `signoff run` on each, then the own checks |
| `make model` | the two protocol models (Debian's `rumur`), outside CI |
| `make checks` | flat timing, scan shift, X after reset and the specification's targets |
| `make gds-bank views-bank`, `make gds-top` | the layouts and hand-off views in `build/` |

`build/` is made by the flow; link it to a cache folder if you like.

## Documents

The specification, interface, integration notes and design-review record are
in `doc/`. Run records are in `runs/`.
