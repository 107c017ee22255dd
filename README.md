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

The picture is the routed top level of run 11 (flow of commit fa25a8e), with the layers
above M5 left out: the eight bank placements (north row R0, south row MX) around the
spine, the crossbar hub between bank columns 1 and 2 with the SM stations above and below
it, and the east region at the right.

**Release 1.0, not signed off at the top.** Release 1.0 is commit 467f324. Its release run
is one `make signoff` from a clean checkout of it, with `signoff run --release` at the bank,
recorded in runs/ once it ends. The bank is signed off: its whole sign-off run gives
SIGNOFF PASS on the layout that the flow builds. The top goes out from its best routed
database (run 11), routed with no router violation; sign-off's electrical and clock checks
and setup pass on it. Open at the top, each with its best figure and cause in
signoff/pending:

- hold misses by 0.6 ps at one bank input pin (u_bank7/req_addr[24]): the routed ECO's hold
  rounds end for too little gain short of their margin;
- static IR drop 22.1 mV on VDD and 20.0 mV on VSS at the banks, against sign-off's 14 mV:
  each bank's current converges on the one narrow M6 strap across its middle;
- flat timing misses hold by 0.9 ps at the same bank input pins;
- global-route overflow at both levels (1,014 and 3,333 derated tracks), routes forced past
  the check, and the bank's utilization (69.8% against 63%, hold buffers for inputs with 0 ps
  minimum delay).

runs/top-closure.rst records the closure runs. The pin order is issued to the SM, L2 and
clock owners for agreement and is not yet accepted.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.542 | bench `workload`, `signoff run --only lock,design,bench`, commit efecec6; repeated in the bank's whole sign-off, commit a78b36e |
| largest hit latency | at most 14 cycles | 11 | same runs |
| bench, mutants | every run passes; 85% of mutants | 16 of 16 runs; mutants pass, bank 28 of 30 and top 30 of 30 caught | same run and `--only mutants` at both levels, commit efecec6 (runs/mutants.rst) |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +11.1 ps, hold +7.1 ps at sign-off (SIGNOFF PASS); +6.1 ps and +11.1 ps in the flow | whole sign-off with `--record`, flow of commit a78b36e |
| core clock, top | as above | setup met, hold -0.6 ps at 1 of 29,960 endpoints at sign-off; flow +17.5 ps and +4.7 ps | top run 11, `--only slack,electrical,clocks` (top_iter6), commit fa25a8e |
| flat timing | closes across both levels | setup met (+11.0 ps), hold -0.9 ps at 4 bank 7 input pins (run 11) | `make flat-timing` on top_iter6, ports timed from the top sign-off's registers (flow of commit fa25a8e, flat timing of this commit) |
| routing | no violation, no overflow | 0 router violations at both levels; derated overflow 1,014 (bank) and 3,333 (top) tracks, listed | ECO stages, commits a78b36e and fa25a8e |
| partition utilization | 63% within 4 points | 69.8% routed, listed | bank ECO stage and sign-off, commit a78b36e |
| static IR drop | 6.3 mV bank, 12.6 mV top grid, 18.9 mV in all, at 0.63 V | bank 4.78 mV; top 22.1 mV (VDD) and 20.0 mV (VSS) at the banks, 11.1 mV at the top's own cells, listed | bank whole sign-off, commit a78b36e; top `--only power,ir` (top_ir6c), run 11, commit fa25a8e |
| electrical, top | within Liberty limits | met: slew, load and port buffers | top_iter4 and top_iter6, commits 687457e and fa25a8e |
| equivalence, scan, reset | proved; every chain; no unknown control output | pass at both levels | CI trial of commit fa25a8e (runs/ci-trial.rst) |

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
chain and the four-state reset runs. It took 20 minutes on 15 cores in a clean clone of commit fa25a8e (runs.csv, ci-trial-7).

`make` alone rebuilds every layout result and picture from the committed
files into build/. `make signoff` rebuilds both levels and runs the
sign-off command on each, then the own checks of what the command does not
measure: flat timing across both levels (`make flat-timing`), the targets of
the routed layouts (`make check-targets-bank check-targets-top` and their
planted faults), the scan shift, the reset runs and the equivalence checks.
The thread count is 8 (`THREADS`); the layout's results depend on it.
