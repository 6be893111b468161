# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command.

Release 1.0 is signed off at both levels on commit 4d3a9da. Release 1.1 is a functional ECO on release 1.0's routed layouts that removes the two deviations of 1.0: the walk cache now keeps its victim state per set, and the `STATUS` applied flag rises at the end of a configuration update (see the Release 1.1 Notes and `runs/eco-1.1.rst`). Release 1.1 is **not signed off yet**: its state is given below.

![Routed top](runs/chitral_ptw.png)

## Releases

The repository holds no tags; each release is named by its commit.

| Release | Commit | Sign-off runs | Verdicts |
|---|---|---|---|
| 1.0 | 4d3a9da | `make signoff` from a clean clone, then `make release`, on 4d3a9da | SIGNOFF PASS at both levels in both (see `runs/signoff-final.rst`) |
| 1.1 | not yet released | whole slice run with `--record` on the layout of commit 52fa4be | SIGNOFF FAIL, clocks only (see below); the top is not yet run |

To build release 1.0, check out 4d3a9da and run `make all`. To build release 1.1, run `make all` on a later commit: it first builds release 1.0's flow of both levels into `build/release-1.0` from the 1.0 RTL (`make base`, which applies `rtl/release-1.0.diff` to a copy of `rtl/`), then patches the routed 1.0 databases (`make eco-slice`, `make eco-top`) and runs the final stages, views and GDS on the patched ones.

## Sign-off of release 1.1

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. Each level's configuration now holds a `[frozen]` table (`signoff/LEVEL.frozen.toml`, written by `make frozen-config` from the ECO report) with the 1.0 routed DEF as `start`, keeping ports, pins, pin order, outline and placement, with the removed cells listed under `except`; sign-off's `equiv` compares the patched netlist with the resynthesized 1.1 netlist.

- Slice, whole run with `--record` on the layout of commit 52fa4be (SIGNOFF_JOBS=8, 4,716 s): SIGNOFF FAIL, 29 checks passed, `clocks` failed. The new flops' gated clocks had 100 ps of slew at TT on 39 pins (limit 60), and the new pipeline flop `u_walk_cache.read_write` was clocked 64 ps before the mean of the port registers at SS (limit 45). Every other check passed: setup +16.8 ps at SS, hold +7.1 ps at FF, frozen (598 cells added, 6 removed, 0 resized or moved, 1,432 nets rerouted), equiv 6 of 6, drop 0.456%, power 61.55 mW, mutants 26 of 30 and 15 of 20, coverage 99.6% and 99.4%, DRC, LVS and bench.
- Slice, whole run with `--record` on the layout of commit 9b395d0 (SIGNOFF_JOBS=5, started at 02:39 beside the top's run): when this was written (04:37) it had passed every check but `mutants`, which was still running, and failed none: clocks (slew and port skew), slack, parasitics, frozen, equiv, DRC, LVS, IR drop, power, bench, coverage and gate simulation among them. It has no verdict yet. The fix in 9b395d0 gives each new clock gate a BUFx8 amid its flops and clocks new flops from the leaf whose registers' clock arrives nearest the mean.
- Top, whole run with `--record` on the layout of commit 9b395d0 (SIGNOFF_JOBS=8, 4,521 s): SIGNOFF FAIL, 30 checks passed, `levels` failed because no run of the slice's own had yet judged the slice GDS that the top merges (the slice's run above was still going); `--only levels,power,ir` must be run again once it ends. Every other check passed: setup +36.6 ps at SS and hold +10.1 ps at FF (release 1.0: +36.7 and +10.1), clock slew 32.0 ps at TT, port skew 11.9 ps, frozen (6 cells added, 1 removed, 0 resized or moved, 27 nets rerouted), equiv 6 of 6, mutants 28 of 30 and 18 of 20, coverage 100% and 99.5%, DRC, LVS, bench and gate simulation. Its power (6.76 mW) and drop (0.454%) cover the spine alone, because the top takes each slice's power from the slice's own run, which had not finished; they must be measured again, and the top's `power_mw` in `runs/signoff.csv` (6.76) is that spine-only figure.
- Own checks on the layouts of 9b395d0: `flat-timing` passed with +7.7 ps of setup at SS and +6.9 ps of hold at FF (release 1.0: +13.4 and +7.0; the worst setup path is now the new victim-bit enable inside the slice, from a walk-cache way register through the parity tree and the hit to a victim flop), `clock-slew` (worst 82.4 ps against 320, as in release 1.0), `check-vt` (5.1% and 13.1% SLVT), `check-gating` (100% and 96.6%), `check-results`, both floorplan checks and `scan-shift` (60 of 60 chains) passed; `check-status-sync`, `xcheck` and `check-sram-idle`, which read the RTL, passed. `check-power` was not run.
- `make signoff` from a clean clone and `make release` have not been run on release 1.1.

