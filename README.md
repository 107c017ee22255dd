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
violation, but misses setup by 121 ps on input port paths, fails slew on
its scan wires to the banks, and its sign-off has run only in parts (no
DRC); signoff/pending lists every open item with its figure. The RTL is
frozen as of commit 32eb2f5.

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
| sign-off, top | SIGNOFF PASS | not signed off; see below | commits 27c7a9a to a4fc011 |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +9.6 ps (SS), hold +10.1 ps (FF), extracted, after the ECO | bank sign-off, commit 27c7a9a |
| core clock, top | as above | setup -121.0 ps, hold +5.9 ps in the flow's extraction | `make route-top`, commit 27c7a9a; CI clone at 044988d |
| flat timing, both levels | closes against the block constraints | setup -154.9 ps at 834 endpoints (func, SS); hold -13.5 ps at 83 endpoints (FF, both modes) | `make flat-timing` on the sign-off extractions, commit a4fc011 |
| routing | no violation | 0 router violations at both levels; derated global-route overflow 1,477 (bank) and 20,375 (top) tracks | route and ECO stages |
| port registers against the mean clock arrival | within 30 ps | bank 15.2 ps (SS), 12.5 ps (FF); top 26.8 ps (SS), 22.6 ps (FF) | `make check-bank-clocks check-top-clocks`, commit 3d1ca7d |
| partition utilization | 63% | 63% of the synthesized cells and macros; 70.3% routed (listed miss) | `make check-targets-bank` |
| channels between partitions | at most 12 um | 11.66 um | `make check-targets-top` |
| SLVT share | at most 35% of cells | bank 26.5% (routed) | `make check-targets-bank` |
| static IR drop | 1% bank, 2% top | bank 0.68% | bank sign-off |
| bench coverage and mutants | 90% lines and branches; 85% of mutants | top 98.8% and 98.2%, bank 100%; mutants pass at both levels | sign-off runs, commit 27c7a9a |
| equivalence to the RTL | proved | ECO bank and routed top proved, by the equivalence check and by sign-off | `make equiv-bank equiv-top`; sign-off `equiv`, `rtl` |
| scan shift | every chain | 4 bank chains and 37 top chains pass on the routed netlists, with planted faults caught | `make scan-shift` |
| reset | no control output unknown after reset | pass on the top's RTL and the bank's netlist; runs without reset fail | `make reset-x reset-x-bank` |
| gate-level simulation | every run | bank 24 of 24, top 24 of 24 | sign-off `gatesim` |

### Top sign-off

The top's sign-off was run on the routed layout in parts, each with its
own output folder, because a whole run did not fit the session: its DRC
cuts the 988 x 247 um die into 495 windows, of which 17 ran in 20 minutes
on four cores (about ten hours for all). The DRC of the top is therefore
not run. The 17 windows that ran showed about 1,200 to 1,350 markers each,
in the classes that the bank also has, which its sign-off takes as a stock
block's, and in five that the bank has not (M5.W.5, M6.W.5, V5.M6.AUX.2,
V6.M7.AUX.2, V7.M8.AUX.2) on the top's grid and upper routing; whether
those are stock classes was not judged.

| check | result | run |
|---|---|---|
| lock, design | pass | `--only lock,design`, commit a4fc011 |
| bench, coverage, mutants | pass (16, 3 and 2 items) | whole run on the first routed layout, commit 27c7a9a |
| placement | pass | same run |
| structure | pass with the APB inputs that the interface ignores listed | `--only equiv,rtl,structure` |
| equiv, rtl | pass with scan_in held low in the functional mode | `--only equiv,rtl`, commit bb3c0ed |
| crossings | pass, 7 of 7 | `--only crossings`, commit a4fc011 |
| gatesim | pass, 24 of 24 | `--only gatesim`, commit bb3c0ed |
| grid | pass, 7 of 7 | `--only` run of the remaining checks on the routed layout of commit 044988d |
| slack | not read at SS: setup at FF +387.7 ps, hold +5.8 ps; shift mode at SS setup +121.1 ps, hold +21.7 ps; TT setup +292.3 ps | same run, from its timing reports |
| electrical | fails: 21 bank scan_in pins with slews up to 4.3 ns, 17 capacitance misses in the shift mode | same run, from its timing reports |
| ir, power, and the checks after them | not read | same run, stopped by the machine's memory limit at the IR stage after 95 minutes |
| drc | not run | see above |

The same run read the setup of the functional mode at the slow corner last,
and did not reach it; the flow's extraction (-121.0 ps) and flat timing
(-154.9 ps) stand in for it. signoff/pending lists each of these items.

The figures rest on the SRAMs' typical-only timing views, with the 10%
derate that sign-off adds, so they are estimates for the SRAM paths.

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
| runs/ | the table of runs, the sign-off figures and the records of the runs that decided something |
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
