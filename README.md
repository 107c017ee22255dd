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

The picture is the routed top level of run 16 (flow of commit e0a784a), with the layers
above M5 left out: the eight bank placements (north row R0, south row MX) around the
spine, the crossbar hub between bank columns 1 and 2 with the SM stations above and below
it, and the east region at the right.

**Release 1.0, not signed off at the top.** Release 1.0 is commit 467f324, and its release
run was one `make signoff` in a clean clone of it (runs/release-1.0.rst). The bank gives
SIGNOFF PASS in its whole run and under the release bars. The top goes out from its best
routed database (run 11), routed with no router violation, and gives SIGNOFF OPEN: 26 checks
pass, among them DRC, LVS, electrical, clocks and setup, and two stay open in the release:

- hold misses by 0.6 ps at one bank input pin (u_bank7/req_addr[24]): the routed ECO's hold
  rounds end for too little gain short of their margin;
- the static IR drop is 22.1 mV on VDD and 20.0 mV on VSS at the banks, against sign-off's
  14 mV: each bank's current converges on the one narrow M6 strap across its middle. This
  item stays open on main, with its figure and cause in signoff/pending.

The own checks fail only on listed misses: the bank's utilization (68.9% against 63%, hold
buffers for inputs with 0 ps minimum delay), the drop's split, and global-route overflow at
both levels (1,014 and 3,333 derated tracks, routes forced past the check). Flat timing
missed by 9.8 and 11.4 ps in the release run, and passes setup on the same layout since the
ports are timed from the registers that the top's sign-off measured (commit dabd79b),
leaving the same bank 7 pins at -0.9 ps.

Since the release, the top's grid is completed after placement (wider M6 straps and more
M7 across the banks' middles, VSS straps at the spine's south edge and the east edge), and
the routed ECO buffers the bank input pins under 26 ps of hold, the register inputs under
8 ps, and repairs the scan enable's nets with every other net held (top run 16, commit
e0a784a). The whole sign-off of run 16 passes every design item: DRC, LVS, electrical,
clocks, power, setup (+6.2 ps) and hold (+4.5 ps), and the static drop (11.2 mV on VDD,
10.3 mV on VSS, against 22.1 and 20.0 mV in the release). Its verdict is still SIGNOFF
FAIL, because the run's working tree listed a pending row for the drop that main had
already removed, and sign-off fails a pending row under which nothing fails. Flat timing
passes on run 16 in both modes at both corners (setup +6.1 ps, hold +4.0 ps), and the own
IR split and the top's targets pass. A clean `make signoff` of this commit was not run.
The bank's utilization comes to 66.7% in a trial (SRAM clocks fed higher up the tree, the
kit's hold buffers, scan chains regrouped by clock leaf) whose bank gives SIGNOFF PASS,
but the top on that bank missed hold by 0.055 ps, so it is not in the flow yet
(runs/bank-utilization.rst). The cause of the top's overflow is traced to the return muxes
gathered in the spine (runs/top-overflow.rst).
runs/top-closure.rst records the closure runs. The pin order is issued to the SM, L2 and
clock owners for agreement and is not yet accepted.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lines per cycle, texture walk | at least 3.2 | 3.542 | bench `workload`, `signoff run --only lock,design,bench`, commit efecec6; repeated in the bank's whole sign-off, commit a78b36e |
| largest hit latency | at most 14 cycles | 11 | same runs |
| bench, mutants | every run passes; 85% of mutants | 16 of 16 runs; mutants pass, bank 28 of 30 and top 30 of 30 caught | same run and `--only mutants` at both levels, commit efecec6 (runs/mutants.rst) |
| core clock, bank | 690 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +11.1 ps, hold +7.1 ps at sign-off (SIGNOFF PASS, release bars pass); +6.1 ps and +11.1 ps in the flow | release run of release 1.0, commit 467f324 (runs/release-1.0.rst) |
| core clock, top | as above | run 16: setup +6.2 ps, hold +4.5 ps at sign-off; flow +23.2 ps and +8.0 ps | whole sign-off of top run 16, commit e0a784a |
| flat timing | closes across both levels | met in both modes at both corners on run 16 (setup +6.1 ps, hold +4.0 ps); release 1.0 with its script: setup -9.8 ps, hold -11.4 ps at port paths | `make flat-timing` on the whole sign-off runs of commit e0a784a; release run, commit 467f324 |
| routing | no violation, no overflow | 0 router violations at both levels; derated overflow 1,014 (bank, release run) and 4,272 (top run 16) tracks, listed | ECO stages, commits 467f324 and e0a784a |
| partition utilization | 63% within 4 points | 68.9% routed, listed | release run, commit 467f324 |
| static IR drop | 6.3 mV bank, 12.6 mV top grid, 18.9 mV in all, at 0.63 V | bank 4.77 mV; top grid 11.2 mV (VDD) and 10.3 mV (VSS); sums 15.9 and 15.1 mV | bank's and top's whole sign-off runs of commit e0a784a (make check-ir-split) |
| electrical, top | within Liberty limits | run 16: worst slew 0.304 ns against 0.32 ns; load, fanout and port buffers met | whole sign-off of top run 16, commit e0a784a |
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
with its planted fault. It took 23 minutes on 15 cores in a clean clone of commit a6abf35 (runs.csv, ci-trial-11).

`make` alone rebuilds every layout result and picture from the committed
files into build/. `make -k signoff` rebuilds both levels and runs the
sign-off command on each, then the own checks of what the command does not
measure (without `-k`, make stops at the first own check that fails, even on a listed miss): flat timing across both levels (`make flat-timing`), the targets of
the routed layouts (`make check-targets-bank check-targets-top` and their
planted faults), the scan shift, the reset runs and the equivalence checks.
The thread count is 8 (`THREADS`); the layout's results depend on it.
