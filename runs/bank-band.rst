Bank: routing under the inner data macros
=========================================

The data macros block M1 to M4, so every wire between the lookup logic and
a pin channel runs through the band of rows under an inner macro. With the
6.72 um band, global routing overflowed by 21,291 tracks and the forced
detailed route left 22,766 violations. After placement, 449 nets crossed
under macro 2 and 419 under macro 1. The decoder half of the west channel
had been drawn into the lookup area (10/50/90% of its cells at x = 58, 73
and 99 um, against a channel at 17 to 39 um), so its texel wires crossed
too.

We raised the bank to 99.36 um (a 15.36 um band); at 63% the outline is
now 143.42 x 99.36 um. During global placement each decoder half, the
input logic of its two macros and its half of the output register are held
in their pin channel, and the band under the inner macros is kept at 30%
density; both guides are removed before detailed placement. About 330
nets still cross each inner macro, because synthesis shares the palette
logic of the two halves and its outputs go to both channels.

====== ================================ ========= ========= ============== =========
run    change                           overflow  edges     band M2/M3/M4  setup
                                                  over      under macro 2  (ps)
====== ================================ ========= ========= ============== =========
base   as before                        21,291    16,059    128/129/146%   -34.2
v1b    height 99.36 only                12,276    1,537     139/145/136%   -91.8
v3     height and channel guides        5,070     3         106/118/118%   -63.7
v4     v3 and band blockages (30%)      1,429     0         76/52/80%      -12.3
v6     v4, routability-driven placement 1,428     0         79/58/83%      -5.5
v8     v6 with blockages at 15%         3,219     0         65/34/68%      -28.7
v12    v6 at height 97.20               3,642     23        86/68/94%      -24.8
====== ================================ ========= ========= ============== =========

Figures at global route (``make global-route-bank``, variants in a scratch
folder at 4 threads). v6 was adopted. Its detailed route
(``make route-bank``, commit 14b25f7, 8 threads, 527 s in the router)
ends with 0 violations, 0 unrouted nets and no antenna fault; setup
-7.0 ps at one palette register, hold +8.3 ps, 29,125 cells at 71.1%.
The router's own DRC check after the route reported no violation.

The overflow counts tracks over the derated (75%) capacity; no gcell edge
has more wires than physical tracks, yet the route's entry condition still
fails and the route runs on request. The taller bank widens the top's
strip, which has to be placed again.