The first whole slice run of the patch (commit 3cdd4ee's layout) failed parasitics, slack and clocks; `runs/eco-1.1.rst` gives the causes and fixes.

## Targets and measured results of release 1.0

The table below is release 1.0's, from the runs of commit 4d3a9da; release 1.1's figures replace it once its runs pass.

Sources: "slice run" and "top run" are the whole sign-off runs of `make signoff` above (commit 4d3a9da); "own check" is the project's check of the same name, run by the same `make signoff`; "handoff" and "power" are `make handoff` and `make power` in the same clean checkout after it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | slice run and top run, bench `+test=workload` |
| Hit latency | at most 8 cycles | 5 | slice run and top run, bench |
| Chain read gap | at most 7 cycles | 5 | slice run and top run, bench |
| Load lookups per kcycle, walker occupancy | recorded | 968, 96% (window 5,154 to 7,881 ns) | slice run and top run, bench |
| Coverage, lines and branches | at least 90% | slice 99.6% and 99.3%; top 100% and 99.5% | slice run, top run |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 16 of 20; top 27 of 30 and 18 of 20 | slice run, top run |
| Slice standard-cell utilization | 63% | 61.2% (72.6% with macros) | `check-floorplan-slice` in `make all` |
| Slice outline | at most 22,000 um2 | 179.712 x 120.960 um, 21,738 um2 | slice run |
| Die | at most 162,500 um2 | 542.592 x 285.120 um, 154,704 um2 | top run, goal `die_area_um2` |
| Slice setup / hold | 0 ps or more | +19.2 ps (func SS) / +7.1 ps (FF) | slice run |
| Top setup / hold | 0 ps or more | +36.7 ps (func SS) / +10.1 ps (FF); clock skew 22.5 ps, port-register skew 11.9 ps | top run |
| Flat timing setup / hold | aim +10 ps / +5 ps | +13.4 ps (func SS) / +7.0 ps (FF); shift met | own check `flat-timing` |
| Clock arrival at the spine's registers, SS / TT / FF | recorded | 680.7 / 494.6 / 388.3 ps | top run |
| Static IR drop, slice | at most 0.6% | 0.456% VDD (3.19 mV), 0.449% VSS | slice run (estimate) |
| Static IR drop, top | at most 1.8% | 1.11% VDD (7.79 mV), 1.10% VSS, at 375.5 mW of which the slices draw 368.8 mW at their own run's power | top run (estimate) |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows that sign-off samples, 47 of the slice's 234 and 319 of the top's 1,595; the project's whole-die DRC has not finished a level (see below) | slice run, top run |
| Router violations | 0 | 0 at both levels | slice run, top run |
| SLVT share | at most 35% of cells | 5.1% slice, 13.1% top | own check `check-vt` |
| Flops behind clock gates | at least 90% | 100% slice, 96.6% spine | own check `check-gating` |
| Clock-tree slew | SDC or Liberty limit | 82.4 ps worst against the Liberty limit of 320 ps | own check `clock-slew` |
| Idle power over full load (estimate) | at most 15% | 5.6% (standard cells, whole block) | own check `check-power` |
| One busy, five idle over full load (estimate) | at most 30% | 21.5% (standard cells, whole block) | own check `check-power` |
| Scan shift through every chain | all pass | 60 of 60 (8 slice, 52 top) | own check `scan-shift` |
| SRAM enables on idle cycles | none | 0 on 36 SRAMs over 3,000 cycles | own check `check-sram-idle` |
| Unknown control outputs after reset | none | 0 in 992 cycles | own check `xcheck` |
| Equivalence, last netlists | proved | sign-off's `equiv`, 6 of 6 items at each level | slice run, top run |
| CI from a clean clone, empty HOME | aim 30 minutes, under 60 | 1,371 s at commit f7d9dcd; not run again after the bench changes of this release | CI of the earlier landing |

Power and IR figures rest on the typical-only SRAM views and on the specification's SRAM power figures, so they are estimates. Timing of paths that touch an SRAM rests on its typical-only view and is an estimate too. The full power table, with its activity, is in the power document.

## Known deviations from the specification

Release 1.1's RTL follows the specification in both places where release 1.0 did not (the per-set victim state of the walk cache and the applied flag). The directed runs `+also=victim` and `+also=applied` failed on the 1.0 RTL and pass on the 1.1 RTL, and stay in both levels' bench lists (see the verification document).

## Open items and known gaps

- Release 1.1 is not signed off (see above).
- The project's whole-die DRC (`make drc-full`) has not finished a level of release 1.1. A resumable version, split into parts whose results are saved, is being written and was run on release 1.0's layouts, where the top's run was ended by the kernel beside the two sign-off runs; it is not committed. Sign-off's DRC, which samples windows, passed at both levels of release 1.1.
- Slice mutant 90 of the control draw (a victim group whose flops are written on every compare-stage access) survives the bench at commit 9b395d0. A third victim round, in which a lookup of a bucket with a zero head comes between the uses and the third head in a set of every group, catches it in the four-state simulator and passes on the RTL; it is committed (c7e0c5c) after the sign-off runs and was not part of them.
- Flat timing on the layouts of 52fa4be missed hold by 2.4 ps at FF on `axi_rready` against a port-budget reference register in slice 4; on the layouts of 9b395d0 it passes (+6.9 ps). The move of the reference was not traced.
- `check-power` and `make power` have not been run on release 1.1; sign-off's power check gives the slice's figure (61.55 mW at 52fa4be).
- CI was not run again after the release 1.1 changes.
- Under the four-state simulator, `+test=random` with seeds 8 and 9 fails the chain-read gap (8 to 10 cycles against 7) on both releases' RTL; sign-off's Verilator build passes them. Not traced.
- Power figures rest on one slice on its netlist and five on their RTL, and the SRAMs at the specification's figures, so they are estimates.

## Use

`make all` builds both levels to GDS from committed files (release 1.0's layouts first, then the ECO of release 1.1), and `make signoff` runs the sign-off command on each level with `--record` (`SIGNOFF_RECORD=` leaves the record alone) and then the project's own checks. `make release` runs the sign-off command with the release bars on both levels, on the layouts that `make signoff` judged. `THREADS` sets the flow's threads and `SIGNOFF_JOBS` the sign-off command's cores. `make ci` is the test command (also run by `.ci/run`); it runs sign-off's quick groups of both levels beside the flow of both levels, then the checks on the layouts and netlists, side by side (`CI_JOBS` jobs of `THREADS` threads each). `make handoff` writes the hand-off views of both levels with a manifest, `make power` the power figures, `make views-commit` the committed slice abstract under `views/`, `make drc-full` the whole-die DRC, and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. The sign-off command `signoff` must be installed. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan, power, integration and verification documents are in `doc/`, and the runs and their records in `runs/`.
