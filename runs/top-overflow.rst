Top: global-route overflow in the middle of the hub
===================================================

Top run 16 (commit e0a784a) is routed past the overflow check: its global route ends with
3,925 tracks over the derated (75%) capacity, 2,994 of them horizontal, and the routed ECO
with 4,272. Binned from the congestion report, 3,650 of the 3,925 lie between x = 460 and
560 um and 3,889 between y = 100 and 150 um, that is in the spine at the middle of the hub.
By layer the final table of the global route gives M4 1,318, M6 1,296, M7 393, M2 380, M5
332 and M3 206. The tightest gcell is at (504, 110 um), at 118% of what detailed routing
can fill.

Cause
-----

We classified every net of the congested gcells by the registers, ports and bank pins that
it reaches through buffers and gates, and gave each net its share of its gcell's overflow.
The routed and ECO databases of run 16 give the layers and wire lengths.

==================================================== ============ ============
nets                                                 global route ECO
==================================================== ============ ============
return data, bank station to return mux              64.7%        62.2%
request, hub to bank station                         14.6%        14.6%
hub registers to bank stations (L2 return, hold)     7.4%         8.9%
inside the return muxes                              6.9%         6.4%
L2 request and return                                4.4%         4.8%
clock                                                1.3%         1.4%
scan                                                 0.5%         0.4%
return mux to SM station                             0.3%         0.4%
nets on a cell that the ECO put in                   -            1.0%
==================================================== ============ ============

The ECO report lists gcells that add up to 4,425 tracks, against the 4,272 of the stage
report; the shares above are of the listed gcells.

Every return mux takes all eight banks' 256-bit return data, so each bank bit has a load
in each of the eight muxes, and the placement drew all eight to the same place. Their
registers stand at x = 464 to 560 um whatever their SM (the SM stations lie at x = 343,
441, 535 and 637 um), and their gates fill the spine itself: those of SMs 0 to 3 at
y = 130 to 144 um and those of SMs 4 to 7 at 105 to 117 um. Between x = 460 and 560 um the
spine is 43 to 54% full, where elsewhere in the hub it is under 10% but for the request
muxes (19%) and the L2 request buffers (49%) at the east end. A return data net has a
median of 5 pins spread 49 um along the spine and 9 um across it. Each bank's bus comes
along the spine from its mouth and fans out across the whole group, so every bit crosses
the middle horizontally, and all of it within the spine's 40 um. In the routed layout of
run 16, 1,535 wires cross x = 490 um inside the spine (M2/M4/M6 438/653/444), 969 of them
return data, against 838, 628 and 471 counted tracks. M4 is over and M6 nearly full,
while the hub's outer parts beside the spine carry about 950 wires each there and at
most 550 elsewhere. The return data take 64% of the horizontal wire in the window x = 470 to
510, y = 105 to 145 um.

Trials at global route
----------------------

