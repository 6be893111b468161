# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command.

Release 1.0 is signed off at both levels on commit 4d3a9da. Release 1.1 is a functional ECO on release 1.0's routed layouts that removes the two deviations of 1.0: the walk cache now keeps its victim state per set, and the `STATUS` applied flag rises at the end of a configuration update (see the Release 1.1 Notes and `runs/eco-1.1.rst`). Release 1.1's design is that of commit 69a8d01: `make signoff` from a clean clone of it gave SIGNOFF PASS at both levels and passed every own check (`runs/signoff-1.1.rst`); `make release` on the same clone passed both levels.

![Routed top](runs/chitral_ptw.png)

## Releases

The repository holds no tags; each release is named by its commit.

| Release | Commit | Sign-off runs | Verdicts |
|---|---|---|---|
| 1.0 | 4d3a9da | `make signoff` from a clean clone, then `make release`, on 4d3a9da | SIGNOFF PASS at both levels in both (see `runs/signoff-final.rst`) |
| 1.1 | 69a8d01 | `make all`, then `make signoff` (whole runs with `--record`), from a clean clone of 69a8d01 with `build/` linked to an empty folder; then `make release` in the same clone | `make signoff`: SIGNOFF PASS at both levels; `make release`: SIGNOFF PASS at both levels (the top's run once again, after the kernel ended its first; see `runs/signoff-1.1.rst`) |

To build release 1.0, check out 4d3a9da and run `make all`. To build release 1.1, run `make all` on a later commit: it first builds release 1.0's flow of both levels into `build/release-1.0` from the 1.0 RTL (`make base`, which applies `rtl/release-1.0.diff` to a copy of `rtl/`), then patches the routed 1.0 databases (`make eco-slice`, `make eco-top`) and runs the final stages, views and GDS on the patched ones. From a clean clone of 69a8d01, `make all` took 1,795 s at `THREADS=4`, and its final DEF, netlist and ECO DEF of both levels equal, byte for byte, those of the build in which the ECO was developed.

## Sign-off of release 1.1

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. Each level's configuration holds a `[frozen]` table (`signoff/LEVEL.frozen.toml`, written by `make frozen-config` from the ECO report) with the 1.0 routed DEF as `start`, keeping ports, pins, pin order, outline and placement, with the removed cells listed under `except`; sign-off's `equiv` compares the patched netlist with the resynthesized 1.1 netlist.

From the clean clone of 69a8d01 (`THREADS=4`, `SIGNOFF_JOBS=8`):

- Slice, whole run with `--record` (5,534 s): SIGNOFF PASS, 30 checks passed. Setup +16.8 ps at SS, hold +6.8 ps at FF; frozen: 590 cells added, 6 removed, 0 resized, 0 moved, 1,402 nets rerouted; equiv 6 of 6; mutants 26 of 30 and 16 of 20; coverage 99.6% of lines and 99.4% of branches; drop 0.456% on VDD; power 61.55 mW; clock slew 38.4 ps at TT, port-register skew 16.8 ps at SS.
- Top, whole run with `--record` (5,110 s): SIGNOFF PASS, 31 checks passed, `levels` among them (the slice's run above). Setup +36.6 ps at SS, hold +10.1 ps at FF; frozen: 6 cells added, 1 removed, 0 resized, 0 moved, 27 nets rerouted; mutants 28 of 30 and 18 of 20; coverage 100% and 99.5%; drop 1.115% on VDD at 376.1 mW.
- Own checks in the same `make signoff`, all passed: `check-vt`, `check-gating`, `scan-shift` (60 of 60 chains), `xcheck`, `check-sram-idle`, `check-status-sync`, `check-power` (idle 5.6%, one busy 21.5% of full load; 4,545 s), `flat-timing` (+7.7 ps setup, +6.9 ps hold), `clock-slew` (82.4 ps), `check-results` and both floorplan checks. `make signoff` took 16,687 s and ended with "every run and check passed or is pending".
- The records that both runs wrote are in `runs/signoff.csv`.

Earlier runs of the patch, on the layouts of 3cdd4ee and 52fa4be, failed parasitics, slack and clocks; `runs/eco-1.1.rst` gives the causes and fixes.

## Targets and measured results of release 1.1

Sources: "slice run" and "top run" are the whole sign-off runs of `make signoff` on the clean clone of 69a8d01; "own check" is the project's check of the same name, run in the same `make signoff`, which ended with every run and check passed (16,687 s in all). Release 1.0's figure follows in brackets where it differs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | slice run and top run, bench `+test=workload` |
| Hit latency | at most 8 cycles | 5 | slice run and top run, bench |
| Chain read gap | at most 7 cycles | 5 | slice run and top run, bench |
| Load lookups per kcycle, walker occupancy | recorded | 968, 96% (window 5,154 to 7,881 ns) | slice run and top run, bench |
| Coverage, lines and branches | at least 90% | slice 99.6% and 99.4% (99.3%); top 100% and 99.5% | slice run, top run |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 16 of 20; top 28 of 30 (27) and 18 of 20 | slice run, top run |
| Slice standard-cell utilization | 63% | 61.9% (61.2%), 73.0% with macros | `check-floorplan-slice` in `make all` |
| Slice outline | at most 22,000 um2 | 179.712 x 120.960 um, 21,738 um2 | slice run |
| Die | at most 162,500 um2 | 542.592 x 285.120 um, 154,704 um2 | top run, goal `die_area_um2` |
| Slice setup / hold | 0 ps or more | +16.8 ps (+19.2) at func SS / +6.8 ps (+7.1) at FF | slice run |
| Top setup / hold | 0 ps or more | +36.6 ps (+36.7) at func SS / +10.1 ps at FF; clock skew 32.8 ps (22.5), port-register skew 11.9 ps | top run |
| Flat timing setup / hold | aim +10 ps / +5 ps | +7.7 ps (+13.4) at func SS / +6.9 ps (+7.0) at FF; shift met | own check `flat-timing` |
| Clock arrival at the spine's registers, SS / TT / FF | recorded | 680.7 / 494.6 / 388.3 ps | top run |
| Static IR drop, slice | at most 0.6% | 0.456% VDD (3.19 mV), 0.449% VSS | slice run (estimate) |
| Static IR drop, top | at most 1.8% | 1.115% VDD (7.81 mV) (1.11%), 1.102% VSS, at 376.1 mW of which the slices draw 369.3 mW at their own run's power | top run (estimate) |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows that sign-off samples (47 of the slice's 234, 319 of the top's 1,595). The project's whole-die DRC finished both levels and marks rules outside its stock set (see below) | slice run, top run; `make drc-full` |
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
| CI from a clean clone, empty HOME | aim 30 minutes, under 60 | the last CI run failed after 1,840 s in its netlist checks: `check-results` read a routing report that the ECO flow does not write (fixed in 69a8d01). At afaa96e, every part of `make ci` but sign-off's quick groups (the flow of both levels, the netlist checks, the floorplan checks with their bad case and both early runs) passed in a clean clone with an empty HOME in 2,050 s, beside the top's release run; the quick groups (lock, design, bench, coverage, mutants) passed inside the whole runs above. `.ci/run` as a whole was not run | clean clone of afaa96e |

Power and IR figures rest on the typical-only SRAM views and on the specification's SRAM power figures, so they are estimates. Timing of paths that touch an SRAM rests on its typical-only view and is an estimate too. The full power table, with its activity, is in the power document.

The flat setup slack fell by 5.7 ps. Its worst path is new logic of the patch, from a walk-cache head register through the way's parity tree and the hit to a victim bit, with two weak gates of the patch that drive nine and eight loads at over 150 ps of slew; `runs/eco-1.1.rst` gives the path. Release 1.0's worst flat path is still met. The top's clock skew rose from 22.5 to 32.8 ps; its cause was not traced.

## Whole-die DRC of release 1.1

`make drc-full` now checks each level in parts whose results a rerun keeps (see the verification document). It finished both levels of release 1.1, run on the layouts of the development build, which are those of the clean clone byte for byte. The latch-up rule `ACTIVE.LUP.1` marks nothing at either level. Both fail on rules outside the project's stock set (the rules that the flow's small example breaks); sign-off's DRC, which samples windows and counts the rules that stock blocks break, passes on the same GDS.

- Slice: all 21 parts, 6,799 s; 11,110 markers of six rules outside the stock set.
- Top: all 161 parts (79 kept from runs that gave way to sign-off), 6,036 s for the last run, 57,468 s of part time; the spine, the channels and a band of 10 um inside each slice's edge with every rule, the slices' interiors on M6 and above, and the rules that reach 10 um or more over the whole die. 2,545,352 markers of eight rules outside the stock set.

| Rule | Slice | Top | Cause |
|---|---|---|---|
| `V7.M8.AUX.2`, `V6.M7.AUX.2` | 0, 0 | 2,161,250, 372,848 | the top's power-grid via arrays: a via narrower than the strap above it. M8 carries only the grid (signals stop at M7), and in two regions read marker by marker every `V6.M7.AUX.2` marker sits on a 0.544 um M7 strap. The same rule on V2, V4 and V5 is in the stock set; the stock example has no M7 or M8 |
| `M4.S.5`, `M5.S.5` | 6,726, 1,866 | 6,956, 1,382 | M4 and M5 wires of the router on adjacent tracks with a facing run under 44 nm; the router's technology LEF has no such rule |
| `M4.S.3`, `M4.S.4` | 83, 55 | 71, 353 | M4 tip-to-tip spacing on adjacent tracks (40 nm), not in the router's rules; the top's `M4.S.4` counts all six slices, since it runs over the whole die |
| `V0.S.1` | 1,992 | 2,484 | one in each `ICGx1`, `TIELOx1` and `TIEHIx1` kit cell (slice: 1,895 and 97 in the netlist); the kit cell alone marks it (`make drc-cells`) |
| `LIG.LISD.S.7` | 388 | 8 | four in each `TIELOx1` and `TIEHIx1` kit cell; the kit cell alone marks them |

None is fixed: the cell markers are in the kit's layouts, and the router's markers need their rules in the router's technology data and a new route, not an ECO. The top counts slice cells only in its band, so its cell figures are not six times the slice's.

## Known deviations from the specification

Release 1.1's RTL follows the specification in both places where release 1.0 did not (the per-set victim state of the walk cache and the applied flag). The directed runs `+also=victim` and `+also=applied` failed on the 1.0 RTL and pass on the 1.1 RTL, and stay in both levels' bench lists (see the verification document).

## Open items and known gaps

- `make release` on release 1.1 passed both levels, the top in a second run: the first was ended by the kernel for lack of memory after 22 passed checks, when a `make power` run in the development build shared the machine with its mutants' prover. The second ran on the same clone with the command line of `make release`, beside no other sign-off run (SIGNOFF PASS, `record` 23 of 23, 4,621 s).
- The whole-die DRC fails at both levels with the markers above, which sign-off's sampled DRC does not count; fixing the router's M4 and M5 markers needs their rules in the router's technology data and a new route, and the grid's via markers a grid whose vias fill their straps.
- `make power` (the full power table) has not been run on release 1.1; `check-power` and sign-off's power check have (see above).
- Flat setup is +7.7 ps, under the aim of +10 ps (release 1.0: +13.4 ps).
- `.ci/run` as a whole has not been run since the check-results fix; its parts were (see the targets table).
- Under the four-state simulator, `+test=random` with seeds 8 and 9 fails the chain-read gap (8 to 10 cycles against 7) on both releases' RTL; sign-off's Verilator build passes them. Traced in scratch benches: the late reads are continuations queued behind an `axi_arready` stall, which the bench times because it draws the stall before it records the wait, and the simulators draw different stimulus because the bench makes two random draws in one expression. Neither the bench nor the Specification's wording on a queue left by a stall is changed in release 1.1 (see the verification document).
- Power figures rest on one slice on its netlist and five on their RTL, and the SRAMs at the specification's figures, so they are estimates.

## Use

`make all` builds both levels to GDS from committed files (release 1.0's layouts first, then the ECO of release 1.1), and `make signoff` runs the sign-off command on each level with `--record` (`SIGNOFF_RECORD=` leaves the record alone) and then the project's own checks. `make release` runs the sign-off command with the release bars on both levels, on the layouts that `make signoff` judged. `THREADS` sets the flow's threads and `SIGNOFF_JOBS` the sign-off command's cores. `make ci` is the test command (also run by `.ci/run`); it runs sign-off's quick groups of both levels beside the flow of both levels, then the checks on the layouts and netlists, side by side (`CI_JOBS` jobs of `THREADS` threads each). `make handoff` writes the hand-off views of both levels with a manifest, `make power` the power figures, `make views-commit` the committed slice abstract under `views/`, `make drc-full` the whole-die DRC in parts that a rerun keeps (`make drc-cells` and `make drc-where` classify its markers), and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. The sign-off command `signoff` must be installed. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan, power, integration and verification documents are in `doc/`, and the runs and their records in `runs/`.
