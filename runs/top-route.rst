Top: global and detailed route
==============================

The first global route of the top (commit 8ec4758, on the tree of
runs/top-clock.rst) ended with 20,375 tracks of overflow against the
derated (75%) capacity and no gcell edge over its physical tracks. Binned
by region, 17,000 of the overflow sat in the spine, horizontal, between
x = 650 and 800 um and, less, between 200 and 300 um: the mouths of the hub,
where the return data to the far SM stations, the requests and returns of
four banks and the L2 port's buses all leave the hub through the 40 um
spine beside bank columns 1 and 2. The tightest gcell (695, 144 um) was at
132% of what detailed routing can fill, and 4.1% of the die was above 100%.

The stage then ran ``repair_design`` on the routed estimates. It took
29,000 nets that cross the banks on M6 and M7 as needing sharper edges and
found 17,253 "long wires", and it resized 66,585 cells and put in 93,347
buffers to mend 33 slew and 16 load misses. The run was stopped. The stage
now repairs only timing: setup with the scan enable held low, then hold,
then hold with the enable free for the shift paths.

======================= ============== ============== ==============
figure                  tree stage     global route   detailed route
======================= ============== ============== ==============
setup WNS (ps)          -74.8          -112.8         -121.0
setup TNS (ps)          -8,970         -31,936        -19,441
hold WNS (ps)           +8.0           +4.6           +5.9
cells                   81,699         108,475        108,475
overflow (tracks)                      20,375         20,375
router violations                                     0
clock latency, slow     860.5          986.2          891.3
port registers off      -11.9          -45.3          -26.8
======================= ============== ============== ==============

Figures from ``make route-top`` (8 threads) at commit 27c7a9a; the clean
clone of CI repeated them exactly at commit 044988d. The global route's
estimates put the clock 125 ps later and spread it by 194 ps, because clock
wires detour through the crowded spine at the hub's mouths; after detailed
routing and extraction the spread is 135 ps and the port registers lie
within 26.8 ps of the mean. Hold repair at the global route added another
13,000 buffers before it reached its buffer limit, so the top carries about
30,000 hold buffers, nearly all of them on input port paths and on paths
into the banks, against the 5% derates on some 900 ps of latency.

The router was forced past its entry check (overflow and setup) and ended
with 0 violations after 7 minutes, 0 unrouted nets and no antenna fault.
The setup misses are input port paths: ``sm1_req_valid`` to sm1's ready
register at -121 ps and the L2 return inputs at -73 ps. Each such path
carries hold buffers for the derates on the clock latency and then misses
setup by about the same.

What is left for the next pass: the hub's mouths need more horizontal
tracks (a wider spine or the buses moved onto M6 over the bank rows), and
the clock latency has to come down, for which the bank's own tree of 341 ps
is the larger part.
