# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command.

Release 1.3 mends one slice defect of release 1.2: the completion queue now asks for a forced slot for each queued completion that has waited 16 cycles, while the slots already made are on their way, so a walk that ends with a translation fault and holds three requests gets all three completions to the pins within 40 cycles of its last beat under full hit traffic (see the Release 1.3 Notes and `runs/release-1.3.rst`). Both levels are laid out by a new run of the flow on release 1.2's slice outline, so the die and the bump map are unchanged. The flow now takes out hold buffers that the routed repair put in without need, and the slice grid has three more M5 strap pairs at TLB-channel row ends. Release 1.3 is commit a2cda4c: its RTL is that of 18c17fa, its testbench that of ae4c2e9 and its layout that of 4ca572e, with the committed views and pictures of that layout; the commits after it up to 8d86900 change only documents and the record `runs/signoff.csv` that the sign-off runs below wrote. `make signoff` ran as one command from a clean clone of a2cda4c: SIGNOFF PASS at both levels and every own check passed. `make release` then ran in the same clone: SIGNOFF PASS with the release bars at both levels (see below).

After release 1.3 the top was routed again, on a slice abstract that also covers the shapes that the slice draws beyond its outline (commit 10e1382, with its views and the picture below in 2c2675e). Release 1.3's top GDS has an M3 wire end 14 nm from the grid pad of a top-row slice at (41.769, 164.136) um, under M3's 18 nm spacing, which sign-off's DRC does not mark; the new own check `drc-gaps` measures every metal's smallest spacing at every edge over the whole GDS and finds no such gap in the new layout (see `runs/metal-gaps.rst`). `make signoff` ran as one command from a clean clone of 2c2675e: SIGNOFF PASS at both levels and every own check passed, `drc-gaps` among them. `make release` was not run on 2c2675e, so that layout is not a release.

![Routed top](runs/chitral_ptw.png)

## Releases

The repository holds no tags; each release is named by its commit.

