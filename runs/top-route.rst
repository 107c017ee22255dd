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

Flat timing
-----------

``make flat-timing`` links both routed netlists and reads the top's and each
bank's sign-off extraction (commit a4fc011):

====== ====== ======== ========= ========== ============ ============ ============
mode   corner check    WNS (ps)  endpoints  top inside   bank to top  inside bank
====== ====== ======== ========= ========== ============ ============ ============
func   SS     setup    -154.9    834        -154.9       -63.7        +9.5
func   FF     hold     -13.5     83         -13.5        +53.5        +10.1
shift  FF     hold     -13.5     83         -13.5        +53.5        +10.1
====== ====== ======== ========= ========== ============ ============ ============

Setup at FF and hold at SS are met in both modes, and the shift mode's
setup is met. The worst setup path is again ``sm1_req_data`` into sm1's
ready register. The bank-to-top paths miss by 63.7 ps because the banks'
port registers lie 49 ps (SS) and 35 ps (FF) later than the top's registers
that face them: the tree was balanced against the middle of the bank view's
clock tree paths (341 ps), not against the bank's port registers, which the
bank's own clock report puts at 355 ps on average with the port registers
up to 15 ps later. Inside the banks, flat timing reads the bank's own
figures within a picosecond (setup +9.5 ps, hold +10.1 ps), so the margin
left by the bank's ECO holds. The planted faults of the flat timing (a
missing SPEF, 100 cut nets, a period cut by 90 ps, report faults) were all
caught on these inputs.

Sign-off of the top
-------------------

The top's sign-off ran in parts on the routed layout. Its first whole run
stopped on netlist errors, since the clock branch named each buffer and its
output net alike, which the sign-off's netlist reader refuses; the nets now
take ``_out``. The next run also showed the banks' scan_in pins fed from the
chains' gated entry flops, where the RTL wires the scan_in ports straight
through, and 34 APB inputs that the interface ignores. With scan_in held
low in the functional mode and those inputs listed, equivalence, the RTL
comparison, the structure check, the crossings (once listed) and the
gate-level runs (24 of 24) pass.

The run of the remaining checks passed the grid and wrote timing reports
for every corner but the functional mode's slow one (setup at FF +387.7 ps,
hold +5.8 ps; shift at SS setup +121.1 ps, hold +21.7 ps). It found 21 bank
scan_in pins at up to 4.3 ns of slew against 0.32 ns: the chains' wires from
the east region to the banks lost the repeaters of the placement's design
repair when that repair left the global route stage. The machine's memory
limit stopped the run at the IR stage after 95 minutes, with 32 GB in use
while another run shared the machine. The DRC was not run: its deck cuts
the top into 495 windows, and the 17 that ran took 20 minutes on four cores.
The next pass needs a slew repair of the scan wires in the route stage, the
IR and power run alone on the machine, and the DRC over a night.
