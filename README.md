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
for 850 MHz, with a register ring on its own clock behind a boundary-scan TAP.

![svc_top after routing: eight banks in two rows along the spine, result strips on M7 over them](doc/img/svc_top.png)

## Targets and results

Release 1.1 adds ACQUIRE (opcode 12: take one unit of a semaphore, or wait at
0) as an ECO on the routed bank of release 1.0; the top is that of 1.0 with
eight ECO banks. The table gives each target of the specification against
the figure measured for release 1.1 and the run that made it (run records in
`runs/`), with release 1.0's figure where it differs. Run 16 signed off the
ECO bank and the top with it (both SIGNOFF PASS); 1.0's figures come from
runs 13 and 14. The array macros have typical-only views, derated to each
corner by factors from the kit's flip-flops (specification, section 8), so
every slack, power and IR figure is an estimate.

| Target | Limit | svc_bank | svc_top |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps | >= 0 | +96.0 ps (run 16; 1.0: +138.3 ps, run 13) | +95.1 ps (run 16, as 1.0); flat +41.0 ps |
| Hold at FF (SS) | >= 0 | +13.7 ps (+37.1 ps) (run 16; 1.0: +37.3 ps at SS) | +13.5 ps (+41.9 ps) (run 16, as 1.0); flat +14.1 ps (+36.1 ps) |
| Port skew to the mean, at SS | sign-off window (58.8 ps) | clk 10.2 ps, ring_clk 1.4 ps (run 16) | clk 13.6 ps, ring_clk 67.8 ps (window 500 ps) (run 16) |
| Clock insertion at SS, mean at the port registers | none | clk 210.0 ps, ring_clk 145.8 ps (run 16) | clk 465.5 ps, ring_clk 508.1 ps (run 16) |
| Largest skew of any clock | none | 22.9 ps (run 16) | 139.3 ps (run 16) |
| Response latency, every request | <= 10, identical | 9 cycles, min = max, ACQUIRE included (RTL and routed netlists, run 16) | same |
| Sustained ops, two ports to different banks | 2.0 per cycle | 2.0, with contended semaphores in the mix (run 16; 1.0: run 10) | same |
| Sustained wakes | 1.0 per cycle | 1.0 (run 16; 1.0: run 10) | same |
| Array wrapper against the withdrawn array | no mismatch | 0 in 5 x 200,000 cycles, 15.9% same-row (run 09, unchanged by the ECO) | n/a |
| ECO: cells added / removed / resized / moved, nets rerouted | 240 / 2 / 32 / 0, 430 | 219 / 2 / 9 / 0, 427 (run 16) | 0 / 0 / 0 / 0, 0 (run 16) |
| Partition utilization | 53% | 52.5% (run 16; 1.0: 52.2%) | n/a |
| Die area (goal) | 8,000 / 102,000 um2 | 7,804.6 um2 (outline of 1.0) | 99,368 um2 (layout of 1.0) |
| Channels between partitions, spine included | <= 12 um | n/a | 3.7 um, spine 11.88 um (run 14) |
| SLVT share | <= 28% | 0% (run 16) | 0% (run 16) |
| Routing layers | M1-M6 / M7, M8-M9 power | M2-M6 | to M7, grid to M9 |
| Global route overflow | none | 0 (run 13; the ECO routes incrementally) | 23 edges by one track, all with free tracks (run 14) |
| Static IR drop per rail | 1.5% + 1.5% | 1.02% (run 16) | 1.39% (run 16); 2.40% in all |
| DRC / LVS | no class beyond stock | pass / pass (run 16) | pass / pass (run 16) |
| Power at TT, workload | none | 49.7 mW (run 16) | 404 mW (run 16; 1.0: 403 mW) |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 100% on the patched RTL (run 17) | 96.7% / 100%, the top's draw over both levels (run 18; 93.3% in run 17) |
| Cells, placed | none (planned 19,000 / 14,000) | 12,146 (1.0: 11,929) | 26,404 (123,572 in all) |

The block has about 124,000 placed cells against the plan's estimate of
166,000, with every function in place; the specification's section 2 gives
the reasons. No logic was added to reach a size.

![svc_bank after the ECO: the new cells in red beside the atomic stage, upsized registers in blue](doc/img/svc_bank_eco.png)

## What is closed and what is open

The ACQUIRE change now stands in the sources (`rtl/`, `model/`, `tb/`), and
the ECO flow of release 1.1 has left the main line; commit e50f9ae keeps it.
Release 2.0 lays out both levels again from these sources; until its runs
are recorded below, the figures in this section are those of release 1.1.

