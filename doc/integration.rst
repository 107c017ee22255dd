Integration notes
=================

``texture_cache`` is one cluster's L1.5 cache of decoded texture blocks, a
hard block of 988.2 x 247.05 um in ASAP7 that the GPU places twelve times,
once between the two rows of four SMs of each cluster. It contains eight
placements of one hardened bank, ``texture_bank`` (north row R0, south row
MX), around a spine that holds the crossbars, the L2 port and the APB
registers. These notes give what the chip needs to place, connect, time and
test the block. The Interface document specifies the behaviour at the ports,
and the Pin order document gives every pin's place.

Release 1.0 (commit 467f324) goes out from top run 11, the layout that the
flow of commit fa25a8e builds, with the bank of commit a78b36e in its eight
places. The bank is signed off and the top is not. The open items are listed
under Checks. Every figure below names the run that made it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the ECO
layouts of both levels, with a ``MANIFEST`` of their SHA-256 sums. Each
Liberty view is written in a layout session of its own, from a copy of the
functional constraints without ``set_driving_cell``, so the chip's own
drivers are timed against it.

====== ============================================= =============================================
level  file                                          contents
====== ============================================= =============================================
top    ``texture_cache.gds``                         layout, the bank's GDS in its eight places
top    ``texture_cache.lef``                         abstract, supply pins on M9
top    ``texture_cache_{slow,fast,typical}.lib``     timing views, one corner each
top    ``texture_cache_{corner}.latency``            ``clk`` insertion delay at that corner
top    ``texture_cache.v``, ``texture_cache.pg.v``   netlist, and one with supplies and every
                                                     physical cell for LVS
top    ``texture_cache_{corner}.spef``               parasitics of the top's own nets
top    ``texture_cache.{func,shift}.sdc``            constraints of each mode
bank   ``texture_bank.lef``, ``texture_bank.gds``    abstract and layout
bank   ``texture_bank_{corner}.lib``, ``.latency``   the views the top was built against
bank   ``texture_bank.v``, ``texture_bank.pg.v``     netlists, as for the top
bank   ``texture_bank_{corner}.spef``                parasitics
bank   ``texture_bank.{func,shift}.sdc``             the constraints the bank was closed against
bank   ``texture_bank.budgets``                      port budgets by interface and by pin
====== ============================================= =============================================

Note the following about the views:

- The top's SPEF holds the top's nets only. Flat timing reads each bank's
  SPEF under its instance (``u_bank0`` to ``u_bank7``).
- The kit's extraction rules have one model, so the three SPEF files of a
  level carry the same RC.
- The timing views leave ``scan_en`` and ``test_mode`` free so that they
  keep the scan arcs. The functional mode must hold both at 0.
- The top's timing model leaves out the path exceptions given with ``-to``
  (the bounds on the clock crossings), so it can be tighter than the SDC
  there. The crossings are timed from the SDC.
- Both SDC files take their port delays from the mean clock arrival at the
  level's registers through ``at_mean_arrival``, a procedure of the sign-off
  environment that the files source. A chip flow without it must give the
  delays against the same reference.
- Every path through an SRAM rests on the macros' typical-only views, with
  10% derate at every corner, so its figures are estimates.

Placement and orientation
-------------------------

The north edge faces SMs 0 to 3 and the south edge SMs 4 to 7, and SM k's
pins lie in the span of the edge that faces it. The L2, APB, reset and test
ports are on the east edge, and the west edge has no signal pin.

- R0 is the orientation the block was laid out and checked in.
- MX swaps the edges, so the cluster's SMs 0 to 3 must then sit to the
  south. It keeps the M9 straps over the same x positions.
- MY and R180 put the L2 port on the west edge and move the straps by the
  die width, which is not a multiple of the 50 um bump pitch, so the
  straps no longer lie under the assumed bumps. We have not checked either.

Supplies and layers
-------------------

============ =================================================================
layers       use
============ =================================================================
M1 to M7     signals of the top; the banks route on M1 to M5 only
M5 to M7     the top's grid straps, shared with the signal buses on M6 and M7
M8, M9       power only
============ =================================================================

The supply pins are the M9 straps, 1.6 um wide over the whole height of the
block: 20 ``VDD`` straps with their left edges at x = 19.94 + 50n um and 20
``VSS`` straps 8 um east of them (n = 0 to 19). The grid assumes a bump of
each net on every 50 um column, over its own strap. The chip must connect
every strap.

The whole sign-off run of top run 23 (``signoff run --record`` on commit 8582e23) drew
780.5 mA on each rail at the typical corner (0.70 V, 546.3 mW)
with the bench's workload activity (the texture walk), each bank counted at the 57.30 mW
of the bank's own sign-off run in the same build. The figure is an estimate, because the
SRAM power comes from typical-only views, and it leaves out glitch power, since the
activity comes from a simulation without cell delays.

