# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command. Both are signed off: `make signoff`, run from a clean clone of commit 4d3a9da, gave SIGNOFF PASS at the slice and at the top, and every own check passed. Both release runs (`--release`) passed on the same commit, which the tag `v1.0` marks.

![Routed top](runs/chitral_ptw.png)

The RTL is frozen at commit cc559bc (see the specification, "RTL freeze"); no RTL has changed since. Two known deviations from the specification are listed below.

## Sign-off

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. The verdicts below come from `make all` and then `make signoff`, run as one command from a clean clone of commit 4d3a9da with `build/` linked to an empty folder, the flow at `THREADS=4` and the sign-off runs at `SIGNOFF_JOBS=8`. `make signoff` runs the slice first, since the top takes each slice's power from the slice's run, writes each level's figures to `runs/signoff.csv` (`--record`), and then runs the project's own checks.

| Level | `make signoff`, commit 4d3a9da | Release run (`--release`), commit 4d3a9da |
|---|---|---|
| `ptw_slice` | SIGNOFF PASS (29 checks passed; frozen, antenna, levels, faults and record not applicable) | SIGNOFF PASS (30 checks passed, record among them; frozen, antenna, levels and faults not applicable), 3,582 s |
| `chitral_ptw` | SIGNOFF PASS (30 checks passed; frozen, antenna, faults and record not applicable) | SIGNOFF PASS (31 checks passed, record among them; frozen, antenna and faults not applicable), 3,446 s |
| Own checks | all passed: check-vt, check-gating, scan-shift, xcheck, check-sram-idle, check-power, flat-timing, clock-slew, check-results and both floorplan checks | not part of the release bars |

| Part of the clean run | Wall time | Result |
|---|---|---|
| `make all` (both levels to GDS) | 1,059 s | exit 0 |
| `ptw_slice` whole sign-off | 4,238 s | SIGNOFF PASS |
| `chitral_ptw` whole sign-off | 3,766 s | SIGNOFF PASS |
| own checks | 4,484 s | all passed: check-vt, check-gating, scan-shift, xcheck, check-sram-idle, check-power, flat-timing, clock-slew, check-results and both floorplan checks (check-power took 3,379 s of it, beside the release run) |
| `make release`, slice and top | slice 3,582 s, top 3,446 s | SIGNOFF PASS at both levels with the release bars |
| `make handoff` | 81 s | exit 0, views of both levels with a manifest |
| `make power` | 4,197 s (a second run; the first was ended at 2,575 s when the kernel killed its compiler beside the top's release run) | exit 0: the same figures as `check-power` (full load 120.56 mW of standard cells, idle 5.6%, one busy 21.5%), gating 96.6%, no SRAM enabled when idle |

`make release` (sign-off with `--release` on both levels, nothing open) ran in the same checkout on the same commit and layouts, once the top's whole run of `make signoff` had ended and while its own checks ran. Both levels passed the release bars, and each run's `record` check found its figures within the bars of `runs/signoff.csv`. The tag `v1.0` marks commit 4d3a9da. Excerpts of the reports are in `runs/signoff-final.rst`.

## Targets and measured results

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

Both were found in the RTL, which is frozen for release 1.0, and are not changed:

- The walk cache chooses its victim with one toggle for the whole cache (`rtl/ptw_walk_cache.sv`, lines 230 to 246), where the specification, section Walk cache, asks for the way not used last in that set. Read from the RTL by reasoning; no run checks the rule, because a run that did would fail on the RTL as it stands.
- The applied flag of `STATUS` rises when the spine loads its configuration, about 250 `clk` cycles before the busy flag falls, where the specification, section Configuration update, sets it in the last step. In the bench run `+test=walkers +seed=12 +also=modes`, 23 `STATUS` reads in functional mode and 24 in test mode showed both flags set. No run checks when the applied flag rises.

## Open items and known gaps

- The project's whole-die DRC (`make drc-full`) has not finished a level. The latch-up rule `ACTIVE.LUP.1` is now in it, grown in two steps that give the same region (8 s a line on the whole slice, where one 30 um growth had not ended in 12 minutes), and the bad input must show a transistor without a tap. But a tiled run of the slice needs about 100 minutes at three threads, the top about seven times that, and every run beside a whole sign-off was ended by the kernel when sign-off's equivalence prover filled the memory (the check gives way by design). The furthest reached line 272 of the deck's 569 on the slice. Sign-off's DRC, which samples windows (47 of the slice's 234, 319 of the top's 1,595), is clean; the rest of each die is covered by no DRC run.
- Mutants that survive at the top, with the bars met: in the whole draw, 2 (an invalidation write's mask; `+test=overlap` alone catches it, but not as a part after `+test=invalidate`, which the twelve-run limit of sign-off's design check calls for), 11 (the carry into the top byte of an event counter, which shows only at the 16,777,216th parity event, about 50 minutes of simulation) and 15 (a read-return column gate's inverted test enable, which only opens the gate with `scan_en` low; the clock-gate check that caught it reached into the design, which the design check forbids). In the control draw, 101 (the walker pool's result permission register loaded in every cycle) and 108 (a walker's head flag cleared at every return), which change nothing at the pins by reasoning. The prover that would try them for equivalence ran out of memory, so none is proved. The slice's four and four survivors are as before. Details are in the verification document.
- The configuration busy flag is checked only around its fall: the register port is held by the `CONFIG_APPLY` access, so no run times its rise, and a read within one `clk` period of the fall may show either value.
- CI was not run again after this release's bench changes. Its sign-off groups (lock, design, bench, coverage, mutants) passed at both levels inside the whole runs above.
- Power figures rest on one slice on its netlist and five on their RTL, and the SRAMs at the specification's figures, so they are estimates.

## Use

`make all` builds both levels to GDS from committed files, and `make signoff` runs the sign-off command on each level with `--record` (`SIGNOFF_RECORD=` leaves the record alone) and then the project's own checks. `make release` runs the sign-off command with the release bars on both levels, on the layouts that `make signoff` judged. `THREADS` sets the flow's threads and `SIGNOFF_JOBS` the sign-off command's cores. `make ci` is the test command (also run by `.ci/run`); it runs sign-off's quick groups of both levels beside the flow of both levels, then the checks on the layouts and netlists, side by side (`CI_JOBS` jobs of `THREADS` threads each). `make handoff` writes the hand-off views of both levels with a manifest, `make power` the power figures, `make views-commit` the committed slice abstract under `views/`, `make drc-full` the whole-die DRC, and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. The sign-off command `signoff` must be installed. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan, power, integration and verification documents are in `doc/`, and the runs and their records in `runs/`.
