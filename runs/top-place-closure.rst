Top: placement closed at 690 ps
===============================

With the scan end flops at the east edge, per-unit reset copies and
timing repair after placement, the top reached -380 ps on the stand-in
bank views (commit 09b78d4). On the bank's own abstract the same scripts
gave -1,431 ps and 108,498 cells.

The path report (``make paths-top``) showed why. All 20 worst endpoints
were return data from the bank stations into the hub's return registers,
and every start and end register lay inside its region, yet the paths ran
2,200 to 2,800 um of wire for 70 to 460 um between the registers. The
hub's return muxes carry no unit name in the flat netlist, so they were in
no region, and the placer had put them in a channel, in the north pin strip
and in the east region. The station regions filled the whole spine, and the
placer kept every other cell out of them, so repeaters were pushed 100 to
300 um off their nets.

Changes, each judged at placement:

* the hub's fan-in gates, and the gates that only the hub reads, join the
  hub's region;
* station bands are cut to 22 rows (bank stations) and 18 rows (SM
  stations) with free rows between them, and new cells inside a region join
  it before each legalization;
* the L2 port is fenced beside its pins;
* global placement is no longer timing-driven: in that mode the placer
  kept about 36,000 trial buffers and placed them before their sinks were
  known.

======= =================================================== ========= ========== =========
run     change                                              WNS (ps)  TNS (ns)   cells
======= =================================================== ========= ========== =========
r1      bank's own abstract, earlier scripts                -1,431    -1,530.9   108,498
r2      hub gates in the hub region                         -431      -291.0     85,121
r3      thin bands, cells join regions                      -153      -9.2       82,672
r4      every unit claims its gates, L2 fence               -190      -26.7      81,362
r5      placement not timing-driven                         +37.2     0          57,889
r6      r5 on the current abstract and RTL                  +39.0     0          57,949
======= =================================================== ========= ========== =========

Slow corner, placement parasitics, ideal clocks. Hold is -15.8 ps before
the clock tree. The worst paths of r6 are ``stat_l2req`` from bank 0 to the
hub (399 um) and the hub's select to bank 7's ``slot_permit`` (380 um).
Not yet run: global route, the clock tree and repeat runs on identical
inputs. An early sign-off run on r5 failed the shift SDC (scan port
patterns that matched nothing); after the ports were named one by one it
gave SIGNOFF PARTIAL with every early check passing.