The current of each strap is the sum over the M8 to M9 vias under it of the same run's
segment currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), as
``scripts/strap_currents.py`` adds them, with the bank columns read from the routed DEF.
The 20 straps of each rail carry 780.5 mA together, which is the rail's whole current at
0.70 V.

====== ========== ========== ===================== ============== ============== ===========
rail   total      mean per   largest (mA)          straps over    straps over    east strap
       (mA)       strap (mA)                       the banks (mA) the hub (mA)   (mA)
====== ========== ========== ===================== ============== ============== ===========
VDD    780.5      39.0       60.9 (x = 219.94 um)  49.3 to 60.9   6.1 to 18.6    21.8
VSS    780.5      39.0       59.9 (x = 927.94 um)  53.5 to 59.9   6.5 to 18.3    15.7
====== ========== ========== ===================== ============== ============== ===========

Twelve straps of each rail lie over the bank columns, seven over the hub between bank
columns 1 and 2, and one over the east region. The chip's supply must deliver up to 62 mA
into a strap over a bank column (57.7 mA on run 19). Sign-off feeds every strap along its
whole length. With one bump of each net every 50 um along a strap, M9 itself adds drop
that the figures below leave out (Plan, Power grid).

The specification limits the static drop to 3% of the 0.63 V supply (18.9 mV), shared as
6.3 mV inside a bank and 12.6 mV in the top grid. Sign-off reads the drop at the typical
corner (0.70 V), where its limit for the top is 2% (14 mV). The top's run sees each bank
through its abstract and ends at the bank's M5 supply pins, so the bank's own drop adds to
it.

======================== ============= ============= ======= ==========================
static drop (mV)         VDD           VSS           share   run
======================== ============= ============= ======= ==========================
inside a bank            4.69          4.78          6.3     bank's whole sign-off run,
                                                             commit 8582e23
top grid                 10.9          9.96          12.6    top run 23, whole sign-off,
                                                             commit 8582e23
bank and top grid        15.6          14.7          18.9    sum of the first two rows
======================== ============= ============= ======= ==========================

