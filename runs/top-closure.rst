Top closure runs on the north clock pin
=======================================

These runs rebuild both levels from a clean build folder with the flow of
commit aca86ac (that of 26c5d42 with two script fixes): SLVT BUFx16f tree in the bank, the top's `clk` pin at the
middle of the north edge with SLVT trunk, branch and register trees,
the top's registers balanced at the fast corner against the bank's
extracted port-register latency, repeaters on the scan wires and a buffer
on every switching input in placement, no repair at global route, and the
routed timing ECO stage at the top (`make gds-top`, 8 threads).

Bank
----

The bank repeats the clock trial's figures exactly. Its port registers'
clock latency, from each corner's extraction of the routed bank
(build/texture_bank/abstract/texture_bank_CORNER.latency), is 192.4 ps at
the slow corner, 131.7 ps at the fast and 152.2 ps at the typical, over
1,290 port registers.

========================= ========== ========== ========== ==========
figure                    tree       global rt  routed     ECO
========================= ========== ========== ========== ==========
setup WNS (ps)            +27.3      -27.2      -19.4      -2.0
hold WNS (ps)             +8.0       +8.0       +7.4       +11.1
cells                     26,923     28,237     28,237     28,354
utilization (%)                                 70.7       70.8
overflow (tracks)                               1,201      2,550
========================= ========== ========== ========== ==========

Sign-off of that layout with `--only slack,electrical,clocks` (bank_iter1)
passed all three: setup +5.5 ps and hold +8.3 ps.

Top, run 1: reset copies left free
----------------------------------

The first top run placed at -206 ps and routed at -174.1 ps. The worst
end was the reset of bank 1:

::

   u_core_reset.copy_q[9]$_DFF_P_/CLK   535.41
   ... ten buffers ...
   u_bank1/rst_n                        903.74   arrival
   library setup time                  -248.99
   slack                               -174.09

The 30 copies of the core reset and its relay had no region, so the
placer left them near the synchronizer at the east end: the copy for bank
1 stood at (757.9, 2.7) um, 500 um from its bank, and the relay, which the
RTL puts half way along the spine, at (983.7, 211.7) um. That end also
stopped the placement's setup repair early, since the tool took the
target to be out of reach (RSZ-9960) with 70 ends still failing and the
spine's repeaters left at BUFx2 and BUFx3:

::

   [INFO RSZ-9960] The target was taken to be out of reach: ...
   [INFO LPN-0116] The worst path runs from u_core_reset.copy_q\[9\]$_DFF_P_/CLK
     to u_bank1/rst_n, with slack -211.455.

Top, run 2: reset copies in their regions
-----------------------------------------

Each copy now joins the region of the unit that it resets (SM station,
bank station, hub, L2 port or registers) and the relay joins the hub, and
the repair settings of the layout tool let setup repair go on with the
ends within reach (commit 45a1473 and the tools commit before it: flow/top/place.tcl,
tools/hooks/repair_settings.tcl).

=============================== ============ ============
figure                          run 1        run 2
=============================== ============ ============
setup at placement (ps)         -206.0       +57.9
setup after the tree (ps)       -244.0       +3.0
setup at global route (ps)      -339.3       -257.6
setup, routed (ps)              -174.1       -138.9
setup after the ECO (ps)        -174.1       -133.6
setup TNS after the ECO (ns)    -84.5        -81.0
hold after the ECO (ps)         +3.3         +5.6
cells, routed / ECO             75,280 / 76,390  74,401 / 75,627
overflow, routed (tracks)       13,755       22,234
=============================== ============ ============

