# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a two-way walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. Both levels are taken to GDS and through the sign-off command. The design is not signed off: the open items are listed below and in `signoff/pending`.

![Routed top](runs/chitral_ptw.png)

The RTL is frozen at commit cc559bc (see the specification, "RTL freeze").

## Sign-off

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS is a sign-off. Each level had one whole run on the layout of commit 3ed1202 (the slice's layout is identical to that of commit 3ac5302, on which its run was made).

| Level | Verdict | Failing checks |
|---|---|---|
| `ptw_slice` | SIGNOFF FAIL | mutants (function): 20 of 30 caught with the bench of that run; 24 of 30 with the bench of commit f5d3905, against 26 |
| `chitral_ptw` | SIGNOFF FAIL | slack (timing): setup -2.7 ps at SS on three root-port inputs of slice 5; electrical (timing): `scan_out[7]` without a buffer; ir (layout): 3.39% on VDD and 2.56% on VSS against 1.8%; routing (layout): the rules check ran out of time on one tile; levels (project): the slice's run failed; mutants open (not judged) |

Excerpts of both reports are in `runs/signoff-first-pass.rst`; the figures are in `runs/signoff.csv`.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | sign-off bench, `+test=workload`, slice run on commit 3ac5302 |
| Hit latency | at most 8 cycles | 5 | sign-off bench, same run |
| Chain read gap | at most 7 cycles | 5 in the workload, 7 worst over the runs | sign-off bench, same run |
| Load lookups per kcycle | recorded | 644 | sign-off bench, same run |
| Coverage, lines and branches | at least 90% | slice 99.6% and 99.3%, top 99.7% and 99.2% | sign-off coverage, bench of commit f5d3905 |
| Mutants | 85% of 30, 70% of 20 in control | slice 24 of 30 (open), control set passes; top not judged (open) | sign-off mutants, bench of commit f5d3905 |
| Slice standard-cell utilization | 63% | 62.1% (sign-off `utilisation_pct` with macros 73.2%) | own floorplan check and slice sign-off, commit 3ac5302 |
| Slice outline | sized for 63% | 179.712 x 120.960 um | slice sign-off, commit 3ac5302 |
| Die | about 2:1 | 542.592 x 285.120 um, 154,704 um2 | top sign-off, commit 3ed1202 |
| Slice setup / hold, sign-off | 0 ps or more | +10.9 ps (func SS) / +8.9 ps (FF) | slice sign-off, commit 3ac5302 |
| Top setup / hold, sign-off | 0 ps or more | -2.7 ps (func SS, 3 endpoints, open) / +11.7 ps (FF) | top sign-off, commit 3ed1202 |
| Flat timing, setup / hold | 0 ps or more | -24.9 ps setup at func SS, TNS -201 ps (open); +7.2 ps hold at FF; shift met | own check `flat-timing`, commit 3ed1202 |
| Static IR drop, slice | at most 0.6% | 0.47% | slice sign-off `ir`, commit 3ac5302 (estimate, SRAM power by the specification's figures) |
| Static IR drop, top | at most 1.8% | 3.39% VDD, 2.56% VSS (open) | top sign-off `ir`, commit 3ed1202 (estimate) |
| DRC and LVS | clean | slice clean; top DRC clean on the windows the deck ran, LVS clean | sign-off `drc` and `lvs` |
| Router violations | 0 | 0 at both levels | flow route stage, commit 3ed1202 |
| SLVT share | at most 35% of cells | 7.6% slice, 19.4% top | own check `check-vt`, commit 3ed1202 |
| Flops behind clock gates | at least 90% | 100% slice, 96.6% spine | own check `check-gating`, commit 3ed1202 |
| Clock-tree slew | SDC or Liberty limit | 85.3 ps worst at SS against the Liberty limit of 320 ps (no SDC limit); sign-off `clocks` passes at both levels (28 ps top, 29.5 ps slice, typical) | own check `clock-slew`, commit 3ed1202 |
| Idle power over full load (estimate) | at most 15% | 7.6% | own check `check-power`, commit 3ed1202 |
| One busy, five idle over full load (estimate) | at most 30% | 23.3% | own check `check-power`, commit 3ed1202 |
| Scan shift through every chain | all pass | 60 of 60 (8 slice, 52 top) | own check `scan-shift`, commit 3ed1202 |
| SRAM enables on idle cycles | none | 0 on 36 SRAMs over 3,000 cycles | own check `check-sram-idle` |
| Unknown control outputs after reset | none | 0 in 992 cycles | own check `xcheck` |
| Equivalence, last netlists | proved | slice in two steps (RTL to synthesis, synthesis to routed), top in one | `make equivalence`, commit 3ed1202 |

Power and IR figures rest on the typical-only SRAM views and on the specification's SRAM power figures, so they are estimates. Timing of paths that touch an SRAM rests on its typical-only view and is an estimate too.

## Open items

- The top misses setup on three to twenty root-port request inputs of slice 5 (north-east): by 2.7 ps at sign-off and 11.8 ps in the flow's own routed report. The links cross slice 4 and the spine on M7, and port paths lose the derates of the top's clock tree (`runs/top-root-port-links.rst`).
- `scan_out[7]` has no buffer between slice 0's pin and the top pin.
- Mutants: the slice catches 24 of 30; the top's draw is not judged, because its no-mutant workload run fails on the RTL as the mutant flow reads it.
- The slice's whole run failed mutants, so the top's `levels` check cannot pass.
- Flat timing across the hierarchy misses setup by 24.9 ps (TNS -201 ps) on the same root-port links and on `axi_araddr`. The top's static drop is 3.4% against its 1.8% share: the M8 and M9 mesh needs wider or denser straps. The top's routing-rules check timed out after 30 minutes and runs again with `patience = 6`. A clean-checkout CI run took about an hour on this machine beside other runs, against an aim of 30 minutes, most of it in the mutants of both levels. The workload test changed after the whole runs (commit 25cecd6), so `runs/signoff.csv` holds the figures of the earlier window (644 load lookups per kcycle, now 521).

## Use

`make all` builds both levels to GDS from committed files, `make signoff` runs the sign-off command on each level and then the project's own checks, `make ci` is the test command (also run by `.ci/run`), and `make model` runs the protocol models (needs the Debian package rumur). `build/` should be a link to a folder outside the checkout. Tool versions and which tool runs each step are in `tools/README.rst`; the specification, interface, floorplan and verification documents are in `doc/`, and the runs and their records in `runs/`.
