# kirkoswald-tc

kirkoswald-tc is the shared L1.5 cache of decoded texture blocks in one GPU
processing cluster, in ASAP7 at 1.45 GHz (690 ps). Eight SMs send it the
misses of their texture L1s, 4x4 texel blocks in BC1 to BC5, and it
returns each block decoded to RGBA8 in two 256-bit beats. Eight bank
partitions, one hardened abstract placed eight times, hold the tags, the
decoded lines and the miss state around a spine that carries the two
crossbars, the L2 port and the APB registers. Requests are scheduled in
rotating slots, so a hit returns in a fixed 11 cycles from any SM to any
bank.

![routed top level](doc/images/texture_cache_routed.png)

The picture is the routed top level: the eight bank placements (north row
R0, south row MX) around the spine, with the crossbar hub between bank
columns 1 and 2 and the east region at the right.

**Status: not signed off.** The bank passes its sign-off
(`SIGNOFF PASS texture_bank`). The top reaches GDS, routed with no router
violation, and its sign-off has run in full (runs/top-signoff.rst): 24
checks pass, LVS among them, DRC and power find nothing wrong, and three
checks stay open. Setup misses by
135 ps on input port paths, the static IR drop is 5.2% against the top
grid's 2%, and slew and load fail on the scan wires to the banks.
signoff/pending lists every open item with its figure. The RTL is frozen
as of commit 32eb2f5.

## RTL freeze and outline

The RTL is frozen as of commit 32eb2f5, its last change. Coverage is 98.8%
of lines and 98.2% of branches at the top and 100% of both in the bank. The
outline is fixed with it and never grows (Plan, RTL freeze):

| level | width | height | area |
|---|---|---|---|
| top die | 988.2 um | 247.05 um | 244,134.8 um2 (4:1) |
| bank | 143.424 um | 99.36 um | 14,250.6 um2 (cells and macros at 63%) |