The reset paths are mended. What remains in run 2 are the wide buses
between the bank stations and the hub: 435 station ends (worst -138.8 ps,
the L2 return data from the hub to bank 0's station) and 2,025 return
multiplexer ends in the hub (worst -122.3 ps, bank 0's return data). On
these paths the tree stage's estimate read +3 ps and the routed
extraction about 140 ps less: a chain of seven or eight BUFx2 and BUFx3
repeaters, 45 to 135 ps each, along about 470 um of a spine that global
routing overflows by 22,234 tracks, horizontally around x = 660 to 705 um
beside the hub. The clock adds its share: the hub's registers launch at
about 525 ps late and the stations capture at about 440 ps early at the
slow corner, of which 17 to 28 ps come back as common path.

Sign-off of run 2
-----------------

`signoff run signoff/texture_cache.toml --only slack,electrical,clocks -j 8`
(top_iter2) on the layout of run 2 took 59 minutes. clocks passed (16 of
16); slack failed 4 of 36 items and electrical 7 of 13:

::

   fail setup/func/SS: -0.10812 ns, g_bank[3].u_station.rsp_id_q[6]$_DFF_P_/QN to
        u_hub.g_return_mux[4].return_id_q[6]$_DFF_P_/D; 1800 of 29965 endpoints miss
   fail hold/func/FF: -0.007664 ns, g_bank[6].u_station.l2rsp_data_q[103]$_DFF_P_/QN
        to u_bank6/l2rsp_data[103]; 160 of 29960 endpoints miss
   fail min_period/func/SS: -0.002284 ns, u_bank0/clk; 8 of 8 endpoints miss
   fail slew/func/SS: 77 pins over; worst u_bank1/scan_in[3] 0.5808 ns (at most 0.3199)

Setup at sign-off (-108.1 ps) reads 25 ps better than the flow's own
extraction; the input port paths that failed the first full pass by
134.9 ps no longer lead. The scan wires' slew fell from 4.58 ns to
0.58 ns with their repeaters, still over 0.32 ns. Hold misses by 7.7 ps
at the bank's L2 return pins, which the ECO's 12 ps margin did not reach
in sign-off's extraction.

Top runs 3 and 4: repair aimed above the routed gap
---------------------------------------------------

Run 3 aims the tree stage's setup repair 100 ps above zero, the gap that
run 2 measured between that stage's estimate and the routed extraction
(commit d6b3071). Run 4 added -all_gains to the routed ECO at the top
(tried in a separate build folder, not kept).

=============================== ============ ============ ============
figure                          run 2        run 3        run 4
=============================== ============ ============ ============
setup after the tree (ps)       +3.0         +0.3         +0.3
setup at global route (ps)      -257.6       -185.4       -185.4
setup, routed (ps)              -138.9       -96.4        -96.4
setup TNS, routed (ns)          -112.3       -32.8        -32.8
hold, routed (ps)               -16.6        -10.8        -10.8
setup after the ECO (ps)        -133.6       -96.4        -96.4
hold after the ECO (ps)         +5.6         -10.8        -10.8
cells after the ECO             75,627       76,766       76,766
overflow, routed (tracks)       22,234       20,666       20,666
=============================== ============ ============ ============

The tree stage's repair with the margin added 2,644 buffers and rebuilt
6,063 cones, and took about 25 minutes. In runs 3 and 4 the routed ECO
undid every round: each met hold (+5.2 to +5.6 ps) but lost 1.7 ns of
total setup slack, which the repair weighs more:

::

   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total
     slack, hold or limits: setup slack -96.013, total -34511.969, hold slack 5.208

Run 3's layout has not been through sign-off. What is left is the
congestion of the spine beside the hub, which §5 of the closure plan
addresses by taking the outer SMs' buses over the hub's height and the
bank rows' M6 and M7; that floorplan change was not made in these runs.

Top runs 5 to 9: estimates by the extraction rules, the outer SM stations in the hub
--------------------------------------------------------------------------------------

The layout tool prices estimated wires by set_wire_rc and set_layer_rc alone until
extraction rules are read; the flow had set the signal wires to M4 and M5. On run 3's
tree-stage database the worst setup end read +2.6 ps by those estimates, -59.3 ps with
the kit's extraction rules read in their place, and -96.4 ps once routed. The tree stage
had therefore left the station to hub buses on chains of BUFx2 and BUFx3 repeaters, 80 to
95 ps each. From run 5 on, placement, the tree stage and global routing estimate wires by
the rules (the tools hook of commit 9ac958e), and the tree stage's repair aims 40 ps above
zero, run 3's gap between the rules' estimate and the routed extraction.

Run 6 adds the same estimates to the bank (its figures are under Bank below). Its top
routed 74 ps worse than run 5's on the same flow: the bank's port registers now lie 16 ps
earlier, the top's placement and repair came out differently, and the worst nets went
round the hub's crowded mouths. On the worst path of run 6 (the hub's request mux to bank
2's station) three repeaters 32 to 85 um apart had 47, 112 and 165 um of routed wire, up
to 99 um of it on M7 to reach M6 tracks over the bank rows and come back.

Run 7 takes the stations of SM0, SM3, SM4 and SM7 out of the spine into the hub's outer
parts, north and south of the hub, in the order of the SMs' pin groups (commit 0c85959,
§5 of the closure plan). Their SM buses now cross the bank rows on M6, and their buses to
the hub stay inside it. Run 8 widens the M8 straps of the grid (commit da8cc8b, Power grid
in the plan). Run 9 repairs the scan wires' slew and buffers the output ports after the
tree stage, and aims the ECO's setup at 12 ps (commit 687457e).

=============================== ========== ========== ========== ========== ==========
figure                          run 5      run 6      run 7      run 8      run 9
=============================== ========== ========== ========== ========== ==========
setup at placement (ps)         +6.9       -64.0      -19.7      +3.3       +3.3
setup after the tree (ps)       +1.9       +0.4       -3.2       -5.2       -15.7
setup at global route (ps)      -208.6     -202.1     -50.4      -26.0      -6.9
setup, routed (ps)              -48.9      -122.3     -56.5      -16.7      -12.5
setup TNS, routed (ns)          -1.68      -6.12      -0.84      -0.08      -0.07
hold, routed (ps)               -7.1       -12.7      -2.6       +1.1       +1.5
setup after the ECO (ps)        -6.3       -110.6     +5.8       +6.8       +12.9
hold after the ECO (ps)         +12.0      +7.4       +12.0      +12.0      +12.0
cells after the ECO             76,819     78,959     72,732     72,855     74,181
overflow after the ECO (tracks) 21,205     19,502     4,143      3,356      3,326
=============================== ========== ========== ========== ========== ==========

Figures are the stage reports of `make gds-top` at 8 threads, each in a build folder of
its own from the bank of run 3 (run 5) or of run 6 (runs 6 to 9). Run 3's layout, rebuilt
in this session's first build, repeated its figures exactly (-96.4 ps, -10.8 ps, 76,766
cells, 20,666 tracks).

Bank with the rules' estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's placement, tree stage and global route read the same rules from run 6 on
(commit a78b36e), built at 8 threads:

========================= ========== ==========
figure                    before     after
========================= ========== ==========
setup after the tree (ps) +27.3      +29.9
setup at global route (ps) -27.2     -4.6
setup, routed (ps)        -19.4      -2.9
setup after the ECO (ps)  -2.0       +6.1
hold after the ECO (ps)   +11.1      +11.1
cells after the ECO       28,354     26,970
utilization (%)           70.8       69.8
overflow after the ECO    2,550      1,014
port register latency,    192.4 /    176.7 /
slow / fast (ps)          131.7      120.4
========================= ========== ==========

