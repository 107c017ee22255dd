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

The picture is the routed top level of run 20 (commit 7b342e4), with the layers above M5
left out: the eight bank placements (north row R0, south row MX) around the spine, the
crossbar hub between bank columns 1 and 2 with the SM stations above and below it, and the
east region at the right.

**Status: run 20, not signed off: the top's static drop misses its limit.** Run 20 lays
out the RTL of commit 7b342e4 (waiting misses served in the order of their allocation, the
core registers' read data kept through a core reset, the APB assertions stopped at the
port's reset) with the bank on its frozen 143.424 x 99.36 um outline, from an empty build
folder, and its top ECO resizes four repeaters by name (commit e1a48a6; runs/top-closure.rst,
Run 20; runs/bank-outline.rst):

- the bank gives SIGNOFF PASS in its whole run (28 checks; setup +12.2 ps, hold +10.6 ps,
  56.97 mW, static drop 4.69 mV on VDD and 4.78 mV on VSS), with the testbench of commit
  7b53e36, and meets its die-area goal of 14,251 um2;
- the bank's routed layout takes 67.4% of its outline in cells and macros, 0.4 points
  over the 63% within 4 points of the target check (66.7% on run 19), and is listed in
  signoff/pending;
- the top's whole run (commit 552a2d6) gives SIGNOFF FAIL on the static drop alone: 17.2 mV
  on VDD (2.46%) at the hub's north edge and 14.6 mV on VSS (2.09%) at the spine's north
  edge, against 2%. Its 28 other checks pass, DRC, LVS, routing, the gate-level runs and
  setup and hold (+2.1 ps and +5.2 ps) among them. The top's own cells draw 85.0 mW with
  the texture-walk workload, against 63.5 mW on run 19, whose drop on the same grid was
  11.7 and 12.2 mV (runs/top-closure.rst, Run 20, the top's whole sign-off). The top's
  target check and the IR split fail on the same drop; the rest of the target check passes;
- the bench's workload run measures 3.310 lines a cycle with every hit at 11 cycles. The
  walk leaves out each SM's newest two spans, which its L1 still holds, as the slot model
  always did; with them included the bench gave 2.949 to 3.218 on four seeds
  (runs/bench-throughput.rst);
- flat timing across both levels on these sign-off outputs meets both modes at both
  corners (setup +1.2 ps, hold +4.6 ps);
- the own checks on the run-20 layouts pass: equivalence of both levels' last netlists,
  the scan shift through all 37 chains of the top and 4 of the bank, the four-state reset
  runs of both levels, the floorplan checks and the fill-register proofs, each with its
  planted fault.

The testbench of commit ca94e90 places the misses of its waiting-order step in chosen
entries, and the sign-off's mutant check then catches 28 of 30 mutants at the bank (both
age-matrix survivors of the earlier bench) and 30 of 30 and 19 of 20 at the top
(`--only lock,design,bench,coverage,mutants` at both levels; runs/bench-reset-order.rst).
The whole runs above used the earlier bench.

The last whole top sign-off that passed is that of run 19 (commit 34b1fd9, SIGNOFF PASS,
29 checks), on the RTL and workload before these mends.

What is not closed: the top's static drop on run 20, which needs a denser grid over the
hub's north edge and the spine's north edge and so a new top layout; the thin margins of
+2.1 and +5.2 ps at sign-off; the bank's utilization (67.4%); both levels are routed past
the global router's overflow check (bank 2,419 tracks after its ECO, 2,220 at global
route; top 1,965 at global route, against the derated 75% capacity), with 0 router
violations. Each is listed in signoff/pending with its cause. The pin order is issued to
the SM, L2 and clock owners for agreement and is not yet accepted.

