# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command. The slice is signed off (SIGNOFF PASS). The top is not: its last whole run failed DRC and LVS on a GDS whose three mirrored slices the merge had misplaced (mended; LVS and DRC passed on the mended GDS in runs of their own), and its mutants are open. See the open items below.

![Routed top](runs/chitral_ptw.png)

The RTL is frozen at commit cc559bc (see the specification, "RTL freeze"); no RTL has changed since.

## Sign-off

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. The last whole run of each level was made on the layouts that commit 2c7eb31 builds, the slice first, since the top takes each slice's power from the slice's run.

| Level | Verdict | Failing checks |
|---|---|---|
| `ptw_slice` | SIGNOFF PASS | none (29 checks passed; frozen, antenna, levels, faults and record not applicable) |
| `chitral_ptw` | SIGNOFF FAIL in the whole run; OPEN on the mended GDS | whole run: lvs and drc (the GDS merge had placed the three mirrored slices 120.96 um too low; mended in commit cdd0f1d, after which `--only lvs,levels` and `--only drc` pass on the same layout); mutants open (pending): 25 of 30 against 26, 12 of 20 in control against 14 |

Excerpts of both reports are in `runs/signoff-final.rst`, and the figures in `runs/signoff.csv`, which these runs wrote. Release 1.0 is not signed off: sign-off's `--release` refuses `--record`, the record had to be written first, and no release run followed in this session; the top's mutants are open in any case.

## Targets and measured results

Sources: "slice run" and "top run" are the whole sign-off runs above (layouts of commit 2c7eb31); "own check" is the project's check of the same name on those layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | slice run, bench `+test=workload` |
| Hit latency | at most 8 cycles | 5 | slice run, bench |
| Chain read gap | at most 7 cycles | 5 | slice run, bench |
| Load lookups per kcycle, walker occupancy | recorded | 968, 96% (window 5,154 to 7,881 ns) | slice run, bench |
| Coverage, lines and branches | at least 90% | slice 99.6% and 99.3%; top 99.7% and 99.2% | slice run, top run |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 16 of 20 (pass); top 25 of 30 and 12 of 20 (open, listed as pending) | slice run, top run |
| Slice standard-cell utilization | 63% | 61.2% (72.6% with macros) | flow report, commit f2d0b67 |
| Slice outline | at most 22,000 um2 | 179.712 x 120.960 um, 21,738 um2 | slice run, goal `die_area_um2` |
| Die | at most 162,500 um2 | 542.592 x 285.120 um, 154,704 um2 | top run |
| Slice setup / hold | 0 ps or more | +19.2 ps (func SS) / +7.1 ps (FF) | slice run |
| Top setup / hold | 0 ps or more | +36.7 ps (func SS) / +10.1 ps (FF); clock latency 680.7 ps, skew 22.5 ps, port skew 11.9 ps at sign-off | top run |
| Flat timing setup / hold | aim +10 ps / +5 ps | +13.4 ps (func SS) / +7.0 ps (FF); shift met | own check `flat-timing` |
| Clock insertion at the spine's registers, SS / TT / FF | recorded | 676.7 / 491.5 / 385.8 ps; port registers within 9.6 ps of the mean | `make handoff` reports, commit a6ac18d |
| Static IR drop, slice | at most 0.6% | 0.456% VDD, 0.449% VSS | slice run (estimate) |
| Static IR drop, top | at most 1.8% | 1.11% VDD (7.79 mV), 1.10% VSS, at the slices' own power (368.8 mW of 375.5 mW) | top run (estimate) |
| DRC and LVS | clean | slice: DRC on 47 of 234 windows and LVS clean; top: LVS clean and DRC clean on 319 of the die's 1,595 windows, on the mended GDS; the project's whole-die DRC (`make drc-full`) has not finished a level | slice run, top run |
| Router violations | 0 | 0 at both levels | flow route stage |
| SLVT share | at most 35% of cells | 5.1% slice, 13.1% top | own check `check-vt` |
| Flops behind clock gates | at least 90% | 100% slice, 96.6% spine | own check `check-gating` |
| Clock-tree slew | SDC or Liberty limit | 82.4 ps worst against the Liberty limit of 320 ps | own check `clock-slew` |
| Idle power over full load (estimate) | at most 15% | 5.6% (standard cells, whole block) | own check `check-power` |
| One busy, five idle over full load (estimate) | at most 30% | 21.5% (standard cells, whole block) | own check `check-power` |
| Scan shift through every chain | all pass | 60 of 60 (8 slice, 52 top) | own check `scan-shift` |
| SRAM enables on idle cycles | none | 0 on 36 SRAMs over 3,000 cycles | own check `check-sram-idle` |
| Unknown control outputs after reset | none | 0 in 992 cycles | own check `xcheck` |
| Equivalence, last netlists | proved | slice in two steps, top in one | `make equivalence` in CI at commit 2c7eb31 |
| CI from a clean clone, empty HOME | aim 30 minutes, under 60 | 1,297 s (21.6 minutes), beside the slice's whole sign-off run | `.ci/run` at commit 2c7eb31 |