The bank's whole sign-off on this layout (`signoff run signoff/texture_bank.toml --record`,
16 minutes at -j 4) gives SIGNOFF PASS texture_bank: setup +11.1 ps, hold +7.1 ps,
55.98 mW, static drop 0.682% (4.78 mV), utilization 69.8%; its figures are in
runs/signoff.csv.

Top runs 10 and 11: the banks' middle straps, the ECO's margins, the outer stations
-----------------------------------------------------------------------------------

Run 10 adds a pair of M6 straps across each bank's middle (commit b80782b, see the IR
drop below) and aims the ECO at 20 ps setup and 18 ps hold (commit 3750f8b), for the
13 to 14 ps by which sign-off read run 9 worse than the flow. The new straps changed the
placement from the start. The ECO stopped at +2.8 ps setup, at SM0's request valid into
its request gate, and at +4.4 ps hold, where more hold delay on the L2 return inputs would
cost their setup margin (RCX-0992). Two trials on run 10's routed database, in a build
folder of their own, were not kept: -all_gains for the top's ECO ended the same (+2.8 ps,
+4.3 ps), and the layout tool's sign-off aim during the ECO ended at -51.4 ps with 8,359
more cells. Run 11 keeps the outer SMs' stations in the 40 um of the hub's outer part next
to the die's edge, nearer their pins (commit fa25a8e).

=============================== ========== ==========
figure                          run 10     run 11
=============================== ========== ==========
setup at placement (ps)         -22.8      -28.5
setup after the tree (ps)       -25.7      -43.7
setup at global route (ps)      -91.0      -30.5
setup, routed (ps)              -38.0      -56.1
hold, routed (ps)               +2.9       -1.1
setup after the ECO (ps)        +2.8       +17.5
hold after the ECO (ps)         +4.4       +4.7
cells after the ECO             75,658     76,197
overflow after the ECO (tracks) 1,444      3,333
=============================== ========== ==========

Sign-off of runs 5, 9, 10 and 11
--------------------------------

Each layout went through `signoff run signoff/texture_cache.toml --only
slack,electrical,clocks -j 8` (35 to 43 minutes) and `--only power,ir -j 4` in a folder
of its own; power counts each bank with the 55.98 mW of the bank's own run where that run
was in the same build folder.

================================ ============== ============== ============== ==============
item                             run 5          run 9          run 10         run 11
                                 (top_iter3)    (top_iter4)    (top_iter5)    (top_iter6)
================================ ============== ============== ============== ==============
setup, func, SS (ps)             -13.5, 6 ends  -1.1, 2 ends   -8.4, 1 end    met
hold, func and shift, FF (ps)    met            -1.0, 2 ends   met            -0.6, 1 end
min period at the bank clk pins  -2.3           met            met            met
slew, SS (ns, worst pin)         0.55           met            met            met
port buffers                     3 ports        met            met            met
clocks                           pass           pass           pass           pass
================================ ============== ============== ============== ==============

* Run 5: the worst setup end is a bank station's response valid into a return gate's
  enable in the hub, read 7.2 ps worse than the flow's own extraction (-6.3 ps). The
  scan wires into the west banks' scan_in pins reach 0.55 ns of slew: the tree stage's
  setup repair had moved repeaters that carry constants in the functional mode (one by
  64 um), which run 9 mends with design repair after that stage.
* Run 9: setup misses by 1.1 ps at bank 4 station's L2 request into the hub and hold by
  1.0 ps at bank 2 station's request address into the bank (the bank view's hold time at
  the pin is 93.8 ps): sign-off reads both 13 to 14 ps worse than the flow's extraction,
  which had met its 12 ps margins. The bank view's minimum period at the clk pins, which
  failed by 2.3 ps on the earlier bank, is met with the bank of run 6.
* Run 10: one end misses, ``sm0_req_valid`` at the enable of SM0's request gate,
  -8.4 ps: 275 ps outside, 213 ps through the port buffer, six BUFx12f repeaters and an
  AND2 from SM0's pins to the station in the hub's west end, against a gate whose clock
  arrives 117 ps before the mean register arrival and whose setup time is 73 ps. The ECO
  left it at +2.8 ps in its own timing, out of its reach.
* Run 11: setup passes; hold misses by 0.6 ps at one end, bank 7 station's request
  address into the bank, which the flow's own extraction read at +13.4 ps with 421.7 ps
  of setup slack. The ECO's rounds ended for too little gain with 13 such bank input pins
  under 14 ps of hold, short of the 18 ps margin.

