# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command.

Release 1.2 mends two slice defects of release 1.1: a page invalidation through `INV_COMMAND` now makes the walk of its key stale, and the completion queue makes a slot for a completion as soon as it has waited 16 cycles, also behind another completion (see the Release 1.2 Notes and `runs/release-1.2.rst`). Both levels are laid out by a new run of the flow, on release 1.1's slice outline, so the die and the bump map are unchanged. Release 1.2 is commit b17b68c: its RTL and layout are those of 4460eda and 9736244, and its testbench adds a test for a slice mutant survivor and judges chain-read gaps by the Specification's rule after an AR stall. `make signoff` ran as one command from a clean clone of b812a8b (the same RTL and layout, the earlier testbench): SIGNOFF PASS at both levels and every own check passed. `make release` then ran from a clean clone of b17b68c, whose `make all` built the same layouts byte for byte: the release bars passed at both levels (see below).

![Routed top](runs/chitral_ptw.png)

## Releases

The repository holds no tags; each release is named by its commit.

| Release | Commit | Sign-off runs | Verdicts |
|---|---|---|---|
| 1.0 | 4d3a9da | `make signoff` from a clean clone, then `make release`, on 4d3a9da | SIGNOFF PASS at both levels in both (see `runs/signoff-final.rst`) |
| 1.1 | 69a8d01 | `make all`, then `make signoff` (whole runs with `--record`), from a clean clone of 69a8d01 with `build/` linked to an empty folder; then `make release` in the same clone | `make signoff`: SIGNOFF PASS at both levels; `make release`: SIGNOFF PASS at both levels (the top's run once again, after the kernel ended its first; see `runs/signoff-1.1.rst`) |
| 1.2 | b17b68c | `make all` and `make signoff` (whole runs with `--record`, then the own checks) from a clean clone of b812a8b; `make all` and `make release` from a clean clone of b17b68c, which differs only in the testbench, its document and the records | `make signoff`: SIGNOFF PASS at both levels, every own check passed; `make release`: SIGNOFF PASS at both levels |

`make all` builds both levels from committed files, from synthesis to GDS, views and pictures; from clean clones of b812a8b and b17b68c it took 585 s and 609 s at `THREADS=4`, and the final DEF and netlists of both levels equal, byte for byte, those of the development build and of each other. To build an earlier release, check out its commit and run `make all` there: at 69a8d01 it builds release 1.0's layouts into `build/release-1.0` from `rtl/release-1.0.diff` and patches them with the ECO of release 1.1. That ECO's make rules are kept in `flow/eco-1.1.mk`, which the Makefile no longer includes, with its scripts (`flow/eco_patch.py`, `flow/eco.tcl`, `scripts/frozen_config.py`), the 1.0 RTL difference (`rtl/release-1.0.diff`, which is the difference from 69a8d01's RTL) and its frozen-layout settings (`signoff/*.frozen.toml`, no longer included by the sign-off configurations). None of them runs in the build or in CI at this commit.

## Sign-off of release 1.2

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. Release 1.2 is a new run of the flow, so its configurations freeze nothing (`frozen` is not applicable). Both clean clones had `build/` linked to an empty folder and ran at `THREADS=4` and `SIGNOFF_JOBS=8`.

`make signoff` from a clean clone of b812a8b, as one command (9,623 s in all):

- `make all` and the bump feed points: 585 s.
- Slice, whole run with `--record` (3,561 s): SIGNOFF PASS, 29 checks passed (`lock` among them; not applicable: frozen, antenna, levels, faults, record). Setup +8.8 ps at SS (on `rp_req_valid` into the input register, the 580 ps port budget), hold +9.0 ps at FF; equiv 6 of 6; mutants 26 of 30 and 15 of 20; coverage 99.6% of lines and 99.4% of branches; drop 0.438% on VSS and 0.416% on VDD; power 61.30 mW; clock slew 30.3 ps at TT, port-register skew 14.5 ps at SS; hit latency 6 and chain-read gap 6 cycles.
- Top, whole run with `--record` (2,492 s): SIGNOFF PASS, 30 checks passed, `levels` (the slice's run above) and `lock` among them. Setup +39.9 ps at SS (on `rp3_req_tag[5]` into slice 3), hold +16.6 ps at FF; gatesim 24 of 24; mutants 27 of 30 and 17 of 20; coverage 100% and 99.5%; drop 1.111% on VDD (7.77 mV) and 1.097% on VSS at 374.5 mW, of which the slices draw 367.8 mW at their own run's power; clock latency 607.5 ps at SS, skew 19.2 ps, port-register skew 8.6 ps; hit latency 6 and chain-read gap 6 cycles.
- The own checks (`SIGNOFF_CHECKS`, 2,967 s): all passed (`check-vt`, `check-gating`, `scan-shift` 60 of 60 chains, `xcheck`, `check-sram-idle`, `check-status-sync`, `check-power`, `flat-timing`, `clock-slew`, `check-results` and both floorplan checks). The command ended with "signoff: every run and check passed or is pending".
- Both runs wrote `runs/signoff.csv`, with the same figures as the record already committed.

`make release` from a clean clone of b17b68c, after `make all` (609 s) and the bump feed points; the final DEF, netlists, views and feed points of both levels equal those of the clone above byte for byte:

- Slice (3,060 s): SIGNOFF PASS with the release bars, 30 checks passed, `record` 22 of 22 against `runs/signoff.csv`. Mutants 27 of 30 and 15 of 20: survivor 3 of the runs above (the pre-apply mark of a queued completion) is caught by the new part of `+test=invalidate`. Timing, drop, power and coverage as in the slice's run above.
- Top (2,389 s): SIGNOFF PASS with the release bars, 31 checks passed, `levels` (the slice's release run) and `record` 23 of 23 among them. Mutants 27 of 30 and 17 of 20, coverage 100% and 99.5%, with the same survivors as the top's run above; timing, drop, power and clocks as there.
- `make release` took 5,449 s and ended with "release: both levels passed the release bars".

`runs/release-1.2.rst` gives every run of the release, the failed ones among them, with excerpts of their reports.

## Targets and measured results of release 1.2

Sources: "slice run" and "top run" are the whole sign-off runs of `make signoff` on b812a8b named above; "own check" is the project's check of the same name in the same command and clone (2,967 s, all passed); "release runs" are the runs of `make release` on b17b68c. Release 1.1's figure follows in brackets where it differs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | slice run and top run, bench `+test=workload` |
| Hit latency | at most 8 cycles | 6, counted from the edge that samples the request to the edge that samples the completion (1.1's bench dated the completion one edge early and gave 5) | slice run and top run, bench |
| Chain read gap | at most 7 cycles | 6, counted between the edges that sample the R and the AR handshakes (1.1's bench: 5, one edge short) | slice run and top run, bench |
| Completion of a walk that ends alone, under a hit in every cycle | at most 40 cycles after its last beat | 38 (1.1's RTL: 56) | bench `+test=review` |
| Load lookups per kcycle, walker occupancy | recorded | 969, 96% (window 5,154 to 7,881 ns) | slice run and top run, bench |
| Coverage, lines and branches | at least 90% | slice 99.6% and 99.4%; top 100% and 99.5% | slice run, top run |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 15 of 20 (16), 27 of 30 in the release run; top 27 of 30 (28) and 17 of 20 (18), the same in the release run | slice run, top run, release runs |
| Slice standard-cell utilization | 63% | 62.1% (61.9%), 73.1% with macros | `check-floorplan-slice` in `make all` |
| Slice outline | at most 22,000 um2 | 179.712 x 120.960 um, 21,738 um2 (kept from release 1.1) | slice run |
| Die | at most 162,500 um2 | 542.592 x 285.120 um, 154,704 um2 | top run, goal `die_area_um2` |
| Slice setup / hold | 0 ps or more | +8.8 ps (+16.8) at func SS, on `rp_req_valid` into the input register / +9.0 ps (+6.8) at FF | slice run |
| Top setup / hold | 0 ps or more | +39.9 ps (+36.6) at func SS / +16.6 ps (+10.1) at FF; clock latency 607.5 / 445.0 / 352.4 ps at SS / TT / FF (680.7 / 494.6 / 388.3), skew 19.2 ps (32.8), port-register skew 8.6 ps (11.9) | top run |
| Static IR drop, slice | at most 0.6% | 0.416% VDD (2.91 mV) (0.456%), 0.438% VSS | slice run (estimate) |
| Static IR drop, top | at most 1.8% | 1.111% VDD (7.77 mV) (1.115%), 1.097% VSS, at 374.5 mW of which the slices draw 367.8 mW at their own run's power | top run (estimate) |
| Clock slew, port-register skew (slice) | 60 ps, 45.5 ps | 30.3 ps at TT (38.4), 14.5 ps at SS (16.8) | slice run |
| DRC and LVS | clean | LVS clean; DRC clean on the windows that sign-off samples (47 of the slice's 234), 319 of the top's 1,595. The project's whole-die DRC of the slice marks the same rules outside its stock set as in release 1.1 (see below) | slice run, top run; `make drc-full-slice` |
| Router violations | 0 | 0 at both levels | slice run, top run |
| Equivalence, last netlists | proved | sign-off's `equiv`, 6 of 6 items at each level | slice run, top run |
| SLVT share | at most 35% of cells | 3.1% slice (5.1%), 13.0% top (13.1%) | own check `check-vt` |
| Flops behind clock gates | at least 90% | 100% slice (12,287 flops), 96.6% spine | own check `check-gating` |
| Clock-tree slew | SDC or Liberty limit | 81.2 ps worst (82.4) against the Liberty limit of 320 ps | own check `clock-slew` |
| Flat timing setup / hold | aim +10 ps / +5 ps | +33.1 ps (+7.7) at func SS / +9.2 ps (+6.9) at FF; shift met | own check `flat-timing` |
| Idle power over full load (estimate) | at most 15% | 5.3% (5.6%) (standard cells, whole block) | own check `check-power` |
| One busy, five idle over full load (estimate) | at most 30% | 21.2% (21.5%) (standard cells, whole block) | own check `check-power` |
| Scan shift through every chain | all pass | 60 of 60 (8 slice, 52 top) | own check `scan-shift` |
| SRAM enables on idle cycles | none | 0 on 36 SRAMs over 3,000 cycles | own check `check-sram-idle` |
| Unknown control outputs after reset | none | 0 in 992 cycles | own check `xcheck` |
| CI from a clean clone, empty HOME | aim 30 minutes, under 60 | `.ci/run` passed in 1,983 s on d746d1d (release 1.2's testbench, RTL and layout), run with an empty HOME from a clean clone beside no other run; 1,527 s as the CI of the landing of b812a8b | `.ci/run` on d746d1d; CI of the landing of b812a8b |

Power and IR figures rest on the typical-only SRAM views and on the specification's SRAM power figures, so they are estimates. Timing of paths that touch an SRAM rests on its typical-only view and is an estimate too. The full power table, with its activity, is in the power document.

Flat setup rose from +7.7 to +33.1 ps, because the new layout has no patch gates: the slices' inner paths read +35.5 ps flat and alone, and the worst flat path crosses a slice's boundary (+33.5 ps). Flat hold across the boundary is +37.1 ps, 12.8 ps better than the top read with the slices' fast views (+24.3 ps), so the views written one corner a session are not optimistic.

## Whole-die DRC

`make drc-full` checks each level in parts whose results a rerun keeps (see the verification document). On release 1.2 it ran on the slice: all 21 parts (20 in a first run that gave way to sign-off for memory, the last in a second), 11,184 s of part time. Latch-up (`ACTIVE.LUP.1`) marks nothing. Outside the project's stock set it found 11,300 markers of the same six rules as in release 1.1 (11,110): `M4.S.5` 6,812, `V0.S.1` 2,010, `M5.S.5` 1,942, `LIG.LISD.S.7` 388, `M4.S.3` 92 and `M4.S.4` 56. The top's whole-die run (57,468 s of part time on release 1.1) has not been run on release 1.2. The causes below were traced on release 1.1; the slice's figures of 1.2 have the same rules and nearly the same counts.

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

None known. Release 1.2 mends the two rules that release 1.1's slice broke (the stale marking of a kind-3 invalidation and the completion queue's wait); the directed parts of `+test=invalidate` and `+test=review` that show them failed on release 1.1's RTL and stay in both levels' bench lists.

## Open items and known gaps

- `make signoff` ran on b812a8b and `make release` on b17b68c, which changes only the testbench, its document and nothing that the flow reads. The whole runs with `--record` (and so `runs/signoff.csv`) are of b812a8b's testbench; the release runs, which repeat every check of a whole run at the release bars, are of b17b68c's.
- The resets run's mid-traffic step lowers both resets together for their own minimum lengths, which the Specification's rule for both resets low together also covers as worded; no check of the testbench covers that rule.
- The whole-die DRC fails on the slice with the markers above, which sign-off's sampled DRC does not count, and has not been run on the top of release 1.2 (on release 1.1 it took 57,468 s of part time, more than a session allows beside the sign-off runs). Fixing the router's M4 and M5 markers needs their rules in the router's technology data and a new route, and the grid's via markers a grid whose vias fill their straps.
- The new part of `+test=corners` (queued continuations of every walker) was tried against its mutant only with the bit inverted at walker 31, where it fails; in sign-off's draw that survivor is caught.
- The top's twelve bench runs took 39.1 s together in the top's run of `make signoff` and 36.1 s in its release run, under the 40 s that sign-off advises but with little room; a run of the bench group beside a whole sign-off run took 43 s.
- The chain-read gap check leaves out every gap whose wait met `axi_arready` low, or began while a continuation that met it low was still waiting, as the Specification's bound does. Under the random runs' stalls that leaves out a large share of the gaps (in `+test=random +seed=10` of the four-state simulator, 12,482 left out against 8,814 timed), so the bound is judged mainly in the runs with few stalls.
- The two simulators draw different stimulus from one seed in `+test=random` and wherever the table is built, because some statements draw twice from one generator in one expression.
- Mutant survivors: slice control survivor 107 (a queue entry's age counting past its limit) was not analysed. The top's survivors 0, 91 and 95 make a completion-queue slot early (read from the RTL, not simulated); no check of the testbench holds the Specification's 16-cycle wait as a lower bound, so they survive.
- Power figures rest on one slice on its netlist and five on their RTL, and the SRAMs at the specification's figures, so they are estimates.

## Use

`make all` builds both levels to GDS from committed files by the whole flow, and `make signoff` runs the sign-off command on each level with `--record` (`SIGNOFF_RECORD=` leaves the record alone) and then the project's own checks. `make release` runs the sign-off command with the release bars on both levels, on the layouts that `make signoff` judged. `THREADS` sets the flow's threads and `SIGNOFF_JOBS` the sign-off command's cores. `make ci` is the test command (also run by `.ci/run`); it runs sign-off's quick groups of both levels beside the flow of both levels, then the checks on the layouts and netlists, side by side (`CI_JOBS` jobs of `THREADS` threads each). `make handoff` writes the hand-off views of both levels with a manifest, `make power` the power figures, `make views-commit` the committed slice abstract under `views/`, `make drc-full` the whole-die DRC in parts that a rerun keeps (`make drc-cells` and `make drc-where` classify its markers), and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. The sign-off command `signoff` must be installed. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan, power, integration and verification documents are in `doc/`, and the runs and their records in `runs/`.
