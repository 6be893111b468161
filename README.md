# Chitral-PTW

Chitral-PTW is the hashed page-table walker and translation cache of a server I/O hub, in ASAP7 at 1.1 GHz. Six slices (`ptw_slice`, one partition hardened once and placed six times, each with a 4-way 1,024-entry TLB, a walk cache and 32 walkers) sit in two rows of three beside a spine (`chitral_ptw`) that arbitrates table reads onto one AXI4 read master, returns read data, broadcasts invalidations and holds the registers. The design is not signed off.

![Routed top](runs/chitral_ptw.png)

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit lookups per kcycle | at least 1000 | 1000 | testbench `+test=workload`, commit e5b1bf2 |
| Hit latency | at most 8 cycles | 5 | testbench, all nine runs, commit e5b1bf2 |
| Chain read gap | at most 7 cycles | 7 (workload 5) | testbench `+test=random +seed=9`, commit e5b1bf2 |
| Load lookups per kcycle | recorded | 644 | testbench `+test=workload`, commit e5b1bf2 |
| Slice setup at SS, routed, func | 0 ps or more | +21.5 ps | flow route stage, commit 3211770 |
| Slice hold at FF, routed | 0 ps or more | +12.3 ps | flow route stage, commit 3211770 |
| Top setup at SS, routed, func | 0 ps or more | +4.9 ps (earlier run -10.7 ps) | flow route stage, commit 3211770 |
| Router violations, slice | 0 | 0 | flow route stage, commit 3211770 |
| Slice standard-cell utilization | 63% | 74% (too high, open) | flow final stage at 24 walkers, before commit e5b1bf2 |
| SLVT share | at most 35% | 5.8% slice | flow final stage, before commit e5b1bf2 |
| SLVT share, final netlists | at most 35% | 6.2% slice, 15.6% top | own check check-vt, commit after 3211770 |
| Flops behind clock gates | at least 90% | 100% slice, 51.2% spine (miss, open) | own check check-gating, commit after 3211770 |
| Idle power over full load (estimate, typical SRAM views) | at most 15% | 6.4% | own check check-power, commit after 3211770 |
| One busy, five idle over full load (estimate) | at most 30% | 21.9% | own check check-power, commit after 3211770 |
| Scan shift through every chain | all pass | 8 of 8 slice, 52 of 52 top | own check scan-shift, commit after 3211770 |
| SRAM enables on idle cycles | none | 0 on 36 SRAMs over 3,000 cycles | own check check-sram-idle |
| Unknown control outputs after reset | none | 0 in 992 cycles | own check xcheck |
| Sign-off | SIGNOFF PASS | not run in full | only lock, design, bench and early checks were run |

Sign-off bench at the top passed 9 of 9 runs after commit e5b1bf2 in a run outside CI; CI repeats it. IR drop, DRC and LVS have not been measured. The own checks run with `make own-checks`, outside CI.

## Use

`make all` builds both levels to GDS, `make ci` is the test command (also run by `.ci/run`), and `make model` runs the protocol models (needs the Debian package rumur). The sign-off command `signoff` is a tool the project needs. Tool versions and which tool runs each step are in `tools/README.rst`. The specification is in `doc/`.