Flat timing (`make flat-timing FLAT_TOP_SIGNOFF=build/signoff/top_iter4`, run 9 with the
bank's whole sign-off run) gives setup -13.3 ps at 127 ends at the slow corner and hold
-9.5 ps at 129 ends at the fast corner in both modes, all of them the top's own paths
(across the bank pins: setup +75.3 ps top to bank and +172.8 ps bank to top, hold -1.7 ps
and +16.2 ps). The bank's port registers lie 9.5 to 31.0 ps (fast corner) and 33.6 to
57.5 ps (slow corner) after the top registers that face them. Before, flat timing read
-154.9 ps and -13.5 ps (commit a4fc011). On run 11 (top_iter6 with the same bank run)
flat timing gives setup -9.8 ps at 106 ends and hold -11.4 ps at 185 ends, again all of
them the top's own paths (top to bank +63.9 ps setup and -0.9 ps hold), although the
top's sign-off with the bank's views passes setup there.

The worst of those paths are all port paths: ``l2_rsp_data[123]`` into
``u_l2_port.land_data_q[123]`` (setup, slow) and ``scan_exit_7`` to ``scan_out[7]`` (hold,
fast). The SDC places the port budgets at the mean clock arrival of the registers, and in
the flat design that mean takes in the banks' 64,000 registers, which lie 37 to 52 ps
later than the top's own. Flat timing's reference registers were therefore bank registers
(``u_bank0/u_data.u_decode_low.out_texels[242]`` at the slow corner,
``u_bank1/u_lookup.plru[133]`` at the fast one), where the top's sign-off measured top
registers (``u_l2_port.bank_credit_q[5]`` and ``u_l2_port.g_return_place[7].data_q[124]``),
so every port budget moved by the difference. No bank register stands on a port path, and
the integration notes give the insertion delay to the top's registers as the ports'
reference. Flat timing now times the ports from the registers that the top's sign-off
measured for the same mode and corner, read from the constraints as that run read them,
and stops if it finds none (planted fault ``no_reference``).

============================= ============== ============== ============== ============
flat timing of run 11         setup, slow    hold, fast     top-internal   top to bank
                              (ps)           (ps)           hold (ps)      hold (ps)
============================= ============== ============== ============== ============
mean over every register      -9.8 (106)     -11.4 (185)    -11.4          -0.9
top sign-off's registers      +11.0          -0.9 (4)       +1.8           -0.9
============================= ============== ============== ============== ============

What remains is the hold miss at bank 7's request address that the top's sign-off also
reads (-0.6 ps there, -0.9 ps flat, 4 pins). Both modes give the same figures.

Static IR drop
--------------

`signoff run signoff/texture_cache.toml --only power,ir` (12 to 16 minutes for power).
Power counts each bank with the 55.98 mW of its own run only where the bank's whole
sign-off run is in the same build folder and newer than the bank's files; otherwise the
banks' power is left out, as the runs below say.

======================= ============================ ========================= ==========
run                     grid                         drop, VDD / VSS (mV)      power (mW)
======================= ============================ ========================= ==========
top run 5 (top_ir3)     as built: M8 1.6 um / 25 um  16.0 at the hub; banks    66.7
                                                     not counted
top run 9 (top_ir4)     M8 2.0 um / 6.25 um          22.8 (bank 3) / 23.7      510.0
                                                     (bank 4); top cells 12.5
top run 11 (top_ir6b)   and M6 pairs across the      11.0 at the top's cells;  61.2
                        banks' middles               banks not counted
top run 11 (top_ir6c)   the same                     22.1 (bank 7) / 20.0      509.1
                                                     (bank 6); top cells 11.1
======================= ============================ ========================= ==========

On run 9 the segment currents (ir/VDD.current.csv) show each bank's current entering over
its 450 via arrays from the top's M6 straps onto its M5 strap pins (80.0 mA in bank 3) and
converging on the middle of each strap, where sign-off draws it. Weighted by current, the
bank's M5 straps take 19.4 mV of bank 3's drop, M8 2.8, M6 2.5 and M7 1.4 mV: the nearest
M6 strap of each net crossed 2.7 um from the strap middle, and each strap's 1.4 mA over
that much of a 0.12 um strap (5.15 ohm/um) is 19.7 mV. Run 11 puts a pair of M6 straps
across each bank's middle. In bank 3 the M5 straps then take 3.0 mV, but the bank's current
now reaches its strap middles through that one M6 strap, which carries up to 5.5 mA in a
segment, and M8 takes 5.0 mV, M7 4.8 mV and M6 4.6 mV: the worst VDD drop only falls from
22.8 to 22.1 mV (bank 7) and on VSS from 23.7 to 20.0 mV (bank 6; top_ir6c, the banks' whole sign-off run in the same build folder).
The middle straps need the width and the M7 connections of the path that feeds them, which
has not been tried.

Bank middles: wider M6 and more M7 (trials after release 1.0)
--------------------------------------------------------------

The segment currents of top_ir6c put most of a bank's drop on the short runs around the M6
strap across its middle: up to 6 mA along the 0.288 um strap (1.32 ohm/um) over up to
5.4 um to the nearest M7 strap of the net, and 5.5 mA up 1.2 um of M7 to the nearest M8
strap. Three grids were tried, each from the floorplan with the flow of release 1.0
(runs/trials/bank-band-m7.patch holds the last):

========================== ============ ============== =============== =====================
grid                       GR overflow  routed setup   ECO setup/hold  sign-off drop,
                           (tracks)     (ps)           (ps)            VDD / VSS (mV)
========================== ============ ============== =============== =====================
run 11 (release 1.0)       2,982        -56.1          +17.5 / +4.7    22.1 / 20.0
A: banks' own grids draw   7,218        stopped        -               -
M7 every 1.8 um over the
whole bank
B: as A, cut to 12.5 um    4,029        -50.5          +14.7 / +4.3    11.3 / 32.8
either side of the middle
C: core grid draws the     4,472        -67.7          -67.7 / +4.5    11.6 / 14.6
extra M7, cut to the same
bands; core straps whole
========================== ============ ============== =============== =====================

All three widen the middle pair to 0.416 um. Over whole banks (A) the dense M7 took 13% of
the top's M7 tracks and more than doubled the global route's overflow, so it was stopped
there. Cut to the band (B), the bank's VDD drop halved to 11.3 mV (1.62%, under sign-off's
2%), which confirms where the drop was. VSS, however, rose to 32.8 mV at a port buffer in the
north pin strip (load_slew18659 at 738.7, 246.2 um): a bank's own grid that holds M7 cuts
the core's M7 straps at the bank and its halo, and the strips between the banks and the die's
edge were left without a VSS strap (the grid builder's warning of a remaining channel on M7
for VSS, four times). C keeps the core's M7 straps whole and draws the extra ones in the
core grid, cut back to the bands after the grid is built. Its placement came out worse in
the hub: the routed top misses setup by 67.7 ps at 159 ends, on paths from the hub into
the bank stations (g_bank[4].u_station.req_addr_q[10]) and in the hub's return muxes, and
the routed repair could not raise the worst of them. The overflow rose in the hub, not over
the banks, where the extra straps stand, so it follows from the changed placement and not
from the straps' tracks; one placement per grid was tried. On C sign-off reads 11.6 mV
(1.65%) on VDD, which passes, and 14.6 mV (2.08%) on VSS, no longer at a bank but at a bank
station's flop in the spine beside bank 4 (g_bank[4].u_station.rsp_data_q[181] at 122.0,
105.3 um), 0.6 mV over (top_ir8). The grid stays as released, and C waits for a placement
that holds the hub and for the VSS path of the spine's cells.

