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
| Sign-off | SIGNOFF PASS | not run in full | only lock, design, bench and early checks were run |

Sign-off bench at the top passed 9 of 9 runs after commit e5b1bf2 in a run outside CI; CI repeats it. IR drop, power ratios, DRC and LVS have not been measured.

## Use

`make all` builds both levels to GDS, `make ci` is the test command (also run by `.ci/run`), and `make model` runs the protocol models (needs the Debian package rumur). The sign-off command `signoff` is a tool the project needs. Tool versions and which tool runs each step are in `tools/README.rst`. The specification is in `doc/`.