Both levels of release 1.1 are signed off at the release bars, in both modes
and at every corner (runs 16 and 17), and release 1.0 stays buildable and signed off as it was: `make`
rebuilds the 1.0 databases from the unchanged sources, and the ECO starts from
the routed 1.0 bank. The ECO configurations freeze the bank's ports, pins,
pin order, outline, clock tree and placement and the top's netlist,
placement and base layers against their 1.0 layouts. The ECO bank is proved
equal to the synthesized patched RTL and to the patched RTL. The own checks
pass on the ECO layouts: flat timing of the top with all eight ECO banks on
the 1.1 hand-off views, the scan shift through all chains, no unknown control
output after reset, and the targets that sign-off does not measure. Each own
check has a planted fault in both releases' configurations. The protocol
models cover ACQUIRE with its release and L2 path (`make model`, 6 runs,
no error), and each of the change's three rules switched off gives a
counterexample. No item is pending, and the project has no
`signoff/pending` list.

Open points and known weaknesses:

- The ECO moved the bank's longest path from the atomic's bypass (+201.2 ps
  in 1.0, +118.6 ps now) to the rebuilt expected-value compare ahead of the
  1.0 decode (+96.0 ps, run 16). 23 of the 32 row_expected registers that
  start it keep SDFHx1, since no site beside them is free.
- Each mutant draw has one survivor that run 11 could not close. A bank's
  settings seen register reset to 1 changes state only in the three cycles
  after a core reset, when no event or merge can meet it, but the
  equivalence checker gave no answer on it (`make check-mutants` fails on
  that proof). The first stage of the ring-side acknowledge synchronizer
  reset to 1 shows at `ring_tdo`, but only in the counter fields of a read
  whose snapshot overlaps a core reset, which the interface leaves without
  meaning, so no test can catch it.
- The bench's L2 stands in for the poll-and-CAS fallback of an ACQUIRE that
  gets NOT_RESIDENT with one step that decrements a copy that is not 0; the
  message model checks the fallback itself.
- The top's global route ends with 23 gcell edges over their adjusted
  capacity by one track each, all with free tracks (run 14). Detailed routing
  is clean.
- Hold at FF is thin on scan links at both levels (+13.7 and +13.5 ps); a
  30 ps repair margin in the bank would take 3,000 more delay cells and break
  the utilization target (run 13).
- The readback of the hand-off views has been run on the 1.0 views; the 1.1
  views are read by flat timing and by both ECO sign-offs.
- Six directed case files of release 1.1 (`tests/cases/acquire_*.hex` and
  `wt_entries.hex`) were first written with short scripts that were not
  kept, and are maintained by hand (runs 16 and 18).
- The macro timing, power and IR figures rest on the array's typical-only
  view and are estimates.
- DRC ran on a drawn sample of the die's windows, as the sign-off command
  does.

## Releases

Each release is named by its commit.

**Release 1.1** (ACQUIRE as an ECO) is commit e50f9ae. A clean checkout of
it, with the locked limits beside it, built with `make signoff`, rebuilt
release 1.0 and the ECO from sources to GDS and hand-off views, passed
`signoff run --release` on all four configurations with the lock compared,
and passed the own checks of both releases (run 17, 88 minutes). Its DEFs
equal those of runs 13, 14 and 16 byte for byte. CI passed on the same commit
in a clean clone with an empty home folder (9 steps, 10 minutes 47 seconds).

    SIGNOFF PASS svc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS svc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS svc_top_eco: 32 passed; not applicable: antenna, rebuilt
    8 passed, 0 failed

The ECO top's mutant draw in run 17 left a new survivor in the write-through
queue. Commit acd72c5 adds a bench case that catches it, and both ECO
configurations passed `signoff run --release` again with it, the lock beside
them (run 18). Later commits change only documents and records.

**Release 1.0** is commit 7dce733. A clean checkout of it, built with
`make signoff`, rebuilt both levels from sources to GDS and hand-off views,
passed `signoff run --release` on each level and passed every own check
(run 15). Its layouts are equal, file for file, to those of runs 13 and 14.

    SIGNOFF PASS svc_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS svc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    4 passed, 0 failed

The clean checkout had no copy of the locked limits beside it, so its lock
check had nothing to compare. The same release runs on the same layouts with
the lock beside them passed it too: `SIGNOFF PASS svc_bank: 30 passed` and
`SIGNOFF PASS svc_top: 31 passed` (run 15). Release 1.0's figures are those
of runs 13 and 14.

## Building and checking

The project needs the installed `signoff` command (the sign-off), the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: macro corner factors, bench and mutants of the top's and the bank's configurations, array lockstep, the bank's flow through placement with its checks, equivalence, early sign-off of both levels |
| `make signoff` | both levels from sources to GDS and hand-off views, `signoff run --release` on each, the own checks |
| `make model` | the two protocol models (Debian's `rumur`), six runs, outside CI; `make model-mutants` switches off each design rule |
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