Each trial reran placement, the tree stage and global route (``make global-route-top
THREADS=4``, the floorplan and the bank's views held with ``make -o``). The flow of run 16
at 4 threads repeated run 16's figures exactly, so the trials compare with it directly.
A to C were run on the flow of commit e0a784a, and E below on that flow with D
(runs/trials/top-return-mux-boxes.patch), each with its change in the working tree.

============================================ ======== ======= ======== ====== ========
layout (placement seed 1)                    overflow setup   setup    hold   cells
                                             (tracks) WNS (ps) TNS (ps) (ps)
============================================ ======== ======= ======== ====== ========
run 16                                       3,925    -55.2   -534.7   -7.4   75,920
A: spine between the outer SMs' stations     5,553    +3.2    0.0      -3.5   78,281
held at 30% in global placement
B: the same stretch of spine blocked in      584      -44.8   -79.0    -0.9   74,671
global placement
C: return muxes in boxes of the hub's outer  775      -60.2   -762.2   +2.2   79,534
parts
D: C, and the spine between the boxes        842      -54.2   -602.6   +4.6   73,222
blocked in global placement (patch)
============================================ ======== ======= ======== ====== ========

In A the muxes stayed in the spine and spread along it to fill it at 30% from x = 440 to
600 um, so the fan-out ran over a longer stretch of saturated spine. In B they left the
spine but lay in thin strips along both its edges from x = 420 to 600 um, with a pile at
the blockage's east end (185 tracks there). C holds the muxes of SMs 0 to 3 in a box of the
hub's outer part north of the spine, 90 um wide at the die's middle, and those of SMs 4 to
7 in a like box south of it. The first run of C left each SM's return valid and beat
registers in the hub, so that the gates between them and the mux's clock gate belonged to
no region and were placed in the east region (-524 ps at placement); it was stopped, and
the registers now join their mux. In C the hub's request inputs and muxes moved into the
spine between the boxes, and 435 of the 775 tracks lay there. D keeps them out of it, and
they stand in the spine at x = 414 to 449 um.

In D the middle of the hub (x = 400 to 560 um) keeps 237 tracks, where run 16 had 3,650.
Most of what is left lies at the hub's east mouth (599 tracks at x = 640 to 760 um, 226 in
run 16), where the global route puts 603 to 638 nets on the spine's M4 at x = 670 um
against 628 counted tracks in every run. At global route the worst return mux register of
D reads -6.3 ps (run 16: -0.4 ps) and the worst SM station return register +257.5 ps
(run 16: +95.0 ps). D is kept as runs/trials/top-return-mux-boxes.patch and is not in the flow.

A second placement seed
-----------------------

The overflow depends on the draw of global placement much more than we expected. With
``-random_seed 2`` in place of 1:

=================== ========= ======== ======== ====== ========
layout (seed 2)     overflow  setup    setup    hold   cells
                    (tracks)  WNS (ps) TNS (ps) (ps)
=================== ========= ======== ======== ====== ========
flow of run 16      643       -44.8    -89.8    +2.5   76,504
B                   2,156     -73.5    -827.9   -1.8   78,651
D                   2,132     -60.3    -790.9   +1.0   74,236
=================== ========= ======== ======== ====== ========

In this draw the flow of run 16 split the group into a north and a south half inside the
spine, with a free lane between them. D's overflow lay along the spine's edges beside the
boxes (1,161 tracks at x = 400 to 560 um, 940 of them return data), where the muxes'
gates crowd the boxes' spine side, and 875 at the east mouth. Over the two draws D does
not beat the flow of run 16 (842 and 2,132 against 3,925 and 643), so its gain is not
shown beyond the flow's own seed, and it should not be taken further on this record alone.

A last trial (E) tried to spread the muxes over their boxes' full height, with each box
held at 50% in global placement besides D. With seed 1 it gave 3,206 tracks (setup
-42.8 ps, TNS -499.7 ps, hold -3.4 ps, 75,319 cells): the boxes filled evenly, but 1,417
of the 1,817 tracks left in the middle were return data running in the spine along the
boxes' inner edges. With seed 2 it gave 1,719 tracks (setup -44.0 ps, hold +0.3 ps,
78,151 cells). Wherever the muxes stand in the hub, the 2,048 return bits reach the middle
along the spine's 40 um, and the draw decides whether they fit there. E was not kept.

Not run and open
----------------

- No layout reached zero overflow, so no detailed route, routed ECO or sign-off was run on
  any trial. Setup at global route stayed within 20 ps of run 16 in D (-54.2 ps).
- The east mouth is a second, separate limit: the spine's M4 between banks 2 and 6
  is full in every run, while M6 over the bank rows there carries under half its tracks.
  No trial addressed it.
- Only two seeds were drawn. Routing layer adjustments were not changed, because a lower
  derate would hide the overflow without changing the layout.
- The tree stage rebuilds the power grid and repairs timing, so each trial's tree and
  buffers differ as well as its placement; the trials do not separate the two.
