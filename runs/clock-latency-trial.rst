Trial: shorter clock trees at both levels
=========================================

The top's input port paths miss setup because about 890 ps of clock
latency lies under the 5% early and late derates: the launch counts from
the mean arrival taken late and the capture from the register taken early,
with no common path credited, which costs about 89 ps at the slow corner,
and the hold buffers that the same derates call for at the fast corner
cost more again at the slow one (runs/top-route.rst). The latency is the
banks' own tree (355 ps to their registers), the trunk and branch to their
clk pins (510 ps) and a register tree that is padded to meet them. This
trial shortens both trees. It is a trial only: its layouts are not the
project's, and nothing of it is in the flow.

Bank tree options
-----------------

The bank's tree was built on its placed database with each set of options
and no repair, and the registers' arrivals read from placement estimates
(``make cts-trial-bank TRIAL_ARGS=...``, script
``flow/bank/cts_trial.tcl``, 8 threads, on the placement of
commit 649ae4a). All runs keep ``-max_skew 20``.

============================================ ====== ========= ========= =======
cells and clusters                           levels slow (ps) fast (ps) buffers
============================================ ====== ========= ========= =======
LVT BUFx12, clusters of 24 in 40 um (flow)   13     355.1     212.9     317
same, ``-no_insertion_delay``                12     295.2     179.2     265
LVT BUFx12, clusters of 40 in 60 um          11     320.7     193.5     230
SLVT BUFx12, clusters of 24 in 40 um         12     265.7     173.2     326
SLVT BUFx12, clusters of 64 in 80 um         11     264.1     171.7     214
SLVT BUFx16f, clusters of 24 in 40 um        9      205.1     137.3     272
============================================ ====== ========= ========= =======

The flow's tree runs 13 levels. On one register's clock path in the routed
bank, six of them are buffers that drive a single buffer over 1 to 3 fF. SLVT BUFx16f takes four levels out and 150 ps
off at the slow corner; its spread is 20 ps. Ignoring the macros'
insertion delay lowers the mean but spreads the registers over 126 ps.

Both levels through routing
---------------------------

The patch ``runs/trials/clock-latency.patch`` (against commit 649ae4a)
builds the bank's tree from SLVT BUFx16f, the top's trunk, branch and
register trees from SLVT cells with repeaters 150 um apart, and adds
repeaters every 150 um on the 32 scan wires from the entry gates at the
east edge to the banks' scan_in pins, which the design repair leaves
alone because they end on a hardened block. It was run with ``make``
(8 threads, at low priority beside the top's sign-off) from the bank's
clock tree stage on, in a separate build folder.

======================== ============ ============ ============ ============
figure                   bank, flow   bank, trial  top, flow    top, trial
======================== ============ ============ ============ ============
registers' mean, slow    355.2        204.0        891.3        683.0
registers' mean, fast    213.8        136.9        580.7        500.3
bank clk pins, slow                                562.3        525.7
setup after the tree     +4.9         +27.3        -74.8        -123.3
setup at global route    -5.5         -27.2        -112.8       -662.9
setup, routed            -7.0         -19.4        -121.0       -581.6
hold, routed             +8.3         +7.4         +5.9         -20.5
setup after the ECO      +5.5         -2.0
cells, routed            29,125       28,237       108,475      127,076
overflow (tracks)        1,428        1,201        20,375       17,025
router violations        0            0            0            1,531
======================== ============ ============ ============ ============

Slack in ps from each stage's report (the flow's extraction once
routed); the registers' mean arrival and the bank pins are from the routed
stages' clock reports (the bank's after its ECO). The top's registers come 208 ps earlier at the slow corner and
their spread falls from 135 to 64 ps, as planned. The banks' views now
carry 196 ps inside, and their pins 526 ps.

The top's timing did not follow. Its synthesis times the banks' ports
from their views, so with the new views it gave another netlist (37,823
cells against 37,771) and another placement, and placement already missed by
148 ps on a reset copy's wire into the hub, and after the tree the worst
end was bank 5's rst_n. The tree stage padded the branch until the top's
registers lay 14.0 ps before the banks' (slow corner); on the global
route's estimates they lay 34.0 ps after them, and 38.8 ps before them
once routed. At the global route, setup repair resized 25,793 cells and
strung rebuffer chains (27,199 rebuffer cells in the routed netlist
against 3,418). Hold repair then found 3,599 ends short and stopped at
its buffer limit after 17,406 buffers, still 46 ps short, the worst ends
at the bank stations' return registers. Detailed routing then left 1,531
violations.
The bank's ECO ended 2.0 ps short in the flow's extraction, against
+5.5 ps on the flow's tree.

Without repair at the global route
----------------------------------

The second run took the same patch and ``runs/trials/no-route-repair.patch``,
which leaves out the three timing repairs of the top's global route stage,
and went on from that stage (same folder, 8 threads). The tree stage's
repair stands as it was.

======================== ============ ============
figure                   trial        trial, no
                                      route repair
======================== ============ ============
setup, routed (ps)       -581.6       -132.9
hold, routed (ps)        -20.5        -14.8
cells, routed            127,076      75,974
rebuffer cells           27,199       3,927
router violations        1,531        0
registers' mean, slow    683.0        667.0
registers' spread, slow  63.7         33.2
port registers off       +25.3        -14.3
======================== ============ ============

With no repair at the global route the top has 32,500 fewer cells than
the project's layout (108,475) and routes clean. Its worst setup paths are
no longer input ports: they are wires from the hub to a bank station and
to the registers block, through repeaters of the placement's repair,
BUFx2 and BUFx3 on 20 to 34 fF with slews of 120 to 150 ps. The L2 ready
input misses by 48.3 ps at the slow corner with six hold buffers on it,
and SM inputs miss hold by up to 14.0 ps at the fast corner.

One round of routed-timing repair on that layout
(``tools/trials/top_eco_trial.tcl``, 8 threads) mended hold (-14.8 to
+2.4 ps at the fast corner) but kept setup at -131.9 ps. Three of its
eleven rounds were kept and eight undone. Each round's design repair took
some 17,300 nets into or over the banks as needing sharper edges and put
in about 17,900 buffers; the layout grew from 75,974 to 94,544 cells.

What the next pass takes from it
--------------------------------

* The bank's tree from SLVT BUFx16f, with an ECO that closes the last
  picoseconds, gives the banks 150 ps less latency.
* The top's clock cells in SLVT took the banks' pins from 511.2 to
  413.8 ps and the register tree's own arrival from 735.7 to 640.4 ps at
  the tree stage, before padding (the stage's log), but the pins only
  from 562.3 to 525.7 ps once routed; the top's
  balance must hold after routing, which the tree stage's estimates do
  not foretell.
* The top's synthesis should not move with each new bank view: a fixed
  budget view of the bank's ports for synthesis would keep the top's
  netlist, and so its placement, while the bank's tree changes.
* Repair at the top's global route must not chase the estimates: the
  clock there reads later and more spread than after routing, and setup
  repair builds chains that detailed routing cannot follow. Left out, the
  top routed clean with 76,000 cells.
* The long wires between the hub and the bank stations need repeaters
  sized for their routed length, and the layout tool's rule on edges of
  nets over the banks has to be settled before a routed repair can
  gain setup.
* At 667 ps of latency the L2 and SM inputs still miss by up to 48 ps
  (setup, slow) and 14 ps (hold, fast): the derates on the latency are
  still most of their window.
* The scan repeaters went in as planned (113 on 33 wires); their slews
  were not read at sign-off in this trial.
