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

Decoder halves kept apart (trials after release 1.0)
----------------------------------------------------

The bank of release 1.0 still ends its routed ECO with 1,014 tracks of overflow, where the
crossing bundle leaves the band under the inner data macros. Synthesis flattens the design
and shares the palette logic of the two decoder halves, so about 330 of its nets run to both
pin channels. Synthesis was told to keep ``bc_decode_half`` as a module of its own, so that
each half builds its own palette, and the channel guides of the placement were made to find
the kept module's cells. The flow's part of the change is in
runs/trials/bank-decoder-halves.patch and the synthesis script's in tools/trials.

============================ ========= ========== ========= ========== ============ ==========
bank                         outline   synth.     GR        ECO setup  ECO          utilization
                             width     cells      overflow  / hold     overflow     placed /
                             (um)                 (tracks)  (ps)       (tracks)     ECO (%)
============================ ========= ========== ========= ========== ============ ==========
release 1.0                  143.424   20,926     1,422     +6.1/+11.1 1,014        66.2 / 69.8
halves kept, outline at 63%  152.064   25,821     3         -          -            65.9 / -
halves kept in place,        151.200   25,495     5         +18.5/+12.7 8           66.1 / 71.1
outline at 63%
halves kept, outline frozen  143.424   25,812     13        +15.9/+12.5 13          69.9 / 73.8
============================ ========= ========== ========= ========== ============ ==========

Keeping the halves apart removes nearly all of the overflow and gives the bank 10 to 12 ps
more setup slack after the ECO, but synthesis then builds the palette twice: the cells'
area grows from 2,727 to 3,243 um2 (19%). At 63% of the synthesized area the outline
becomes 8.6 um wider, which moves the top's bank columns towards the SM1 and SM2 pin
groups. In the frozen outline the placed utilization is 69.0% in the floorplan check,
outside its 63% within 4 points, and CI runs that check, so the change is not in the flow.

The bank in the frozen outline was taken through the whole sign-off (``signoff run
signoff/texture_bank.toml --record`` on commit ee3423f with the patch): SIGNOFF PASS
with 26 checks, setup +21.5 ps, hold +12.2 ps, 56.11 mW, 25,812 synthesized cells, the
equivalence and structure checks passing on the kept module. The top on that bank and the
grid of run 13 reached +4.5 ps of setup and +4.7 ps of hold after its ECO (1,463 tracks of
overflow, 80,078 cells), 10.2 ps less setup than run 13. It was not signed off.

The decoder halves are therefore the cause of the bank's overflow, as the closure issue
supposed, and their sharing is also what keeps the bank inside its outline. Both cannot be
had in the frozen outline with the present growth from synthesis to routing (about 1,100
um2 of hold buffers, repair buffers and the tree); that growth is the next step.