Power and IR figures rest on the typical-only SRAM views and on the specification's SRAM power figures, so they are estimates. Timing of paths that touch an SRAM rests on its typical-only view and is an estimate too. The full power table, with its activity, is in the power document.

## Open items

- The top's mutants: 25 of 30 caught against 26, and 12 of 20 in the control set against 14. Mutant 19 (configuration busy flag) was caught only while a STATUS read fell inside an update by chance; 2, 11, 15 and 20 sit on a line no run covers, on 65,536 parity events, on a clock gate's test pin and on the test-mode reset bypass; the control survivors were not proved harmless, because their equivalence proofs ran out of memory. Listed in `signoff/pending`.
- The top's last whole run failed DRC and LVS on the misplaced GDS. The merge is mended (commit cdd0f1d); LVS and DRC pass on the mended GDS in runs of their own, but no whole run of the top was made after the fix.
- Release 1.0 is not signed off: no `--release` run was made (it refuses `--record`, and the record came first), and the top's mutants are open. The release notes are in the documents, and the tag `v1.0` marks the landing commit, whose layouts are those of these runs.
- Sign-off's DRC samples windows of a large die (47 of the slice's 234 windows, 319 of the top's 1,595). The project's whole-die check (`make drc-full`) runs the flow's deck on the whole GDS, but no level has finished it here: its latch-up rule did not end in 15 minutes and is left out, and tiled runs of the slice ran out of memory beside other work.
- Read by reasoning, not tested: the walk cache chooses its victim with one toggle for the whole cache (`rtl/ptw_walk_cache.sv`, lines 230 to 246), where the specification asks for the way not used last in that set. A test would fail on the frozen RTL; it is not written, and the RTL is not changed.
- `make signoff` was not run from a clean checkout in one piece: the whole runs were made by hand on the build that the flow had made from the committed files, and the own checks by their targets. A clean-clone CI run at commit 2c7eb31 passed in 1,297 s.
- Power figures rest on one slice on its netlist and five on their RTL, and the SRAMs at the specification's figures, so they are estimates.

## Use

`make all` builds both levels to GDS from committed files, and `make signoff` runs the sign-off command on each level and then the project's own checks. `make ci` is the test command (also run by `.ci/run`); it runs sign-off's quick groups of both levels beside the flow of both levels, then the checks on the layouts and netlists, side by side (`CI_JOBS` jobs of `THREADS` threads each). `make handoff` writes the hand-off views of both levels with a manifest, `make power` the power figures, `make views-commit` the committed slice abstract under `views/`, `make drc-full` the whole-die DRC, and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. The sign-off command `signoff` must be installed. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan, power, integration and verification documents are in `doc/`, and the runs and their records in `runs/`.