The top grid's worst nodes on run 23 lie at the banks' supply pins, in the analysis's
node voltages (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``): bank 7 on VDD (10.86 mV,
at 890.5 / 82.1 um) and bank 0 on VSS (9.96 mV, at 76.1 / 164.6 um). On run 20, with M5
every 10.8 um and one net's M6 strap missing at each edge of the spine, the top's own cells
were the worst (17.2 mV on VDD at a clock leaf buffer in the hub, 14.6 mV on VSS at the
spine's north edge). Every figure of this section rests on the SRAMs' typical-only power
and is an estimate. The chip's own drop adds to all of them.

Clocks
------

``clk`` (690 ps) enters on M5 at the middle of the north edge, x = 494.124
um, between the pin groups of SM1 and SM2. ``apb_clk`` (8 ns) enters on the
east edge and reaches only the APB registers in the east region. The two
clocks are asynchronous.

The insertion delay of ``clk`` below comes from the hand-off views of top
run 23 (``texture_cache_{corner}.latency``, ``make handoff`` on commit
8582e23), timed with extracted wires and no driver on the pin. The banks'
registers are reached through their clk pins and the bank's own
port-register latency at the same corner (``texture_bank_{corner}.latency``,
201.7, 137.3 and 159.0 ps).

======== ===================== ============== ====================
corner   top registers (ps)    banks' clk     banks' registers
         mean, min to max      pins (ps)      (ps)
======== ===================== ============== ====================
slow     473.2, 459.2 to 489.8 259.0          460.7
fast     334.9, 322.4 to 348.8 191.9          329.2
typical  381.8, 369.0 to 396.1 214.9          373.9
======== ===================== ============== ====================

The means are taken over the top's 14,432 ``clk`` registers and the eight
banks' clk pins. The Liberty view of each corner gives the delay against the
clock's input slew. With the block constraints' BUFx4 driver on ``clk``, the
ECO stage of the same layout reports 491.2 ps (slow) and 342.7 ps (fast) at
the top's registers. The figures hold for run 23 only and must be taken
again from any later layout.

The clock crossings use two schemes. Control bits (the APB request, the
core's acknowledge and busy status) pass through two-flop synchronizers.
Register data cross only while they are held still under a synchronized
request or acknowledge. The SDC bounds every path between the two clocks to
690 ps and drops their hold checks. The chip needs nothing more for these
crossings, but the bound must be kept in any flat timing.

Resets
------

Both resets are active low and asynchronous at the port. Every register has
a synchronous reset, because the kit's scan flops have none, so both clocks
must run while their reset is low.

1. Hold ``rst_n`` and ``apb_rst_n`` low with both clocks running, for at
   least the pulse widths of the Interface (Resets). The testbench holds
   them for 24 ``clk`` cycles at power-up.
2. Release ``rst_n``. The core leaves reset through a two-flop
   synchronizer, a relay register and one copy register for each region.
3. Release ``apb_rst_n``. The APB side leaves reset through a two-flop
   synchronizer and one copy register.

The Interface (Resets) gives when each reset takes hold and ends, when the
first slot opens, and the cycles of each effect in the table below.

``rst_n`` also resets the SMs' L1 interfaces and this cluster's port on the
L2, and every credit counter starts at its agreed depth on both sides (12
blocks for each SM, 16 for the L2), so no credit crosses the boundary after
a reset.

============== ==================================================================
reset alone    seen at the ports
============== ==================================================================
``rst_n``      Every slot is announced closed (``smK_req_open[3]`` low), no
               block is returned, ``l2_req_valid`` is low and no
               ``l2_rsp_credit`` is raised, and APB accesses to core registers
               answer ``apb_pslverr``. ID still reads.
``apb_rst_n``  The APB registers are cleared, and ``apb_pready`` and
               ``apb_pslverr`` stay low until the APB side leaves reset. An
               access in progress when the reset falls may still complete
               first (Interface, Resets). SM and L2 traffic and the core
               registers are not disturbed.
============== ==================================================================

Ports and budgets
-----------------

The budgets are the external delays of the top's SDC, counted from the mean
clock arrival at the block's registers (inputs after it, outputs before the
next one). Every minimum is 0. Inputs are timed with a BUFx4 driver, and
outputs drive 4 fF (8 fF on the L2 outputs).

================ ================================================ =========== ========== ==========
interface        ports                                            clock       func (ps)  shift (ps)
================ ================================================ =========== ========== ==========
SM request       ``smK_req_valid``, ``smK_req_data``,             ``clk``     275        2500
                 ``smK_req_ready``, ``smK_req_open``
SM return        ``smK_rsp_valid``, ``smK_rsp_beat``,             ``clk``     275        2500
                 ``smK_rsp_id``, ``smK_rsp_data``,
                 ``smK_rsp_credit``
L2 request       ``l2_req_valid``, ``l2_req_ready``,              ``clk``     380        2500
                 ``l2_req_data``, ``l2_cluster_id``
L2 return        ``l2_rsp_valid``, ``l2_rsp_tag``,                ``clk``     380        2500
                 ``l2_rsp_data``, ``l2_rsp_credit``
APB              ``apb_*``, ``scan_in[36]``, ``scan_out[36]``     ``apb_clk`` 4000       2500
test             ``test_mode``, ``scan_en``, ``scan_in[35:0]``,   ``clk``     275        2500
                 ``scan_out[35:0]``
================ ================================================ =========== ========== ==========

The resets have no port budget. A path from ``rst_n`` or ``apb_rst_n`` into
its synchronizer is bounded to 690 ps and has no hold check.

Every SM and L2 output leaves from a register and every input lands in
one, and no path runs from an SM input to an SM output.

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank was closed against one budget of 150 ps on every port in the
functional mode and 2.5 ns in shift. The budgets by interface below follow
from flat timing (Plan, Bank port budgets by interface) and give the top
what the bank has to spare. They are handed over in
``texture_bank.budgets`` but are not yet in the bank's constraints, so the
bank has not been closed against them.

================ ==================================================== === ===========
interface        ports                                                dir budget (ps)
================ ==================================================== === ===========
return data      ``rsp_data``                                         out 400
return control   ``rsp_valid``, ``rsp_beat``, ``rsp_id``              out 450
request          ``slot_phase``, ``slot_sm``, ``slot_permit``,        in  225
                 ``req_valid``, ``req_id``, ``req_fmt``, ``req_addr``
fill             ``req_hold``, ``fill_pending``                       out 420
events           ``stat_hit`` to ``stat_marked``                      out 420
L2 request       ``l2req_valid``, ``l2req_entry``, ``l2req_fmt``,     out 450
                 ``l2req_addr``
L2 return ready  ``l2rsp_ready``                                      out 450
L2 inputs        ``l2req_ready``, ``l2rsp_valid``, ``l2rsp_entry``,   in  150
                 ``l2rsp_data``
invalidate       ``cfg_invalidate``                                   in  150
reset            ``rst_n``                                            in  150
scan             ``scan_en``, ``scan_in``                             in  150
scan             ``scan_out``                                         out 150
================ ==================================================== === ===========

Scan
----

The block has 37 chains. Chains 0 to 31 are the banks' (bank b has chains
4b to 4b + 3), chains 32 to 35 hold the top's ``clk`` registers and chain 36
its ``apb_clk`` registers. Each chain enters and leaves through a flop at the
east edge clocked by the chain's own clock, and every stage inverts the
shifted bit (Interface, Test and clocks).