Run 12: a buffer at each bank input under the hold margin
----------------------------------------------------------

On run 11 the routed repair ended its rounds for too little gain with bank input pins
under the 18 ps hold margin, and sign-off read the worst of them, bank 7's request address
bit 24, at -0.6 ps where the flow read +13.4 ps. The ECO stage now gives every bank input
pin that stays under the hold margin after the repair, with over 100 ps of setup slack, a
BUFx2 in front of it and routes the changed nets again (commit cd173a4). On the routed top
of run 11 that is 96 pins.

=============================== ================= ============== ==============
top                             flow ECO setup /  sign-off setup sign-off hold
                                hold (ps)         at SS          at FF
=============================== ================= ============== ==============
run 11 (release 1.0)            +17.5 / +4.7      +11.4 ps       -0.6 ps (1 end)
run 12, 96 pin buffers          +17.5 / +4.7      +11.4 ps       +2.3 ps
=============================== ================= ============== ==============

Run 12 (`signoff run --only slack,electrical,clocks -j 2`, top_iter8) passes every slack
item in both modes at the three corners (setup +11.4 ps at SS, hold +2.3 ps at FF),
electrical (13 of 13) and clocks (16 of 16). Its verdict was SIGNOFF FAIL only because the
two pending hold rows then still stood with nothing failing under them; they are removed::

    FAIL  slack        36 of 38 items passed, 2181 s
          fail pending/hold/func/FF: nothing fails under the pending row
               texture_cache:slack:hold/func/FF: remove the row
    PASS  clocks       16 of 16 items passed, 3354 s
    figures: period_ns=0.69 setup_slack_ns=0.011401 hold_slack_ns=0.002267 The buffers add 96 cells (76,293), leave the
overflow at 3,333 tracks and the router at 0 violations. The flow's own worst hold (+4.7 ps)
lies elsewhere, at the APB registers' scan paths, which sign-off passes. A CI run of the
commit in a clean clone passed in 18 minutes and repeated the ECO exactly (96 pins, +17.5
and +4.7 ps). Flat timing of run 12 (`make flat-timing FLAT_TOP_SIGNOFF=build/signoff/top_iter8`) passes
in both modes at both corners: setup +11.0 ps at the slow corner and hold +2.2 ps at the
fast one, top to bank +3.0 ps where run 11 read -0.9 ps. The flat rows of the pending list
are removed. The whole sign-off run was not repeated on run 12; its grid, and with it the
static drop, is that of run 11.

Run 13: the grid completed after placement
------------------------------------------

Trial C showed that the extra straps over the banks' middles lower the banks' drop to
about 10 mV, but that with them in the floorplan the placer put the hub elsewhere. The
placer reads the grid's straps as routing blockage, and the straps changed its congestion
estimate over the banks, so its hub came out different and missed setup after routing. No
cell stands under those straps. The floorplan therefore builds the released grid, and
the clock-tree stage rips it up and builds it complete on the placed design (flow/top/pdn.tcl,
commit ee3423f). The placement is then that of run 12, bit for bit.

The segment currents of trial C (top_ir8) showed the second cause. Its worst VSS drop,
14.6 mV, lay at the cells along the spine's south edge. The M6 straps repeat every 10.8 um
for each net, and the VSS strap at 104.49 um falls into the south bank row's halo, so the
cells within 7 to 11 um of that edge reached VSS on M6 only over the 0.12 um M5 straps.
The same edge held the top's worst VSS cell on the release grid (16.4 mV beside bank 7,
top_ir6c). The complete grid draws that strap again at 105.03 um, clear of the halo. At
the north edge the VDD strap (142.29 um) stays clear of the north row's halo.

=============================== ========== ========== ========== ===========
top                             GR         routed     ECO        ECO
                                overflow   setup (ps) setup /    overflow
                                (tracks)              hold (ps)  (tracks)
=============================== ========== ========== ========== ===========
run 12 (release grid)           2,982      -56.1      +17.5/+4.7 3,333
run 13 (grid completed after    994        -22.1      +14.7/+4.9 1,567
placement)
=============================== ========== ========== ========== ===========