Release 1.0 (commit 467f324, runs/release-1.0.rst) was signed off at the bank only; its
top gave SIGNOFF OPEN on hold at one bank pin and on the static drop, both closed since
(runs/top-closure.rst, runs 12 to 16).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.310, mean of six walks (3.189 to 3.381); twelve seeds from reset 3.155 to 3.420, median 3.282 | bench `workload` on the texture walk of the throughput note, in the sign-off's bench at both levels (commit 7b53e36) and twelve seeds in the simulator (commit 5cd32ef, runs/bench-throughput.rst) |
| largest hit latency | at most 14 cycles | 11 | same runs |
| bench, mutants | every run passes; 85% of mutants | 16 of 16 bench items at the top, 15 of 15 at the bank; mutants pass, top 30 of 30 and 19 of 20 caught, bank 28 of 30 (survivors 7 and 24, runs/bench-reset-order.rst) | `signoff run --only lock,design,bench,coverage,mutants` at both levels, commit ca94e90 |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +12.2 ps, hold +10.6 ps at sign-off (SIGNOFF PASS); +11.9 ps and +11.1 ps in the flow | bank's whole sign-off of run 20, commit 7b53e36 |
| core clock, top | as above | setup +2.1 ps, hold +5.2 ps at sign-off; flow +2.5 ps and +9.8 ps | top's whole sign-off of run 20 (layout of e1a48a6), commit 552a2d6 |
| flat timing | closes across both levels | met in both modes at both corners (setup +1.2 ps, hold +4.6 ps) | `make flat-timing` on the run-20 sign-off outputs, commit e1a48a6 |
| routing | no violation, no overflow | 0 router violations at both levels; derated overflow 2,419 tracks (bank, after its ECO; 2,220 at global route) and 1,965 (top, at global route), listed | ECO and global route stages of run 20, commit e1a48a6 |
| partition utilization | 63% within 4 points | 67.4% routed (3,571 um2 of cells and 6,031 um2 of macros), listed | own target check on run 20, commit 7b342e4 |
| bank outline | at most 14,251 um2, fixed at RTL freeze | 143.424 x 99.36 um; synthesized cells and macros 62.83% of it | bank's whole sign-off and floorplan of run 20 |
| static IR drop | 6.3 mV bank, 12.6 mV top grid, 18.9 mV in all, at 0.63 V | bank 4.69 mV (VDD) and 4.78 mV (VSS); top grid 17.2 mV (VDD) and 14.6 mV (VSS), in all 21.9 and 19.4 mV, listed | whole sign-off of both levels on run 20 and the own IR split, commit 552a2d6 |
| electrical, top | within Liberty limits | met (13 of 13 items) | top's whole sign-off of run 20, commit 552a2d6 |
| equivalence, scan, reset | proved; every chain; no unknown control output | pass at both levels, with their planted faults | own checks on the run-20 layouts: the bank's at commit 7b342e4, the top's again at e1a48a6 |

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
with its planted fault. It took 23 minutes on 15 cores alone in a clean clone of commit a6abf35 (runs.csv, ci-trial-11), 59 minutes beside a whole sign-off run and three layout trials for commit 34b1fd9 (ci-trial-12), about 22 minutes beside the top's timing checks for commit 6eb55dc (ci-trial-13), and 25 minutes beside the function checks of both levels for commit cb64fc3 (ci-trial-14).

`make` alone rebuilds every layout result and picture from the committed
files into build/. `make -k signoff` rebuilds both levels and runs the
sign-off command on each, then the own checks of what the command does not
measure (without `-k`, make stops at the first own check that fails, even on a listed miss): flat timing across both levels (`make flat-timing`), the targets of
the routed layouts (`make check-targets-bank check-targets-top` and their
planted faults), the scan shift, the reset runs and the equivalence checks.
The thread count is 8 (`THREADS`); the layout's results depend on it.

Trials that the flow did not take stay outside the build and CI, each for the commit
that its record names: runs/trials/bank-band-m7.patch on the flow of release 1.0
(commit 467f324, runs/top-closure.rst), runs/trials/bank-decoder-halves.patch with
tools/trials/bank-decoder-halves-synth.patch on commit ee3423f (runs/bank-band.rst),
runs/trials/clock-latency.patch, runs/trials/no-route-repair.patch and
tools/trials/top_eco_trial.tcl on commit 649ae4a (runs/clock-latency-trial.rst), and
runs/trials/top-return-mux-boxes.patch on commit e0a784a (runs/top-overflow.rst), and
tools/trials/top-eco-all-gains.patch and tools/trials/top-eco-area-30.patch on commit
7b342e4 (runs/top-closure.rst, Run 20). The
top ECO's list of cells resized by name (flow/top/eco.tcl) holds for the layout of run 20
(commit e1a48a6) and stops the stage on any other.
