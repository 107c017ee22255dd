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

The picture is the routed top level of run 19 (commit 34b1fd9), with the layers above M5
left out: the eight bank placements (north row R0, south row MX) around the spine, the
crossbar hub between bank columns 1 and 2 with the SM stations above and below it, and the
east region at the right.

**Status: run 19.** One `make -k signoff THREADS=8` in a fresh clone of commit 34b1fd9,
with an empty build folder, rebuilt both levels from their RTL to GDS and ran the sign-off
command on each (runs/top-closure.rst, Run 19):

- the bank gives SIGNOFF PASS (27 checks; setup +13.9 ps, hold +10.1 ps) and its routed
  layout is at 66.7% of its frozen outline, inside the 63% within 4 points;
- the top gives SIGNOFF PASS in its whole run (29 checks: DRC, LVS, electrical, slack,
  clocks, power, IR, routing, bench, mutants, equivalence and the rest): setup +1.9 ps and hold +1.0 ps, a worst slew of 0.289 ns against 0.32 ns, and a
  static drop of 11.7 mV (VDD) and 12.2 mV (VSS) in the top grid;
- flat timing across both levels meets both modes at both corners (setup +1.8 ps, hold
  +1.0 ps), and the bank's own target check passes (30 items). The top's target check,
  the IR split, the scan shift, the reset runs and the equivalence checks of that
  `make signoff` did not run, since they follow the top's sign-off; CI ran the scan, reset
  and equivalence checks on the same commit and passed.

What is not closed: both levels are routed past the global router's overflow check (bank
543 tracks after its ECO, top 2,638 at global route, against the derated 75% capacity),
with 0 router violations; these stay listed in signoff/pending with their causes
(runs/bank-band.rst, runs/top-overflow.rst). The top's setup and hold margins at sign-off
are thin (+1.9 and +1.0 ps). The pin order is issued to the SM, L2 and clock owners for
agreement and is not yet accepted.

Release 1.0 (commit 467f324, runs/release-1.0.rst) was signed off at the bank only; its
top gave SIGNOFF OPEN on hold at one bank pin and on the static drop, both closed since
(runs/top-closure.rst, runs 12 to 16).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.542 | bench `workload`, `signoff run --only lock,design,bench`, commit efecec6; repeated in both whole sign-off runs of run 19, commit 34b1fd9 |
| largest hit latency | at most 14 cycles | 11 | same runs |
| bench, mutants | every run passes; 85% of mutants | 16 of 16 runs; mutants pass, bank 28 of 30 and top 30 of 30 caught | same run and `--only mutants` at both levels, commit efecec6 (runs/mutants.rst) |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +13.9 ps, hold +10.1 ps at sign-off (SIGNOFF PASS); +12.0 ps and +11.1 ps in the flow | bank's whole sign-off in the clean `make -k signoff` of commit 34b1fd9 (run 19) |
| core clock, top | as above | setup +1.9 ps, hold +1.0 ps at sign-off; flow +13.3 ps and +10.2 ps | top's whole sign-off of run 19, commit 34b1fd9 |
| flat timing | closes across both levels | met in both modes at both corners (setup +1.8 ps, hold +1.0 ps) | `make flat-timing` on the whole sign-off runs of run 19, commit 34b1fd9 |
| routing | no violation, no overflow | 0 router violations at both levels; derated overflow 543 tracks (bank, after its ECO) and 2,638 (top, at global route), listed | ECO and global route stages of run 19, commit 34b1fd9 |
| partition utilization | 63% within 4 points | 66.7% routed (3,473 um2 of cells and 6,031 um2 of macros) | own target check on run 19, commit 34b1fd9 |
| static IR drop | 6.3 mV bank, 12.6 mV top grid, 18.9 mV in all, at 0.63 V | bank 4.68 mV (VDD) and 4.78 mV (VSS); top grid 11.7 mV and 12.2 mV; sums 16.4 and 17.0 mV | both whole sign-off runs of run 19, commit 34b1fd9 |
| electrical, top | within Liberty limits | worst slew 0.289 ns against 0.32 ns; load, fanout and port buffers met | top's whole sign-off of run 19, commit 34b1fd9 |
| equivalence, scan, reset | proved; every chain; no unknown control output | pass at both levels, with their planted faults | release run, commit 467f324 |

## Hand-off

`make handoff` writes into build/handoff/ from a clean checkout: for the
top its GDS with the bank in its eight placements, LEF, Liberty at the
slow, fast and typical corners, netlist, SPEF at each corner and the SDC of
each mode; for the bank its LEF, Liberty at each corner, GDS, netlist,
SPEF and the budgets of every port (constraints/texture_bank.budgets).
doc/integration.rst says how each view is used, and doc/pin_order.rst
gives the pin order of every edge with each owner's checks.

## Building and testing


The tools are the installed synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, the open tools of the machine
(OpenROAD, Verilator, KLayout, Python 3) and the sign-off command
`signoff`, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make -k -j 2 ci

It runs the model and decoder unit checks, the testbench, coverage and
mutants through `signoff run --only` at both levels, both levels' flows
through detailed routing (both ECO stages and both GDS files included),
`signoff run --early` on each placed level, the stage figures against
signoff/pending, the floorplan and scan check with its planted faults, the
equivalence of each level's last netlist, the scan shift through every
chain, the four-state reset runs, and the proofs that the bank's fill
registers hold through both line writes in the cache (tests/fill_gate), each
with its planted fault. It took 23 minutes on 15 cores alone in a clean clone of commit a6abf35 (runs.csv, ci-trial-11), and 59 minutes beside a whole sign-off run and three layout trials for commit 34b1fd9 (ci-trial-12).

`make` alone rebuilds every layout result and picture from the committed
files into build/. `make -k signoff` rebuilds both levels and runs the
sign-off command on each, then the own checks of what the command does not
measure (without `-k`, make stops at the first own check that fails, even on a listed miss): flat timing across both levels (`make flat-timing`), the targets of
the routed layouts (`make check-targets-bank check-targets-top` and their
planted faults), the scan shift, the reset runs and the equivalence checks.
The thread count is 8 (`THREADS`); the layout's results depend on it.