The ECO of run 13 adds 1,218 cells (74,566) and buffers 99 bank input pins. The placement
is unchanged, but the tree and its repair came out differently on the new grid (73,348
cells after the tree's repair against 74,834, setup -18.7 ps against -43.7 ps), and the
routed overflow fell to a third of run 12's. What remains is horizontal, in the middle of
the hub (x 450 to 550 um, y 100 to 160 um).

Two placements were tried on top of run 13 to lower that overflow, each judged after the
routed ECO:

=============================== ========== ========== ========== ========== ==========
placement                       routed     routed     ECO setup  ECO        cells
                                overflow   setup (ps) / hold     overflow
                                                      (ps)
=============================== ========== ========== ========== ========== ==========
run 13                          994        -22.1      +14.7/+4.9 1,567      74,566
routability-driven placement    3,540      -16.2      +2.0/+4.6  3,738      78,122
one site of padding either      842        -9.8       +12.7/+4.7 1,081      78,182
side of every hub cell
=============================== ========== ========== ========== ========== ==========

The routability-driven placer swelled cells across the spine and tripled the overflow. The
padding lowered the overflow by a third but not to zero, and its remaining overflow lies
in the same place. Neither is kept.

Run 13's whole sign-off (``signoff run signoff/texture_cache.toml --record``, commit
ee3423f) passes DRC, LVS, electrical, clocks, power and setup (+12.3 ps), and the static drop is
within sign-off's limit on both nets: 12.0 mV on VDD in the hub (1.71%) and 12.7 mV on VSS
(1.81%), against 22.1 and 20.0 mV on run 11. The banks read at most 10.6 mV (VDD, bank 7)
and 9.7 mV (VSS, bank 0). Three items stay open:

- hold misses by 1.9 ps at 11 bank input pins, the worst u_bank2/req_addr[16] (a station
  register through one inverter), where the flow read +18.4 ps: the flow's margin of 18 ps
  at those pins is 20.3 ps short of what sign-off reads there;
- the VSS drop peaks at a clock buffer of the L2 port on the east edge (986.6, 133.4 um),
  12.7 mV against the top grid's 12.6 mV share in the own split check. The last VSS M5
  strap stands at 980.64 um, 7.0 um inside the core's edge, and the cells there reach VSS
  over their rails;
- the levels item, because the bank's sign-off folder in that build held a run without
  ``--record``, whose record item failed.

Run 14: the east edge and the bank pins
---------------------------------------

Run 14 adds a VSS strap on M5 along the core's east edge (986.94 um) to the complete grid,
and the ECO now buffers every bank input pin under 26 ps of hold that has over 60 ps of
setup (588 pins; 99 on run 13 under the former 18 ps and 100 ps). The clock-tree stage,
which builds the grid, was not rerun by a change of the grid script; it now is (commit
7a241e2).

=============================== ========== ========== ========== ========== ==========
top                             routed     routed     ECO setup  ECO        cells
                                overflow   setup (ps) / hold     overflow
                                                      (ps)
=============================== ========== ========== ========== ========== ==========
run 13                          994        -22.1      +14.7/+4.9 1,567      74,566
run 14                          3,925      -43.1      +23.2/+4.5 4,272      78,098
=============================== ========== ========== ========== ========== ==========

The new strap changed the tree and the routes again, and the routed overflow rose from 994
to 3,925 tracks; the ECO's pin buffers add 347 more. Both ends stay at 0 router
violations.

Run 14's whole sign-off (``signoff run signoff/texture_cache.toml --record``, commit
7a241e2, with the bank's whole run of the same commit giving SIGNOFF PASS) passes 25
checks, DRC, LVS, power, clocks and setup (+12.3 ps) among them. The static drop is closed:
11.2 mV on VDD (1.60%, in the hub) and 10.3 mV on VSS (1.47%); the banks read at most
10.6 and 9.7 mV. The own IR split and the top's targets pass (26 of 26), and the pending
rows for the drop are removed. Two items stay open, with pending rows:

- hold -0.9 ps at one station scan input (g_bank[3].u_station.rsp_data_q[67]/SI), where
  the flow read +4.5 ps; the bank input pins now pass;
- slew 0.418 ns against 0.32 ns at five scan-enable pins of the hub's return clock gates.
  The functional constraints hold scan_en at 0, so the routed repair leaves its net alone.

A routed ECO for both (a buffer before every register input under 8 ps of hold, and one
repair of slew with scan_en freed) ran after the sign-off: 170 register inputs were
buffered. It was not signed off in this session and is not in the flow. CI of commit
528b442 passed in 18 minutes and repeated run 14 exactly (runs/ci-trial.rst).

Runs 15 and 16: register ends and the scan enable
-------------------------------------------------

Run 14's two open items have one cause each. The station's scan input ended the routed
repair at +4.5 ps in the flow's extraction, where sign-off read -0.9 ps. The five clock
gates' scan-enable pins sit at the end of a chain of BUFx2 and BUFx3 repeaters along the
spine (load_slew2684 drives seven ICGx8DC enables over 40 um), and the functional
constraints hold scan_en at 0, so neither repair looks at that net.

Run 15 buffered every register input under 8 ps of hold with over 60 ps of setup (170
pins) and then ran one design repair with scan_en freed. The repair took the whole design,
not only the nets behind scan_en: it added 16,637 cells, the ECO ended at -269.9 ps of
setup and 1,997 router violations, and the run was dropped without sign-off.

Run 16 (commit 84e8f74) keeps the end buffers and repairs only the 1,246 nets that scan_en
reaches through logic, with every other net marked do-not-touch for that repair. The
flow's own check of those nets listed seven slew misses before the repair (0.451 ns at
u_hub.g_return_mux[7].u_return_gate.u_icg/SE) and none after; the repair added 286 cells.

=============================== ========== ========== ========== ========== ==========
top                             ECO setup  ECO hold   overflow   router     cells
                                (ps)       (ps)                  violations
=============================== ========== ========== ========== ========== ==========
run 14                          +23.2      +4.5       4,272      0          78,098
run 15, design repair           -269.9     -15.2      21,901     1,997      92,557
run 16, repair behind scan_en   +23.2      +8.0       4,272      0          78,554
=============================== ========== ========== ========== ========== ==========

