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

The picture is the routed top level of run 23 (commit 8582e23), with the layers above M5
left out: the eight bank placements (north row R0, south row MX) around the spine, the
crossbar hub between bank columns 1 and 2 with the SM stations above and below it, and the
east region at the right.

**Status: run 23, SIGNOFF PASS at both levels in their whole runs, with flat timing met; the routing overflow of both levels and the bank's utilization stay listed.** Run 23 lays out the RTL of
commit 7c10eb9, in which the L2 port sends each bank's returns in the order in which they
landed (runs/l2-return-order.rst), on top of the RTL of runs 21 and 22. The bank's RTL is
unchanged, so its layout is run 21's, on its frozen 143.424 x 99.36 um outline. The top is
synthesized, placed and routed again on the grid of commit 422ef76 (M5 every 5.4 um for
each net, both nets' M6 straps at each edge of the spine). Its ECO names no cell now (the
lists of run 21 are in runs/trials/top-run21-eco-lists.patch), and gives 1,496 SLVT cells
with setup slack their LVT twins (runs/top-closure.rst, Run 23). The starve test has a new
return-order step:

- the bank gives SIGNOFF PASS in its whole run (28 checks; setup +14.5 ps, hold +10.7 ps,
  57.30 mW, static drop 4.69 mV on VDD and 4.78 mV on VSS; mutants 28 of 30 and 20 of 20)
  and meets its die-area goal of 14,251 um2. Its synthesized cells and macros take 62.98%
  of the outline, 2.7 um2 under the floorplan's 63% stop;
- the bank's routed layout takes 67.6% of its outline in cells and macros, 0.6 points
  over the 63% within 4 points of the target check, and is listed in signoff/pending;
- the top gives SIGNOFF PASS in its whole run (29 checks; setup +1.4 ps, hold
  +4.2 ps, 546.3 mW, static drop 10.9 mV on VDD and 9.96 mV on VSS against 14 mV;
  mutants 30 of 30 and 20 of 20);
- flat timing across both levels on these sign-off outputs (``make flat-timing``) meets
  both modes at both corners: func slow setup +1.5 ps, func fast hold +4.2 ps, every
  path between top and banks at +53.7 ps setup and +6.7 ps hold or more;
- the bench's workload run measures 3.317 lines a cycle with every hit at 11 cycles, and
  3.242 to 3.334 on bench seeds 1 to 12 in the simulator (runs/l2-return-order.rst). The
  walk leaves out each SM's newest two spans, which its L1 still holds, as the slot model
  always did; with them included the bench gave 2.949 to 3.218 on four seeds on the RTL of
  run 20 (runs/bench-throughput.rst);
- the own checks pass and catch their planted faults: the top's target check
  (26 items, SLVT share 32.00% of cells against at most 35%), the IR split (15.59 / 14.74 mV
  of bank and top grid against 18.9 mV), and, in the CI trial of the same commit whose
  layouts equal these byte for byte, the model and decoder checks, the function checks of
  both levels, the fill-register proofs, the four-state reset runs, the scan shift through
  every chain, the floorplan checks, the stage figures, the early runs and the equivalence
  of both routed levels. The bank's target check fails only its listed utilization.

These are whole runs in the main build folder, each on the layout that the flow made from
committed files; no single ``make -k signoff`` from a clean checkout was run on this
commit.

The last CI run of the README's test command that passed in a clean clone is that of
commit 6038177, the records of run 23, in 23 minutes (runs/ci-trial.rst).

What is not closed: both levels are routed past the global router's overflow check (bank
2,535 tracks after its ECO, 2,431 at global route; top 1,999 at global route, against the
derated 75% capacity), with 0 router violations; the bank's utilization (67.6%) and the
2.7 um2 left under its floorplan's 63% stop; the thin top margins at sign-off (+1.4 ps
setup, +4.2 ps hold) and in flat timing (+1.5 ps setup). The overflow and the utilization
are listed in signoff/pending with their causes. The bank's mutant survivors 7 and 23 have no test (runs/mutants.rst,
runs/l2-request-order.rst). The pin order is issued to the SM, L2 and clock owners for
agreement and is not yet accepted.