- In D the request inputs left the hub's edges beside the SM stations for the spine. Their
  timing was read only as part of the global route's worst slack.
- The classes, cut counts and pictures come from scratch scripts outside the project,
  which are not committed. The Plan's Floorplan section still describes the hub's region
  without the return muxes' boxes.
- The net classes follow each net through up to 12 levels of gates. A net that reaches
  several classes is counted in the first that matches, in the order of the table.

Routability-driven placement on run 19
--------------------------------------

Top run 19 (commit 34b1fd9, the bank of runs/bank-utilization.rst and the top ECO's end
margin at 12 ps) ends its global route with 2,638 tracks of overflow at 8 threads, 2,490
of them between x = 440 and 560 um and 2,620 between y = 100 and 150 um, in the same
place as run 16. Its global route stops at extra round 23 of 100 while each round still
takes 3 to 5% off (2,989, 2,829, 2,727, 2,638).

The placer's routability mode (``-routability_driven`` on the one ``global_placement`` of
flow/top/place.tcl) swells the cells where its own global routes are crowded. On run 13 it
had tripled the overflow (runs/top-closure.rst, Run 13). It was tried again on run 19,
each trial rerunning placement to the routed ECO (``make eco-top THREADS=8`` in a worktree
of commit 34b1fd9 with the change, the bank and the top's synthesis and floorplan as built
for run 19):

===================================== ======== ======= ======== ====== ======== ========== ========
layout (8 threads)                    overflow setup   setup    hold   cells    ECO setup  ECO
                                      (tracks) WNS (ps) TNS (ps) (ps)   at GR    / hold     cells
                                                                                 (ps)
===================================== ======== ======= ======== ====== ======== ========== ========
run 19, seed 1                        2,638    -46.5   -404.1   -1.8   77,992   +13.3/+10.2 80,612
run 19's flow, seed 2                 914      -22.7   -89.8    -1.8   73,574   -          -
routability mode, seed 1              772      -43.3   -127.6   -7.2   75,439   +13.2/+11.5 78,684
routability mode, seed 2              877      -117.4  -421.6   -19.9  74,420   +5.2/+6.8  78,523
routability mode and the route's      890      -14.8   -38.7    -13.4  75,254   -          -
25% derate given to the placer, seed 1
routability mode and the mux boxes    1,925    -74.9   -1,504.2 0.0    78,537   -          -
of trial D, seed 1
===================================== ======== ======= ======== ====== ======== ========== ========

In the routability mode the overflow left lies where run 19's does (434 of the 772 tracks
at x = 480 to 520 um, 733 at y = 100 to 150 um), at 112% of what detailed routing can fill
at its tightest gcell (483, 107 um). With the mux boxes of trial D the middle of the hub
(x = 440 to 560 um) kept 612 tracks and the east mouth took 963 (x = 640 to 720 um). Seed 2's ECO ended
8 ps short of seed 1's in setup, at the L2 port (``u_l2_port.u_land_gate`` enable and
``l2_req_data`` outputs), and was not signed off; seed 1's ECO was not signed off either.

The mode cut the overflow 3.4 times on seed 1 of this flow, but on seed 2 it gave 877
tracks against the flow's own 914, with 95 ps worse setup at global route, and on run 13
it had tripled the overflow. What it gains therefore comes from the draw more than from
the mode, as with the seeds of trial D above, and it was not taken into the flow. No draw
of any trial has come below 643 tracks (run 16's flow, seed 2); the cause stays the one
traced above: the 2,048 return bits end in the middle of the hub, and the cut they cross
there is the spine's 40 um unless the muxes stand in a taller region. The flow's seed 2 was run
to global route only.

The figures by place are sums of each run's congestion report
(reports/global_route.congestion.rpt) in bins of 40 um in x and 25 um in y, by
``scripts/congestion_bins.py``.