A later RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.542 | bench `workload` in the sign-off runs of both levels, commit 27c7a9a |
| largest hit latency | at most 14 cycles | 11 | bench `workload` and `latency`, same runs |
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/texture_bank.toml --record`, commit 27c7a9a |
| sign-off, top | SIGNOFF PASS | not signed off: 24 checks pass; ir, electrical and setup open (see below) | `signoff run signoff/texture_cache.toml -j 13 --record`, commit 649ae4a |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +9.6 ps (SS), hold +10.1 ps (FF), extracted, after the ECO | bank sign-off, commit 27c7a9a |
| core clock, top | as above | setup -134.9 ps at 799 endpoints, hold +5.6 ps at sign-off; -121.0 ps and +5.9 ps in the flow's extraction | top sign-off, commit 649ae4a; `make route-top`, commit 27c7a9a |
| flat timing, both levels | closes against the block constraints | setup -154.9 ps at 834 endpoints (func, SS); hold -13.5 ps at 83 endpoints (FF, both modes) | `make flat-timing` on the sign-off extractions, commit a4fc011 |
| routing | no violation | 0 router violations at both levels; derated global-route overflow 1,477 (bank) and 20,375 (top) tracks | route and ECO stages |
| port registers against the mean clock arrival | within 30 ps | bank 15.2 ps (SS), 12.5 ps (FF); top 26.8 ps (SS), 22.6 ps (FF) | `make check-bank-clocks check-top-clocks`, commit 3d1ca7d |
| partition utilization | 63% | 63% of the synthesized cells and macros; 70.3% routed (listed miss) | `make check-targets-bank` |
| channels between partitions | at most 12 um | 11.66 um | `make check-targets-top` |
| SLVT share | at most 35% of cells | bank 26.5%, top 19.8% (routed) | `make check-targets-bank check-targets-top` |
| static IR drop | 1% bank, 2% top | bank 0.68%; top 5.17% (VSS) and 4.94% (VDD), listed miss | sign-off of each level; `check_targets.py` on both reports |
| bench coverage and mutants | 90% lines and branches; 85% of mutants | top 98.8% and 98.2%, bank 100%; mutants pass at both levels | sign-off runs, commit 27c7a9a |
| equivalence to the RTL | proved | ECO bank and routed top proved, by the equivalence check and by sign-off | `make equiv-bank equiv-top`; sign-off `equiv`, `rtl` |
| scan shift | every chain | 4 bank chains and 37 top chains pass on the routed netlists, with planted faults caught | `make scan-shift` |
| reset | no control output unknown after reset | pass on the top's RTL and the bank's netlist; runs without reset fail | `make reset-x reset-x-bank` |
| gate-level simulation | every run | bank 24 of 24, top 24 of 24 | sign-off `gatesim` |

### Top sign-off

`signoff run signoff/texture_cache.toml -j 13 --record` ran in full on the
routed top of commit 649ae4a in 4 h 13 min (runs/top-signoff.rst has an
excerpt of its summary, and runs/signoff.csv its figures).

| check | result |
|---|---|
| lock, size, structure, design, bench, equiv, coverage, rtl, crossings, gatesim, mutants, placement, grid, macros, lvs, parasitics, corners, exceptions, clocks, constrained, sdc, routing, levels, goals | pass |
| drc | nothing counted against the design: 495 of the die's 2,475 windows, every counted marker in a rule that stock blocks break (295,012 markers in 15 rules) |
| power | nothing failed: 531.6 mW, each bank with the 56.09 mW of its own run |
| slack | open: setup -134.9 ps at the slow corner in the functional mode, 799 endpoints, on input port paths; hold +5.6 ps |
| ir | open: 4.94% on VDD and 5.17% on VSS against 2%, worst at banks 3 and 4 |
| electrical | open: the banks' scan_in pins at up to 4.58 ns of slew, 16 scan entry gates over their load, and 20 APB inputs with no port buffer |

The run's verdict was SIGNOFF FAIL, because three rows of the pending
list (power, DRC, the record) named items that earlier partial runs had not
read and that this run passed; they are removed, and with the list as it
stands the same results give SIGNOFF OPEN. The figures rest on the SRAMs'
typical-only timing views, with the 10% derate that sign-off adds.

runs/clock-latency-trial.rst records trials towards the next pass:
shorter clock trees at both levels (the top's registers 208 ps earlier),
repeaters on the scan wires, and a top without repair at the global route,
which routed clean with 76,000 cells instead of 108,000. None of it is in
the flow yet.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan, the interface specification, the design review, the throughput note, the protocol models' note and the pin order of the top's edges |
| rtl/ | SystemVerilog: lib/ (SRAM, clock-gate and synchronizer wrappers), bank/, top/ |
| tb/ | the self-checking top-level testbench and the SRAM simulation models |
| model/ | the Python reference model, the cycle model of the slots, the Murphi models |
| constraints/ | SDC of both levels by mode (func, shift) |
| flow/ | one Tcl script per stage for each level, the flat timing and the GDS merge |
| scripts/ | own checks: floorplan and scan targets, targets of the routed layouts, stage figures against the pending list, flat timing summary, pin order |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| runs/ | the table of runs, the sign-off figures, the records of the runs that decided something, and the patches of trials (runs/trials/) |
| tests/ | decoder unit check, model unit tests, scan shift, reset and target checks, planted faults |

## Building and testing

The tools are the installed synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, the open tools of the machine
(OpenROAD, Verilator, KLayout, Python 3) and the sign-off command
`signoff`, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make -k -j 2 ci

It runs the model and decoder unit checks, the testbench, coverage and
mutants through `signoff run --only` at both levels, both levels' flows
through detailed routing (the bank's ECO and both GDS files included),
`signoff run --early` on each placed level, the stage figures against
signoff/pending, the floorplan and scan check with its planted faults, the
equivalence of each level's last netlist, the scan shift through every
chain and the four-state reset runs. It takes about 40 minutes on 15 cores.

`make` alone rebuilds every layout result and picture from the committed
files into build/. `make signoff` rebuilds both levels and runs the
sign-off command on each, then the own checks of what the command does not
measure: flat timing across both levels (`make flat-timing`), the targets of
the routed layouts (`make check-targets-bank check-targets-top` and their
planted faults), the scan shift, the reset runs and the equivalence checks.
The thread count is 8 (`THREADS`); the layout's results depend on it.