Release 1.0 (commit 467f324, runs/release-1.0.rst) was signed off at the bank only; its
top gave SIGNOFF OPEN on hold at one bank pin and on the static drop, both closed since
(runs/top-closure.rst, runs 12 to 16).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.317 in the sign-off's workload run (mean of six walks); bench seeds 1 to 12 from reset 3.242 to 3.334, mean 3.285 (3.232 to 3.325 before the return-order mend) | bench `workload` on the texture walk of the throughput note, in the whole sign-off of both levels of run 23 (commit 8582e23); the twelve seeds in the simulator on commit 7c10eb9 (runs/l2-return-order.rst) |
| largest hit latency | at most 14 cycles | 11 | same runs |
| bench, mutants | every run passes; 85% of mutants | 16 of 16 bench items at the top, 15 of 15 at the bank; mutants pass, top 30 of 30 and 20 of 20 caught, bank 28 of 30 (survivors 7 and 23) and 20 of 20 | whole sign-off of both levels of run 23, commit 8582e23 |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +14.5 ps, hold +10.7 ps at sign-off (SIGNOFF PASS); +11.8 ps and +11.1 ps in the flow | bank's whole sign-off of run 23 (layout of run 21), commit 8582e23 |
| core clock, top | as above | setup +1.4 ps, hold +4.2 ps at sign-off (SIGNOFF PASS); flow +2.4 ps and +9.1 ps | top's whole sign-off of run 23, commit 8582e23 |
| flat timing | closes across both levels | met: setup +1.5 ps (func, slow), hold +23.8 / +4.2 ps (slow / fast); top to banks +53.7 ps setup and +6.7 ps hold, banks to top +162.9 ps and +23.2 ps | `make flat-timing` on the run-23 whole sign-off outputs of both levels |
| routing | no violation, no overflow | 0 router violations at both levels; derated overflow 2,535 tracks (bank, after its ECO; 2,431 at global route) and 1,999 (top, at global route), listed | ECO and global route stages of runs 21 (bank) and 23 (top) |
| partition utilization | 63% within 4 points | 67.6% routed (3,606 um2 of cells and 6,031 um2 of macros), listed | own target check on run 23 (bank layout of run 21), commit 8582e23 |
| bank outline | at most 14,251 um2, fixed at RTL freeze | 143.424 x 99.36 um; synthesized cells and macros 62.98% of it | bank's whole sign-off of run 23 and floorplan of run 21 |
| static IR drop | 6.3 mV bank, 12.6 mV top grid, 18.9 mV in all, at 0.63 V | bank 4.69 mV (VDD) and 4.78 mV (VSS); top grid 10.9 mV (VDD) and 9.96 mV (VSS), in all 15.6 and 14.7 mV | whole sign-off of both levels on run 23 and the own IR split, commit 8582e23 |
| electrical, top | within Liberty limits | met (13 of 13 items) | top's whole sign-off of run 23, commit 8582e23 |
| Vt mix | SLVT at most 35% of cells | top 32.00% (26,283 of 82,136), bank 27.19% (6,854 of 25,211) | own target checks on run 23, commit 8582e23 |
| equivalence, scan, reset | proved; every chain; no unknown control output | pass at both levels with their planted faults (top: 37 chains; bank: 4 chains) | CI trial of commit 6038177, whose routed layouts equal run 23's |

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
7b342e4 (runs/top-closure.rst, Run 20). runs/trials/top-run20-resize.patch holds the
top ECO's list of four repeaters resized by name for the layout of run 20, as it stood in
flow/top/eco.tcl from commit e1a48a6 until commit 422ef76 took it out; it applies on
commits 422ef76 to 33f9563. runs/trials/top-run21-eco-lists.patch puts back the top ECO's
lists for the routed layout of run 21 (two repeaters resized, six hold buffers taken out),
which flow/top/eco.tcl held from commit 9dffd2d to commit 9cca7a6; it applies on commit
8582e23, and the stage stops on any layout but run 21's.