| Release | Commit | Sign-off runs | Verdicts |
|---|---|---|---|
| 1.0 | 4d3a9da | `make signoff` from a clean clone, then `make release`, on 4d3a9da | SIGNOFF PASS at both levels in both (see `runs/signoff-final.rst`) |
| 1.1 | 69a8d01 | `make all`, then `make signoff` (whole runs with `--record`), from a clean clone of 69a8d01 with `build/` linked to an empty folder; then `make release` in the same clone | `make signoff`: SIGNOFF PASS at both levels; `make release`: SIGNOFF PASS at both levels (the top's run once again, after the kernel ended its first; see `runs/signoff-1.1.rst`) |
| 1.2 | b17b68c | `make all` and `make signoff` (whole runs with `--record`, then the own checks) from a clean clone of b812a8b; `make all` and `make release` from a clean clone of b17b68c, which differs only in the testbench, its document and the records | `make signoff`: SIGNOFF PASS at both levels, every own check passed; `make release`: SIGNOFF PASS at both levels |
| 1.3 | a2cda4c | `make signoff` (`make all`, whole runs with `--record`, then the own checks) from a clean clone of a2cda4c; `make release` in the same clone, on the layouts that `make signoff` judged | `make signoff`: SIGNOFF PASS at both levels, every own check passed; `make release`: SIGNOFF PASS at both levels |

`make all` builds both levels from committed files, from synthesis to GDS, views and pictures; from the clean clone of a2cda4c it took about 500 s at `THREADS=4`, and the final DEF and netlists of both levels equal, byte for byte, those of the development build. To build an earlier release, check out its commit and run `make all` there: at 69a8d01 it builds release 1.0's layouts into `build/release-1.0` from `rtl/release-1.0.diff` and patches them with the ECO of release 1.1. That ECO's make rules are kept in `flow/eco-1.1.mk`, which the Makefile no longer includes, with its scripts (`flow/eco_patch.py`, `flow/eco.tcl`, `scripts/frozen_config.py`), the 1.0 RTL difference (`rtl/release-1.0.diff`, which is the difference from 69a8d01's RTL) and its frozen-layout settings (`signoff/*.frozen.toml`, no longer included by the sign-off configurations). None of them runs in the build or in CI at this commit; releases 1.2 and 1.3 are new runs of the flow and need none of them.

## Sign-off of commit 2c2675e

`make signoff` from a clean clone of 2c2675e, as one command, with `build/` linked to an empty folder, at `THREADS=4` and `SIGNOFF_JOBS=8` (12,520 s in all):

- `make all` and the bump feed points: about 650 s, beside other runs. The final DEF and netlists of both levels, the slice abstract and the bump feed points equal, byte for byte, those of the development build.
- Slice, whole run with `--record` (3,656 s): SIGNOFF PASS, 29 checks passed. The slice's layout is release 1.3's, and its figures are those of release 1.3's slice run below: setup +23.2 ps, hold +5.9 ps, mutants 26 of 30 and 15 of 20 (the same survivors), coverage 99.8% and 99.6%, drop 0.322%, power 61.61 mW. The eleven bench runs took 54 s, over the 40 s that sign-off advises, beside a sign-off DRC run in the development build.
- Top, whole run with `--record` (4,054 s): SIGNOFF PASS, 30 checks passed, `levels`, `lock` and `rebuilt` among them. Setup +47.6 ps at SS (`rp5_req_page[6]` into slice 5), hold +13.0 ps at FF (a read-return register into the scan input of a skid-register flop); equiv 6 of 6; gatesim 24 of 24; mutants 28 of 30 and 17 of 20 (survivors 11, 19, 91, 95 and 104, as in release 1.3); coverage 100% and 99.5%; drop 1.116% on VDD (7.81 mV) and 1.103% on VSS at 376.5 mW; clock latency 630.2 ps at SS, skew 21.0 ps, port-register skew 12.2 ps; DRC clean on 319 of 1,595 windows (651,430 markers of 14 stock rules, not judged); hit latency 6 and chain-read gap 6 cycles. The twelve bench runs took 62 s, over the advised 40 s, beside no other run.
- The own checks (`SIGNOFF_CHECKS`, about 4,150 s): all passed, `drc-gaps` (0 gaps at either level) among them. The command ended with "signoff: every run and check passed or is pending".
- Both runs wrote `runs/signoff.csv`; the top's cell area, wire length, power and slacks changed, the slice's figures did not.

Sign-off's DRC with `--only drc --seed 7`, whose windows cover the place of release 1.3's gap, passed on the same top GDS in the development build (3,782 s). The deck does not mark a gap at an edge of 36 nm or less, so that pass says nothing of such gaps, and it was not run on release 1.3's GDS.

`.ci/run` from a clean clone of 8c83778 (which adds the installation of KLayout's Python module to 2c2675e), with an empty HOME, beside the own checks of the run above: passed in 1,470 s ("ci: every check passed"), `drc-gaps` and its bad input among its checks.

## Sign-off of release 1.3

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. Release 1.3 is a new run of the flow, so its configurations freeze nothing (`frozen` is not applicable). The clean clone had `build/` linked to an empty folder and ran at `THREADS=4` and `SIGNOFF_JOBS=8`.

`make signoff` from a clean clone of a2cda4c, as one command (9,583 s in all):

- `make all` and the bump feed points: about 500 s.
- Slice, whole run with `--record` (3,077 s): SIGNOFF PASS, 29 checks passed (`lock` and `rebuilt` among them; not applicable: frozen, antenna, levels, faults, record). Setup +23.2 ps at SS (`u_lookup.p2_data[3][117]` to `u_lookup.p3_parity_ok[3]`), hold +5.9 ps; equiv 6 of 6; gatesim 22 of 22; mutants 26 of 30 and 15 of 20; coverage 99.8% of lines and 99.6% of branches; drop 0.317% on VDD and 0.322% on VSS (2.25 mV, at a walk-cache SRAM); power 61.61 mW; clock slew 29.4 ps at TT, port-register skew 13.0 ps at SS; hit latency 6 and chain-read gap 6 cycles; the eleven bench runs took 28.1 s.
- Top, whole run with `--record` (3,032 s): SIGNOFF PASS, 30 checks passed, `levels` (the slice's run above), `lock` and `rebuilt` (the bump feed points) among them. Setup +18.2 ps at SS (`axi_arready` into the read arbiter's skid-register clock gate), hold +15.0 ps at FF; equiv 6 of 6; gatesim 24 of 24; mutants 28 of 30 and 17 of 20; coverage 100% and 99.5%; drop 1.116% on VDD (7.81 mV) and 1.103% on VSS at 376.3 mW, of which the slices count at their own run's 61.61 mW; clock latency 634.7 ps at SS, skew 19.2 ps, port-register skew 7.4 ps; hit latency 6 and chain-read gap 6 cycles; the twelve bench runs took 30.5 s.
- The own checks (`SIGNOFF_CHECKS`, about 2,960 s): all passed (`check-vt`, `check-gating`, `scan-shift` 60 of 60 chains, `xcheck`, `check-sram-idle`, `check-status-sync`, `check-power`, `flat-timing`, `clock-slew`, `check-results` and both floorplan checks). The command ended with "signoff: every run and check passed or is pending".
- Both runs wrote `runs/signoff.csv`, committed with these records.

`make release` in the same clone, on the same layouts and the record that these runs wrote (committed in 8167d4d), started once the top's run had passed and ran beside the own checks (4,968 s in all):

- Slice (2,957 s): SIGNOFF PASS with the release bars, 30 checks passed, `record` 22 of 22 against `runs/signoff.csv`. Timing, drop, power, coverage and mutants (26 of 30 and 15 of 20, the same survivors) as in the slice's run above.
- Top (2,011 s): SIGNOFF PASS with the release bars, 31 checks passed, `levels` (the slice's release run) and `record` 23 of 23 among them. Mutants 28 of 30 and 17 of 20 with the same survivors as the top's run above; timing, drop, power and clocks as there.
- `make release` ended with "release: both levels passed the release bars".

`runs/release-1.3.rst` gives every run of the release, the failed ones among them, with excerpts of their reports.

## Targets and measured results of commit 2c2675e

Sources: "slice run" and "top run" are the whole sign-off runs of `make signoff` on 2c2675e named above; "own check" is the project's check of the same name in the same command and clone (all passed). The slice's layout and figures are release 1.3's; release 1.3's top figures are in its section below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | slice run and top run, bench `+test=workload` |
| Hit latency | at most 8 cycles | 6, counted from the edge that samples the request to the edge that samples the completion | slice run and top run, bench |
| Chain read gap | at most 7 cycles | 6, counted between the edges that sample the R and the AR handshakes | slice run and top run, bench |
| Completion of a walk that ends alone, under a hit in every cycle | at most 40 cycles after its last beat | 32 at worst over the four walks of `+test=review` (a found key with three requests and R2: 12, 31, 32; a faulting key with three requests: 28, 29, 30), counted from the R beat at the AXI4 pins to the edge that loads the completion | slice run and top run, bench `+test=review` |
| Load lookups per kcycle, walker occupancy | recorded | 968, 96% (window 5,154 to 7,881 ns) | slice run and top run, bench |
| Coverage, lines and branches | at least 90% | slice 99.8% and 99.6%; top 100% and 99.5% | slice run, top run |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 15 of 20; top 28 of 30 and 17 of 20 | slice run, top run |
| Slice standard-cell utilization | 63% | 61.9%, 73.0% with macros | `check-floorplan-slice` in `make all` |
| Slice outline | at most 22,000 um2 | 179.712 x 120.960 um, 21,738 um2 | slice run |
| Die | at most 162,500 um2 | 542.592 x 285.120 um, 154,704 um2 | top run, goal `die_area_um2` |
| Slice setup / hold | 0 ps or more | +23.2 ps at func SS / +5.9 ps | slice run |
| Top setup / hold | 0 ps or more | +47.6 ps at func SS, on `rp5_req_page[6]` into slice 5 / +13.0 ps at FF; clock latency 630.2 / 461.2 / 365.2 ps at SS / TT / FF, skew 21.0 ps, port-register skew 12.2 ps | top run |
| Static IR drop, slice | at most 0.6% | 0.322% VSS (2.25 mV), 0.317% VDD | slice run (estimate) |
| Static IR drop, top | at most 1.8% | 1.116% VDD (7.81 mV), 1.103% VSS, at 376.5 mW, of which the slices count at their own run's 61.61 mW | top run (estimate) |
| Clock slew, port-register skew (slice) | 60 ps, 45.5 ps | 29.4 ps at TT, 13.0 ps at SS | slice run |
| DRC and LVS | clean | LVS clean; DRC clean on the windows that sign-off samples (47 of the slice's 234, 319 of the top's 1,595); no gap under any metal's smallest spacing at either level, at every edge over the whole GDS. The design rule manual's M3 tip-to-side rule is broken at 2,894 places in the slice and 18,344 in the top, and the whole-die DRC was not run on this layout (see below) | slice run, top run, own check `drc-gaps`, `make drc-tips` in the development build |
| Router violations | 0 | 0 at both levels | slice run, top run |
| Equivalence, last netlists | proved | sign-off's `equiv`, 6 of 6 items at each level | slice run, top run |
| SLVT share | at most 35% of cells | 7.6% slice, 10.2% top | own check `check-vt` |
| Flops behind clock gates | at least 90% | 100% slice (12,292 flops), 96.6% spine | own check `check-gating` |
| Clock-tree slew | SDC or Liberty limit | 81.2 ps worst against the Liberty limit of 320 ps | own check `clock-slew` |
| Flat timing setup / hold | aim +10 ps / +5 ps | +19.9 ps at func SS, inside the slices (`u_lookup.p2_data[3][117]` to `u_lookup.p3_parity_ok[3]`; +36.3 ps across a slice's boundary) / +8.1 ps at FF, inside the slices; shift met | own check `flat-timing` |
| Idle power over full load (estimate) | at most 15% | 6.0% (standard cells, whole block) | own check `check-power` |
| One busy, five idle over full load (estimate) | at most 30% | 21.8% (standard cells, whole block) | own check `check-power` |
| Scan shift through every chain | all pass | 60 of 60 (8 slice, 52 top) | own check `scan-shift` |
| SRAM enables on idle cycles | none | 0 on 36 SRAMs over 3,000 cycles | own check `check-sram-idle` |
| Unknown control outputs after reset | none | 0 in 992 cycles | own check `xcheck` |
| CI from a clean clone, empty HOME | aim 30 minutes, under 60 | 1,470 s, beside the own checks of `make signoff` | `.ci/run` on 8c83778 |

Power and IR figures rest on the typical-only SRAM views and on the specification's SRAM power figures, so they are estimates. Timing of paths that touch an SRAM rests on its typical-only view and is an estimate too. The full power table, with its activity, is in the power document.

Flat timing reads paths across a slice's boundary 14.8 ps worse at SS than the same check's timing of the top with the slices' views (+36.3 against +51.1 ps), and the worst setup path of the whole die lies inside the slices, where flat and alone agree (+19.9 ps). Flat hold across the boundary is +26.3 ps at FF, 11.0 ps better than with the views (+15.3 ps), so the views written one corner a session are not optimistic there. Both figures meet their aims.

## Whole-die DRC

`make drc-full` checks each level in parts whose results a rerun keeps (see the verification document). It was not run on release 1.3's layouts. Its last results are those of earlier layouts of the same flow, kit cells and router rules: the slice of release 1.2 (all 21 parts, 11,184 s of part time) and the top of release 1.1 (all 161 parts, 57,468 s of part time; the spine, the channels and a band of 10 um inside each slice's edge with every rule, the slices' interiors on M6 and above, and the rules that reach 10 um or more over the whole die). The latch-up rule `ACTIVE.LUP.1` marked nothing. Both levels failed on rules outside the project's stock set (the rules that the flow's small example breaks), while sign-off's DRC, which samples windows and counts the rules that stock blocks break, passed on the same GDS. The counts below are from those runs.

| Rule | Slice (1.2) | Top (1.1) | Cause |
|---|---|---|---|
| `V7.M8.AUX.2`, `V6.M7.AUX.2` | 0, 0 | 2,161,250, 372,848 | the top's power-grid via arrays: a via narrower than the strap above it. M8 carries only the grid (signals stop at M7), and in two regions read marker by marker every `V6.M7.AUX.2` marker sits on a 0.544 um M7 strap. The same rule on V2, V4 and V5 is in the stock set; the stock example has no M7 or M8 |
| `M4.S.5`, `M5.S.5` | 6,812, 1,942 | 6,956, 1,382 | M4 and M5 wires of the router on adjacent tracks with a facing run under 44 nm; the router's technology LEF has no such rule |
| `M4.S.3`, `M4.S.4` | 92, 56 | 71, 353 | M4 tip-to-tip spacing on adjacent tracks (40 nm), not in the router's rules; the top's `M4.S.4` counts all six slices, since it runs over the whole die |
| `V0.S.1` | 2,010 | 2,484 | one in each `ICGx1`, `TIELOx1` and `TIEHIx1` kit cell; the kit cell alone marks it (`make drc-cells`) |
| `LIG.LISD.S.7` | 388 | 8 | four in each `TIELOx1` and `TIEHIx1` kit cell; the kit cell alone marks them |

None is fixed: the cell markers are in the kit's layouts, and the router's markers need their rules in the router's technology data and a new route, not an ECO. The top counts slice cells only in its band, so its cell figures are not six times the slice's.

The flow's deck, in sign-off's windows and in `make drc-full`, drops every M1 to M3 spacing marker that touches an edge of 36 nm or less, so it does not mark a gap under 18 nm at a wire end or a via pad. `make drc-gaps` (an own check of `make signoff` and CI) measures each metal's smallest spacing at every edge over the whole GDS of each level, and `make drc-tips` the design rule manual's M1 to M3 spacing by the lengths of the facing edges (see the verification document). On release 1.3's GDS, `drc-gaps` found one gap, at the top (M3, 14 nm, at 41.769, 164.136 um); on 2c2675e it finds none at either level. `drc-tips` fails at both levels on `M3.S.2`, the 25 nm tip-to-side rule: 2,894 markers in the slice and 18,344 in the top (17,364 of them the slices'), where the 34 nm end of a grid via pad on M3 faces a router wire 21 nm away on the next track. The router's technology LEF has no M3 end-of-line rule, and the flow's own example breaks the same rule. Sign-off's DRC check cannot serve for these gaps, so `drc-gaps` stands in for it; no pending row is written, since sign-off's check passes.


## Known deviations from the specification

None known.

## Open items and known gaps

- Release 1.3's top GDS breaks `M3.S.1` at one place (an M3 wire end 14 nm from a slice's grid pad); commit 2c2675e's layout mends it, but `make release` was not run on 2c2675e, so no release holds the mend.
- `drc-tips` fails at both levels on the M3 tip-to-side rule `M3.S.2` (2,894 places in the slice, 18,344 in the top), at the grid's via pads beside router wires. Mending it needs an M3 end-of-line rule in the router's technology data, or keep-outs on the tracks beside every grid pad, and a new route of both levels.
- The whole-die DRC was not run on release 1.3 or on 2c2675e (see above); on earlier layouts of the same flow it failed at both levels on rules outside the stock set, which sign-off's sampled DRC does not count. Fixing the router's M4 and M5 markers needs their rules in the router's technology data and a new route, and the grid's via markers a grid whose vias fill their straps.
- Slice mutant survivor 3 (the pre-apply mark of a completion-queue entry, inverted) was caught in release 1.2's release run by the stale-completion rounds of `+test=invalidate`, and survives in release 1.3's draw, which is drawn from the new netlist; it was not analysed. Slice control survivor 107 (a queue entry's age counting past its limit) was not analysed either. At the top, survivors 91 and 95 change when a completion-queue entry's age is cleared, which makes a forced slot early (read from the RTL, not simulated), and survivor 11, the carry into the top byte of slice 1's parity counter, shows only after 16,777,216 parity events (see the verification document); sign-off's prover for the top's survivors was ended by the machine for lack of memory, so none there is proved equivalent or set aside.
- No check of the testbench holds the Specification's 16-cycle wait as a lower bound on a forced slot, so a mutant that makes a slot early survives.
- The completion-bound walk that faults is run at one read latency (8 cycles), one seed and one slice; the Specification's conditions (queue empty as the walk ends, no other walk ending within 40 cycles) hold by construction of the stimulus and are not checked. A walk holds at most three requests, so no walk tests more than three completions.
- The resets run's mid-traffic step lowers both resets together for their own minimum lengths, which the Specification's rule for both resets low together also covers as worded; no check of the testbench covers that rule.
- The bench runs took 54 s (slice, eleven runs, beside a sign-off DRC run) and 62 s (top, twelve runs, beside no other run) in the whole runs of `make signoff` on 2c2675e, over the 40 s that sign-off advises; in release 1.3's runs they took 28.1 s and 30.5 s.
- The chain-read gap check leaves out every gap whose wait met `axi_arready` low, or began while a continuation that met it low was still waiting, as the Specification's bound does. Under the random runs' stalls that leaves out a large share of the gaps (in `+test=random +seed=10` of the four-state simulator, 12,482 left out against 8,814 timed), so the bound is judged mainly in the runs with few stalls.
- The two simulators draw different stimulus from one seed in `+test=random` and wherever the table is built, because some statements draw twice from one generator in one expression. The four-state simulator exits with status 0 on a run that ends in BENCH FAIL, so its runs are judged by their last line.
- The flow's routed repair times both corners in one session, where the port budgets' reference register suits neither corner alone; the route stage's hold-buffer trim undoes the hold buffers that this costs on setup-critical paths, but the repair's setup view of port paths stays optimistic by up to 22 ps at SS, and the final reports, one corner a session, are the ones to read.
- Power figures rest on one slice on its netlist and five on their RTL, and the SRAMs at the specification's figures, so they are estimates.

## Use

`make all` builds both levels to GDS from committed files by the whole flow, and `make signoff` runs the sign-off command on each level with `--record` (`SIGNOFF_RECORD=` leaves the record alone) and then the project's own checks. `make release` runs the sign-off command with the release bars on both levels, on the layouts that `make signoff` judged. `THREADS` sets the flow's threads and `SIGNOFF_JOBS` the sign-off command's cores. `make ci` is the test command (also run by `.ci/run`); it runs sign-off's quick groups of both levels beside the flow of both levels, then the checks on the layouts and netlists, side by side (`CI_JOBS` jobs of `THREADS` threads each). `make handoff` writes the hand-off views of both levels with a manifest, `make power` the power figures, `make views-commit` the committed slice abstract under `views/`, `make drc-full` the whole-die DRC in parts that a rerun keeps (`make drc-cells` and `make drc-where` classify its markers), `make drc-gaps` and `make drc-tips` the metal gaps at every edge over the whole GDS (see below), and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. The sign-off command `signoff` must be installed, and Python 3 needs KLayout's module (`klayout`, from PyPI), which the flow and the gap checks read GDS with. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan, power, integration and verification documents are in `doc/`, and the runs and their records in `runs/`.