Run 16's whole sign-off (``signoff run signoff/texture_cache.toml --record``, beside a bank
whole run of the same build with SIGNOFF PASS) passes 27 checks. Setup is +6.2 ps
(g_bank[4].u_station.l2req_out_payload_q[29] into the hub's L2 request buffer), hold
+4.5 ps at the fast corner (a bank station into u_bank6/l2rsp_data[13]), and the worst
slew 0.304 ns against 0.32 ns. The static drop is 11.2 mV on VDD and 10.3 mV on VSS. The
only failed check is ir, and only by its pending item: the working tree of that run still
held the ``texture_cache:ir`` row that main had dropped after run 14, and sign-off fails a
pending row under which nothing fails. The verdict is therefore SIGNOFF FAIL, with every
design item passing. The top's targets (45 items) and the IR split pass on this run.

Flat timing of run 16 (``make flat-timing`` on the whole sign-off runs of both levels)
meets both modes at both corners:

====== ======= ============ ============ =============== ===============
mode   corner  setup (ps)   hold (ps)    top to bank     bank to top
                                         (setup/hold)    (setup/hold)
====== ======= ============ ============ =============== ===============
func   slow    +6.1         +16.1        +63.8/+41.9     +181.6/+66.4
func   fast    +121.8       +4.0         +287.5/+4.0     +401.6/+12.8
shift  slow    +190.9       +16.1        -               -
shift  fast    +422.0       +4.0         -               -
====== ======= ============ ============ =============== ===============

Run 19: the bank inside its target, and a clean sign-off
--------------------------------------------------------

Run 19 (commit 34b1fd9) takes the bank's utilization work into the flow
(runs/bank-utilization.rst: the SRAMs' clocks fed higher up the bank's tree, the kit's hold
buffers, the scan chains regrouped by clock leaf, leaves sized by load, slack given back
for area) and sets the top ECO's end margin to 12 ps. On that bank the top of run 17 had
missed hold by 0.055 ps at a hub scan input (u_hub.g_l2req_buffer[0].g_place[1].payload_q[7]/SI)
where the flow read +8.0 ps; with 12 ps the ECO buffers 1,072 register inputs.

Cells and slack by stage (8 threads, from each stage's report):

============== ========= ========= ========= ========= ========= =========
stage          top       top setup top hold  bank      bank      bank
               cells     (ps)      (ps)      cells     util. (%) setup/hold (ps)
============== ========= ========= ========= ========= ========= =========
floorplan      37,804    +3.9      -10.5     20,917    64.9      +72.2/-13.5
placement      59,974    +9.4      +11.6     22,135    66.2      +16.1/+1.2
tree, before   61,249    -107.0    -69.5     22,404    66.7      -265.2/-26.3
repair
tree           77,992    +0.3      +7.6      23,472    67.1      +17.9/+8.4
global route   77,992    -46.5     -1.8      24,215    67.5      -28.3/+8.5
detailed route 77,992    -47.2     -4.8      24,215    67.5      -6.7/+8.7
ECO            80,612    +13.3     +10.2     24,226    67.5      +12.0/+11.1
============== ========= ========= ========= ========= ========= =========

The utilization column is the stage report's, which counts the taps; the own target check
leaves them out. The top grows by 22,000 cells in placement (the repair of the placed
return-data fan-out) and by 16,700 in the tree stage's repair; the global-route stage
repairs nothing. The top's global route ends with 2,638 tracks of overflow and the
bank's with 548 (543 after its ECO); both are routed past the check, with 0 router
violations (runs/top-overflow.rst, Routability-driven placement on run 19).

The run was one ``make -k signoff THREADS=8`` in a fresh clone of commit 34b1fd9 with an
empty build folder, which rebuilt both levels from their RTL and ran the sign-off command
on each with ``--record``, then the own checks. The bank gives SIGNOFF PASS (27 checks;
setup +13.9 ps, hold +10.1 ps, 55.28 mW, static drop 4.68 mV on VDD and 4.78 mV on VSS).
The top's run reads:

- setup +1.9 ps at the slow corner (u_hub.l2rsp_data_q[11] into
  g_bank[0].u_station.l2rsp_data_q[11], the L2 return's hop to the farthest station),
  where the flow's ECO read its worst, +13.3 ps, at the L2 port;
- hold +1.0 ps at the fast corner in both modes (u_core_reset.g_relay.relay_q into
  u_core_reset.copy_q[18]);
- static drop 11.7 mV on VDD and 12.2 mV on VSS in the top grid (12.6 mV share), so
  16.4 and 17.0 mV with the bank's own drop, against 18.9 mV;
- the verdict: SIGNOFF PASS texture_cache (29 checks, the routing check last, 4 h 4 min
  into the top's run).

The own checks that ``make signoff`` runs after the top's sign-off were not reached, but
for flat timing, which was run by hand in the same build once the sign-off's timing views
were written (``make -j4 flat-timing``), and the bank's target check (30 items pass; the
bank's utilization 66.7%), run as its make rule gives it. CI ran the scan shift, the reset
runs and both equivalence checks on the same commit, and they passed (runs/ci-trial.rst).

Flat timing on the two sign-off runs (``make flat-timing`` in the same build) meets both
modes at both corners:

====== ======= ============ ============ =============== ===============
mode   corner  setup (ps)   hold (ps)    top to bank     bank to top
                                         (setup/hold)    (setup/hold)
====== ======= ============ ============ =============== ===============
func   slow    +1.8         +30.0        +72.0/+41.0     +185.8/+72.0
func   fast    +119.7       +1.0         +293.4/+15.4    +419.1/+9.6
shift  slow    +190.6       +30.0        -               -
shift  fast    +410.9       +1.0         -               -
====== ======= ============ ============ =============== ===============

Both worst slacks lie inside the top and are the sign-off's own. Setup and hold at the
top are thinner than on run 16 (+6.2 and +4.5 ps): the ECO's end buffers hold the reset
copies and scan inputs at their margin, and the L2 return's hop to bank 0's station is
the longest wire of the hub. No margin is left for a change of the layout without a new
sign-off.

runs/signoff.csv is the one that run 19's ``make -k signoff`` wrote, with both levels'
rows of run 19.

Run 20: the RTL mends and the frozen bank outline
-------------------------------------------------

Run 20 (commit 7b342e4, ``make all THREADS=8`` from an empty build folder) lays out the
RTL with the miss table's age matrix, the core registers' read data out of the core reset
and the APB assertions stopped at the port's reset, and the bank on its frozen outline
(runs/bank-outline.rst). The bank pins and the top's bank columns are those of run 19.

Cells and slack by stage (8 threads, from each stage's report):

============== ========= ========= ========= ========= ========= =============
stage          top       top setup top hold  bank      bank      bank
               cells     (ps)      (ps)      cells     util. (%) setup/hold (ps)
============== ========= ========= ========= ========= ========= =============
floorplan      37,777    +32.3     -10.5     21,054    65.2      +63.4/-13.5
placement      60,123    +7.1      +11.3     22,290    66.6      +4.9/+1.4
tree, before   61,401    -120.6    -68.0     22,546    67.1      -448.1/-30.8
repair
tree           74,926    -114.9    +8.0      24,391    68.0      +21.4/+8.5
global route   74,926    -85.9     +3.0      24,718    68.2      -15.2/+8.7
detailed route 74,926    -31.5     +1.2      24,718    68.2      +4.2/+8.9
ECO            77,818    +2.5      +9.8      24,726    68.2      +11.9/+11.1
============== ========= ========= ========= ========= ========= =============

The top's tree stage leaves setup at -114.9 ps, where run 19's met (+0.3 ps), and its
routed ECO stops at +2.5 ps (l2_req_data[15]) of its 20 ps aim: the repair reports that
further rounds gain less than their area, with
949% of the cells' area free. Global route ends with 1,965 tracks of overflow at the top
(2,638 on run 19) and 2,220 at the bank (548), both routed with 0 violations.

The sign-off command's timing checks on that layout (``signoff run
signoff/texture_cache.toml --only timing``, 65 minutes) pass but for one endpoint::

    FAIL  slack        35 of 36 items passed, 2383 s
            fail setup/func/SS: -0.003756 ns (at least 0), u_hub.g_request_input[0].data_q[3]$_DFF_P_/QN
            to g_bank[0].u_station.req_addr_q[0]$_DFF_P_/D; 1 of 29965 endpoints miss, by 0.003756 ns in all

The path runs from the hub's request input 0 to bank 0's station, the longest hop of the
request bus, through four BUFx2 repeaters (load_slew20508 to load_slew20511) that drive
11 to 28 fF each at up to 165 ps of slew. Sign-off reads it about 6 ps worse than the flow,
which kept it above its worst of +2.5 ps. Two changes of the routed repair's own settings
were tried first, in a scratch build: taking every gaining round (as the bank's ECO does)
ended at +1.1 ps, and a higher price of area per period left the result unchanged to the
cell, since the worst ends at the L2 port outputs gain nothing more. The top's ECO now
resizes those four repeaters to BUFx4f by name, after its repair and before its detailed
route (flow/eco.tcl, Named cells resized). The list holds for this layout only: the stage
stops if a named cell is missing or has another master.

With the four repeaters resized (commit e1a48a6; the ECO ends with 77,818 cells and 592
resized, +2.5 ps and +9.8 ps in the flow), the same timing checks pass::

    PASS  electrical   13 of 13 items passed, 2402 s
    PASS  parasitics   3 of 3 items passed, 2409 s
    PASS  corners      11 of 11 items passed, 2410 s
    PASS  slack        36 of 36 items passed, 2410 s
    PASS  clocks       16 of 16 items passed, 3971 s
    PASS  constrained  19 of 19 items passed, 3972 s
    PASS  exceptions   3 of 3 items passed, 3972 s
    PASS  sdc          23 of 23 items passed, 3974 s
    figures: period_ns=0.69 setup_slack_ns=0.0021 hold_slack_ns=0.005203 timed_endpoints=64630
    SIGNOFF PARTIAL texture_cache (not signed off): 8 passed

Setup is +2.1 ps at the slow corner (g_bank[0].u_station.rsp_data_q[208] into
u_hub.g_return_mux[0].return_data_q[208]) and hold +5.2 ps at the fast corner
(l2_req_ready into u_l2_port.request_full_q[0]). The ECO was run in a scratch build and
again in the main build, and both gave the same DEF. Flat timing on these sign-off
outputs, with the bank's whole run (``make flat-timing`` with the top's timing run as its
top input):

====== ======= ============ ============ =============== ===============
mode   corner  setup (ps)   hold (ps)    top to bank     bank to top
                                         (setup/hold)    (setup/hold)
====== ======= ============ ============ =============== ===============
func   slow    +1.2         +26.6        +72.2/+43.7     +119.1/+77.6
func   fast    +123.6       +4.6         +291.2/+8.3     +370.0/+20.1
shift  slow    +184.9       +26.6        -               -
shift  fast    +405.1       +4.6         -               -
====== ======= ============ ============ =============== ===============

The bank's whole run gives SIGNOFF PASS (28 checks; setup +12.2 ps, hold +10.6 ps,
56.97 mW, drop 4.69 / 4.78 mV), and runs/signoff.csv holds its figures. The top's whole
run was not made on run 20: its layout checks (DRC, LVS, routing, power and drop), gate
level runs and equivalence by the sign-off command, the top's target check and the IR
split stand open. The own equivalence, scan and reset checks pass on the resized top.
