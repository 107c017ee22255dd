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

![placed top level](doc/images/texture_cache_placed.png)

The picture is the top level after placement (cell density), with the
eight bank placements around the spine and the crossbar hub in the middle.

**Status: not signed off.** The bank is routed with no router violation;
the top is placed but has no clock tree or route yet. signoff/pending
lists every open item with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.542 | bench `workload`, commit c7a7870 |
| largest hit latency | at most 14 cycles | 11 | bench `workload` and `latency`, commit c7a7870 |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV | routed and extracted: setup -2.9 ps (one endpoint), hold met | sign-off of the bank, commit 14b25f7 |
| core clock, top | as above | placed: setup +22.5 ps (ideal clocks), hold -15.8 ps before the tree | CI flow, commit 810b65d |
| bank routing | no violation | 0 router violations; 1,428 tracks of derated global-route overflow | runs/bank-band.rst |
| port registers against the mean clock arrival | within 30 ps | bank: 15.2 ps slow, 12.5 ps fast | bank clock check, commit 14b25f7 |
| bank utilization | 63% | 63% at the floorplan, 71.1% routed | bank flow |
| channels between partitions | at most 12 um | 11.66 um | top floorplan |
| outline | 4:1 strip | 988.2 x 247.05 um; bank 143.42 x 99.36 um | top floorplan |
| SLVT share | at most 35% of cells | 23.6% bank (routed), 17.1% top (placed) | netlists of those runs |
| static IR drop | 1% bank, 2% top | not measured: the bank's power run had failed, the top has no route | |
| bench coverage and mutants | 90% lines and branches; 85% of mutants | pass; mutants caught: top 30 of 30, bank 28 of 30 | sign-off, commit c7a7870 |
| equivalence to the RTL | proved | bank (routed) and top (placed) proved | equivalence check in CI |
| gate-level simulation | every run from random starts | bank: 24 of 24 pass | sign-off gatesim, commit cf3c3df |

The figures rest on the SRAMs' typical-only timing views, with the 10%
derate that sign-off adds, so they are estimates for the SRAM paths.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan, the interface specification, the design review, the throughput note and the protocol models' note |
| rtl/ | SystemVerilog: lib/ (SRAM, clock-gate and synchronizer wrappers), bank/, top/ |
| tb/ | the self-checking top-level testbench and the SRAM simulation models |
| model/ | the Python reference model, the cycle model of the slots, the Murphi models |
| constraints/ | SDC of both levels by mode (func, shift) |
| flow/ | one Tcl script per stage for each level, driven by the Makefile |
| scripts/ | own checks: floorplan and scan targets, stage figures against the pending list |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| runs/ | the table of runs and the records of those that decided something |
| tests/ | decoder unit check, model unit tests, planted floorplan faults, test inputs |

## Building and testing

The tools are the installed synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, the open tools of the machine
(OpenROAD, Verilator, KLayout, Python 3) and the sign-off command
`signoff`, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make -k -j 2 ci

It runs the model and decoder unit checks, the testbench through
`signoff run --only lock,design,bench` at both levels, the flow of each
level as far as it goes, `signoff run --early` on each placed level, the
stage figures against signoff/pending, and the floorplan and scan check
with its planted faults. `make` alone rebuilds every layout result from the
committed files into build/.