In shift, both clocks run at 100 MHz (10 ns), ``test_mode`` and ``scan_en``
are held at 1 and every clock gate is open. Top run 11 stitches 936 bank
flops in each bank chain (with 2 pipeline flops at the top), 3,532 flops in
each of chains 32 to 35 and 53 in chain 36.

Pin order
---------

The pin order of every edge, with the ``clk`` pin and its insertion delay,
is issued to the SM owners, the L2 owner and the cluster's clock owner for
agreement. None of them has accepted it yet, and the slot rules, the L1's
outstanding requests and its return-buffer depth are agreed with it
(Interface, SM return).

Checks
------

The bank was run through the whole sign-off, and the top through parts of
it. Top run 11 is the layout of commit fa25a8e, and the bank's layout is
that of commit a78b36e.

================================ ================================================ ==============================
check                            result                                           run
================================ ================================================ ==============================
bank, whole sign-off             SIGNOFF PASS as recorded: setup +11.1 ps         ``signoff run --record``,
                                 (slow), hold +7.1 ps (fast), 55.98 mW, static    commit a78b36e
                                 drop 0.682% (4.78 mV), DRC and LVS
top, slack                       setup met in both modes at every corner (worst   top run 11, ``--only
                                 +11.4 ps, slow), hold -0.6 ps at 1 of 29,960     slack,electrical,clocks``
                                 endpoints (fast, both modes), minimum period     (top_iter6)
                                 and pulse width met
top, electrical and clocks       pass (slew, load, port buffers, tree, port       same run
                                 skew, clock slew)
top, power and IR                509.1 mW, static drop 22.1 mV (VDD, bank 7) and  top run 11, ``--only
                                 20.0 mV (VSS, bank 6) against 14 mV              power,ir`` with the bank's
                                                                                  whole run (top_ir6c)
flat timing of both levels       setup -9.8 ps at 106 endpoints, hold -11.4 ps    ``make flat-timing`` on
                                 at 185 endpoints, all on the top's own paths     top_iter6 with the bank's
                                                                                  whole run
routing                          0 router violations at both levels, global-      ECO stages, commits a78b36e
                                 route overflow of 1,014 (bank) and 3,333 (top)   and fa25a8e
                                 derated tracks
equivalence, scan, reset         equivalent at both levels, shift through every   CI in a clean clone of commit
                                 chain, the four-state reset runs pass            fa25a8e, whose routed levels
                                                                                  repeated the stage figures of
                                                                                  both layouts exactly
hand-off                         every SPEF holds every routed signal net of its  ``make handoff`` on the ECO
                                 level (28,112 in the bank, 79,518 in the top),   layouts of both levels
                                 and the top's GDS places the bank eight times
                                 (four R0, four MX)
================================ ================================================ ==============================

The release run of release 1.0 (runs/release-1.0.rst) repeated these layouts exactly and
ran every check on them. The bank gives SIGNOFF PASS in its whole run and under the release
bars. The top gives SIGNOFF OPEN with 26 checks passing, DRC, LVS, the bench and the
gate-level runs among them, and these items open:

- Hold misses by 0.6 ps at one bank input, from
  ``g_bank[7].u_station.req_addr_q[24]`` to ``u_bank7/req_addr[24]``. The
  routed ECO's rounds ended for too little gain short of their margin. Top
  run 12, after the release, buffers the bank inputs left under the hold
  margin and passes sign-off's slack (setup +11.4 ps, hold +2.3 ps) and
  flat timing. Its views differ from the release's by those 96 buffers.
- The static drop at the banks exceeds the top grid's share on both rails,
  and the top's own cells exceed it on VSS (Supplies and layers).

The project's own checks fail only on listed misses. Global routing overflows at both
levels, and the routes are forced past the overflow check. The bank's utilization is 68.9%
against 63% within 4 points, because of hold buffers on inputs with a 0 ps minimum delay.
Flat timing with the release's script placed the port budgets at the mean over every
register, banks included, and missed on port paths. Timed from the top's own registers, as
the top's sign-off and these notes count the ports, run 11 passes setup and run 12 passes
both setup and hold.

What was not checked:

- a whole sign-off run of top run 12, which ran only the slack, electrical
  and clock checks and flat timing
- the block in MX, MY or R180, or twelve blocks together on a chip
- LVS of the hand-off's netlist with supplies against its GDS, and the
  top's GDS beyond its eight references to the bank
- the timing views against flat timing of the netlists, and the bank
  against its budgets by interface
- electromigration on the M9 straps against their currents above, and the
  drop with the chip's supply and bumps added
- SPEF at separate RC corners, which the kit's rules do not give
