Plan of kirkoswald-tc
=====================

kirkoswald-tc is the shared L1.5 cache of decoded texture blocks in one GPU
processing cluster, built in ASAP7 for a 690 ps core clock (1.45 GHz). Eight
SMs send it the misses of their texture L1s, one 4x4 texel block each, and
it returns every block decoded to RGBA8. Eight banks hold the tags, the
decoded lines and the miss state. The top level, ``texture_cache``, holds
the two crossbars, the pipeline stations of the spine, the L2 port and the
APB registers. The bank, ``texture_bank``, is hardened once and placed
eight times. The ports, registers and every outcome that verification needs
are in the Interface document; this plan gives the structure, the schedule
and the derivation of the sizes and margins.

Data flow
---------

A request is accepted at the SM station that lies in the spine beside its
SM. It travels to the crossbar hub in the middle of the strip, through the
rotating request mux to the bank station beside its bank, and into the
bank. The bank looks up its tags and its miss table, reads the line and
sends it back the same way: bank station, rotating return mux in the hub,
SM station. A miss fetches the raw block from the L2 through the L2 port at
the east end, decodes it once into the line, and returns it to every
waiter.

.. code-block:: text

   SM0..SM3 (north)        SM stations (spine, one per SM span)
        |                        |
   bank row N  <->  bank stations  <->  crossbar hub  <->  east region (L2 port, APB)
   bank row S  <->  bank stations  <->
        |                        |
   SM4..SM7 (south)

Units of the top:

============== ===================================================================
unit           contents
============== ===================================================================
sm_station     request register, registered ready, slot announcement, return
               credit counter, return output register
crossbar_hub   slot counter, rotating request and return muxes, hold and fill
               fan-out to the SM stations, L2 request arbiter (round robin)
bank_station   one register stage each way between the hub and a bank
l2_port        request skid buffer, 16-entry return buffer under credits,
               dispatch of raw blocks to the banks
apb_regs       APB slave, ID register, request and acknowledge handshake
core_regs      core side of the handshake, CONTROL, STATUS, ERROR, counters
reset_sync     both reset synchronizers and the core reset's pipeline
============== ===================================================================

Slots
-----

The crossbars are scheduled, not arbitrated. A slot is two cycles, and in
slot ``s`` SM K may send to bank ``(s + K) mod 8`` only. Each slot therefore
pairs the eight SMs with the eight banks one to one, and an accepted request
meets no contention up to its bank and back. The station announces every
slot one slot ahead, so the L1 presents only a request that can be
accepted, and ready is a register that checks the bank bits without a path
from an SM input to an SM output.

We chose this over arbitrated crossbars because the hit latency is bounded
at 14 cycles in the workload run itself. A queue after acceptance cannot
keep such a bound at 80% load. The cost is that a request waits for its
bank's slot, up to 16 cycles, which the L1's pending requests hide. The
throughput note gives the analysis.

Latency
-------

Cycle 0 is the cycle in which ``smK_req_valid`` and ``smK_req_ready`` are
both high. The path is the same for every pair of SM and bank, because
every pair passes the same registers.

===== =====================================================================
cycle step
===== =====================================================================
-1    first cycle of the slot: the station samples the request and
      registers ready
0     ready high, the request is accepted
1     hub input register
2     rotating request mux into the bank station register
3     bank input register; tag SRAM read (bank cycle b0)
4     tag outputs registered (b1)
5     tag and miss-table compare, decision registered (b2)
6     data SRAM read, macros 0 and 1 (b3)
7     beat 0 into the bank output register; macros 2 and 3 read (b4)
8     beat 0 at the bank's port (b5)
9     bank station return register
10    rotating return mux into the hub return register
11    SM station output register: beat 0 at the SM port
12    beat 1 at the SM port
===== =====================================================================

A hit returns in 11 cycles against the bound of 14. Against the plan of
9 cycles we added the two bank station registers, because the wires
between the hub and the far banks are 350 um long and carry the 8:1 muxes.
The three spare cycles are held for stations that timing closure may still
need, and the throughput note shows the cost of using them.

Bank
----

The bank is one pipeline that accepts one lookup in the first cycle of
every slot. Its memories are the four of the requirements.

============ ======================= ==========================================
memory       macro                   use
============ ======================= ==========================================
tags         4 x fakeram7_64x28      way w in macro w, address = set, word
                                     ``{fmt, addr[33:9]}``
lines        4 x fakeram_256x128     line (set, way) at ``{set, way}``, macro q
                                     holds texels 4q to 4q+3
waiters      1 x fakeram7_64x21      records ``{valid, sm, id, next}``
============ ======================= ==========================================

Valid bits (256), the pseudo-LRU trees (64 x 3), the 16 miss entries with
their 120 age bits, the free-record bitmap and the fill buffers are
flip-flops.

Every macro is single-ported and takes one access a cycle, so accesses are
fixed to the two phases of a slot. Phase A is the slot's first cycle as the
lookup sees it (b0, b2, b4) and phase B the second.

============ ================== ==============================================
macro        phase A            phase B
============ ================== ==============================================
tags         lookup read (b0)   fill write
lines 0, 1   fill write         lookup read (b3)
lines 2, 3   lookup read (b4)   fill write
waiters      walk read          record write (b3)
============ ================== ==============================================

A fill therefore never waits for a lookup, and a line is written in two
cycles, texels 0 to 7 first and then texels 8 to 15 with the tag word.

*Lookup.* The compare in b2 checks the four tag words against the valid
bits, and the miss table. A tag hit wins over a miss-table match. A match
with an active, unmarked entry that is not yet draining appends a waiter.
Anything else allocates an entry, a waiter record and a victim way.

*Victim and pinning.* A way is pinned while anything still has to read its
line: a miss entry that has been given the way, a fill buffer entry that
holds its set and way, or a fill return whose data reads are not done. The
victim is the pseudo-LRU choice among the unpinned ways of the set, and its
valid bit is cleared at once. When all four ways are pinned the entry waits
with no victim. Because a way is freed only when the last fill return of
its line has read it, the entries waiting for that set are retried in the
next phase B cycle. They are served in the order of their allocation, and
the one that gets the way sends its L2 request. Of the entries ready to
send their L2 request, the one allocated first sends first. Allocation
takes the lowest free entry, so an index says nothing of age. The age is
kept in one bit for each pair of entries (120 in all), set on an entry's
allocation and cleared on a later one's. One comparison of these bits
serves both choices; in a cycle in which a freed way has waiting entries
it orders them, and the L2 request waits a cycle.

*Fill.* The raw block is decoded in two halves, one in each pin channel
between facing data macros, each computing its palette itself. The half in
the channel of macros 0 and 2 decodes texels 0 to 3 and 8 to 11, the other
texels 4 to 7 and 12 to 15, so no decoded texel crosses a macro. The tag is
written one cycle after texels 0 to 7. The valid bit is set two cycles
after the tag write: a lookup that read the victim's old tag word before
the write compares in that window, and an early valid bit would let it hit
on the new line. The entry keeps matching lookups through the same window,
so a request that read the old tags merges, and from then on drains.

*Waiters.* Records are inserted at the head of the entry's list, which
costs one write. The walk starts only after the window above, so no waiter
is inserted into a list that is being walked. Each record read goes into a
two-deep fill buffer of its SM, and a fill return leaves in a slot of that
SM that carries a reserved credit and no request. The entry is freed as
soon as its last record is in a fill buffer, and the line stays pinned by
the buffers. Holding the entry until its last fill return had left kept
only 10 of the 16 entries usable for about 200 cycles each, and the slot
model then gave 3.05 to 3.17 lines a cycle against 3.23 to 3.31 with the
early release (Throughput). A fill that has waited through two
slots of its pair raises ``fill_pending``, and the SM station gives it the
next slot. A slot closed for the bank's hold still carries a credit, so a
bank on hold can return the fills that end its hold.

*Invalidate.* It clears every valid bit and marks every active entry in
one cycle. A marked entry fetches and returns its block to the waiters it
has, takes no new waiter and leaves its line invalid, so a block fetched
before the invalidate never becomes a hit after it.

Hold reserve
------------

An accepted request can never be refused, so a bank must stop its slots
while it can still take every request already on the way. The hold is
registered in the bank from the next-state free counts, so it rises in the
cycle after the compare (cycle X) that used the entry. It reaches the SM
stations through the bank station and the hub registers in cycle X+4. A
station decides the announcement of a slot one cycle before the slot ahead
of it begins, which is four cycles before the slot's acceptance cycle, so
the first acceptance that the hold stops is X+8. Acceptances in X-3, X-1,
X+1, X+3, X+5 and X+7 still reach a compare after X. That is 6 requests,
and each takes at most one entry and one waiter record, so the bank holds
while 6 or fewer entries or records are free. An assertion in the bank
checks that no allocation finds either table empty.

Credits
-------

*SM returns.* The station takes a credit when it decides a slot, four cycles
before acceptance, and the L1 can give it back at the earliest in cycle 13
of that request, after beat 1. With one cycle for the L1 and one for the
station's input register, a credit is away for 18 cycles, or 9 slots. An SM
that uses every slot therefore needs 9 credits; 12 leave three slots for
the L1 to drain its buffer.

*L2 returns.* At 3.2 lines a cycle and 10% misses the L2 must return 0.32
blocks a cycle. The credit loop runs from a return leaving the L2 to its
credit arriving back there, over two flights of at most 16 cycles. The
cache holds a return at most 8 cycles while its bank takes blocks, so the
loop is then at most 40 cycles. A return queued behind others for the same
bank waits for them. A landing block takes the lowest free place of the
return buffer, so here too a place says nothing of age. A place is ready
to send only when no older block of its bank is held, which one bit for
each ordered pair of places (240 in all) records when the block lands, and
the ready places are served round robin. Sixteen credits sustain 16 / 40 = 0.4 blocks a cycle.
Eight would sustain only 0.2.

Throughput
----------

.. include:: throughput.rst

Clocks and modes
----------------

============ ========= ===========================================================
clock        period    reaches
============ ========= ===========================================================
``clk``      690 ps    every register of the core domain, the banks, the SRAMs
``apb_clk``  8 ns      the APB registers at the east end only
============ ========= ===========================================================

The two clocks are asynchronous. Control bits cross through two-flop
synchronizers, and the register data cross only while held still under a
synchronized request or acknowledge. ``clk`` enters on M5 at the middle
of the north edge, above the hub (Pin order, Clock pin). At each level the
registers on every port path must lie within 30 ps of the mean arrival.

Every clock buffer of both levels is SLVT. The bank's tree is built by the
tree builder from its south-edge pin, of BUFx16f with leaves from BUFx6f
to BUFx12f sized by their load. Each SRAM's leaf buffer is fed four levels
higher up, so the SRAMs clock 50 to 95 ps ahead of the registers' mean at
the slow corner. The bank's port registers lie 171.5 ps behind the pin at
the slow corner, 116.3 ps at the fast corner and 134.9 ps at the typical
corner (Runs, the bank's utilization, trial 5, whose ECO and sign-off
figures the bank of top run 19 repeats).

The top's ``clk`` tree is built in three parts:

- a trunk of BUFx16f from the pin down to the spine at the hub
- a branch of plain BUFx16f buffers from the hub to the eight ``clk`` pins,
  symmetric about the hub, with repeaters at most 150 um apart along the
  spine to the middle of each half and a tap at each bank column that
  drives its north and south bank
- the register tree from a root at the hub, of BUFx16f, built by the tree
  builder after each clock gate's own tree

The branch and the register root share the trunk, so the early and late
derates part them only behind the hub. The root that arrives early is
delayed at the hub by BUFx4 pads until the banks' port registers, reached
through the bank's extracted latency, and the top's registers meet at the
fast corner, where hold is decided. Both trees are of one cell family, so
they scale alike to the slow corner, where setup is checked.

In the ``func`` mode both clocks run at speed. In ``shift`` both run at
10 ns, ``scan_en`` and ``test_mode`` are held at 1, every clock gate is open,
and each chain holds the registers of one clock domain.

Clock latency
~~~~~~~~~~~~~

An input port path is launched at the mean clock arrival taken late, plus
the port's input delay, and captured at its register taken early. The timer
credits no common path to a port, so the register's whole latency ``L``
(slow corner) counts under the derates, and the hold delay that the same
derates ask for at the fast corner, where the latency is ``rL``, costs
``k`` times as much at the slow corner. With each derate a fraction ``e``
of the latency, the setup slack left at the slow corner once hold is met at
the fast corner is

.. code-block:: text

   W(L) = T - Us - Tsu - D - dmax - 2eL - k * max(0, 2erL + Uh + Th - dmin)

for a register at the mean arrival. ``T`` is 690 ps, ``Us`` and ``Uh`` are
the setup (20 ps) and hold (10 ps) uncertainties, ``D`` is the port's
maximum input delay, the minimum is 0, ``dmax`` is the path's own delay at
the slow corner and ``dmin`` its own minimum delay at the fast corner,
taken early.

========================= ============= ====================================================
figure                    value         from
========================= ============= ====================================================
``Tsu``, slow corner      25 ps         SDFHx1 to SDFHx4, LVT and SLVT, D pin at 10 to 20 ps
                                        slews: 13 to 30 ps (the reports show 13.8 to 25.5)
``Th``, fast corner       6 ps          the same flops: -9 to +7 ps
``r``                     0.70          the trial's routed trees: 500.3 / 683.0 ps (top,
                                        0.73), 136.9 / 204.0 ps (bank, 0.67)
``e``, ``k``              0.05, 1.6     the derates of the constraints, and hold delay at
                                        1.6 times its fast-corner cost
``e``, ``k``, reports     0.064, 2.2    the top's sign-off reports, see below
L2 return inputs          D 380         ``dmax`` 2 ps, ``dmin`` 1 ps: the pin feeds the
                                        register (``l2_rsp_tag[3]``, ``l2_rsp_data[58]``)
``l2_req_ready``          D 380         ``dmax`` 53 ps, ``dmin`` 28 ps (AOI21 and AO32)
SM inputs to ready        D 275         ``dmax`` 245 ps (``sm0_req_data[0]``, with three
                                        slew buffers), ``dmin`` about 80 ps
========================= ============= ====================================================

The sign-off reports time the early and late clock paths about 6.4% below
and above the arrivals they give for the same pins, because the early and
late analyses also take the Liberty's smaller and larger pin capacitances
and their own slews. For ``l2_rsp_tag[3]`` the launch is at 977.9 ps from
a reference pin at 918.2 ps, and the capture at 841.5 ps for a register at
899.7 ps. The L2 return inputs carry eleven BUFx2 hold buffers each, which
add 224 ps at the slow corner and 114 ps at the fast corner, both late,
and hold counts about 100 ps of them early, so on these paths ``k`` is
about 2.2. The SM inputs' ``dmin`` is not printed in the reports and is
inferred from the ready register's hold slack at the fast corner (73.7 ps)
and its hold buffers.

With the reports' figures the formula gives -58 ps for the L2 return at the
sign-off's latency (918 ps slow, 606 ps fast). ``l2_rsp_tag[3]`` missed by
90.2 ps because its hold buffers left 25.7 ps of hold slack at the fast
corner (56 ps at the slow corner), while its register lay 18.5 ps before
the mean and its flop's setup was 18.1 ps. With those terms the formula
lands within a few picoseconds of the report (Runs, the top's whole
sign-off run). The trial's ``l2_req_ready`` input missed by 48.3 ps at
667 ps with six hold buffers, where the formula gives +16 ps. That path's
report was not kept, so the 64 ps between them is not explained (Runs, the
clock latency trial).

=========== ========= ========= ============ ============ ============== ============
L, slow     L, fast   hold at   L2 return,   L2 return,   L2 return,     SM inputs,
(ps)        (ps)      fast (ps) 5%, k 1.6    reports      reports, worst reports
=========== ========= ========= ============ ============ ============== ============
400         280       51        +154         +100         +23            +74
450         315       55        +144         +84          +6             +67
500         350       60        +133         +67          -10            +61
600         420       69        +112         +35          -42            +48
700         490       78        +91          +2           -75            +35
800         560       87        +69          -30          -107           +6
900         630       96        +48          -63          -140           -27
=========== ========= ========= ============ ============ ============== ============

The hold column is the delay that the L2 return needs at the fast corner
(reports' figures), and the other columns are ``W(L)`` in ps. The worst
column adds the hold slack that the flow leaves on these inputs today
(26 ps at the fast corner) and a register 30 ps after the mean, the limit
of the port-register check. A late register gains setup but needs more
hold delay, which costs 21 ps at ``k`` = 2.2.

The L2 return inputs have the narrowest window. At 5% and ``k`` = 1.6 it
would stay open up to 1,127 ps, which the sign-off contradicts. On the
reports' figures it opens below 707 ps with exact hold delay, and below
about 470 ps with today's surplus and a late register, which bears out the
estimate of 450 ps. The SM inputs open below 817 ps.

We set the target for the registers' mean latency at 450 ps at the slow
corner (about 315 ps at the fast corner). With the clock pin at the middle
of the north edge, about 560 um of route reach the farthest bank's clk pin.
The hand-off views of top run 11 meet the target (Integration notes,
Clocks). The insertion delay of top run 19 has not been taken from its
views.

Resets
------

Both resets assert asynchronously at the port and are synchronized in
their own domain. Every flip-flop has a synchronous reset or none, because
the kit's scan flops have no asynchronous reset. The core reset leaves its
synchronizer into a register pipeline that reaches every station, the hub,
the east region and all eight banks in the same cycle. The stations keep
every slot closed for 16 cycles after release, so no slot opens before
every unit has left reset. ``rst_n`` also resets the SMs' L1 interfaces and
this cluster's L2 port, and every credit counter starts at its agreed depth
on both sides, so nothing crosses the boundary to restore a credit. A reset
of the APB domain alone clears only the APB registers; the core side of the
handshake follows the request level, so an access cut by the reset leaves
nothing behind.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by
placement after global placement. A bank has four chains, and the top adds
four chains of ``clk`` registers and one of ``apb_clk`` registers, 37 in
all. No chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` (banks) or ``scan_en`` or ``test_mode`` (top) on their test
enable.

Floorplan
---------

The block is a strip four times as long as it is wide between the
cluster's two rows of SMs. Its outline follows from the bank's, and both
are frozen with the RTL.

*Bank.* The four data macros (16.72 x 84 um, pins on their west edge on
M4) stand upright in one row along the bank's north edge. Macros 0 and 2
face each other across one pin channel and macros 1 and 3 across the other,
so that each decoder half and its half of the beat mux sit between the two
macros they feed. The tag macros stand in two columns between the pairs,
with the waiter macro under the east column, beside the lookup logic.
Every bank pin is on M5 on the south edge, which faces the spine, in the
order of the data flow: the low half of the return data under the west
channel, then the return control, the request, the clock, reset and scan
pins, hold, fill and events, the L2 request and return, and the high half
of the return data under the east channel. The same pins serve the south
row, which is the mirror (MX) of the north row.

The bank's outline is frozen with the RTL at 143.424 x 99.36 um
(14,251 um2). The floorplan takes it and stops when the synthesized cells
and macros take more than 63% of it.

=================== =================== ============================================
figure              value               from
=================== =================== ============================================
height              99.36 um            84 um macros, 15.36 um band at the spine
width               143.424 um          frozen with the RTL, on a 0.432 um grid
cells and macros    8,953.7 um2         62.83% of the outline, floorplan of run 20 (commit 7b342e4)
macro area          6,031 um2           4 x 1,404 + 4 x 87.8 + 61.7
pin channels        17.41 um each       x 16.72 to 34.13 and 109.17 to 126.58
lookup area         41.60 um            x 50.85 to 92.45
=================== =================== ============================================

The data macros block M1 to M4, so every wire between the lookup logic and
a pin channel passes through the band under an inner macro. With a 6.72 um
band, about 450 nets crossed each inner macro against about 200 tracks,
and the route failed. The band was raised to 15.36 um, each decoder half is
held in its channel during global placement, and the band under the inner
macros is kept at 30% density; about 330 nets still cross, because
synthesis shares the palette logic of the two halves (Runs, the bank's
band under the inner macros). The channel and lookup figures are those of
the bank's floorplan stage (``make floorplan-bank``).

*Top.* Two bank rows flank the spine, with a pin strip along the north and
south edges. The floorplan takes a 40 um spine and 4 um strips and rounds
them up to the 0.27 um row grid, which makes the die 247.05 um wide and,
at 4:1, 988.2 um long. Each of the four bank columns holds a bank of the
north row (R0) and one of the south row (MX), so that both turn their pin
edge to the spine. Two columns stand west of the crossbar hub and two east
of it, and the channel between the two columns of a pair is 11.66 um. The
hub is 360.72 um long. The east region (26.14 um) holds the L2 port and the
scan chains' entry and end flops, and the APB and core registers lie in the
last 60 um of the spine before it.

=================== ==================== ======================
region              x (um)               banks
=================== ==================== ======================
west strip          0 to 4.32
bank column 0       4.32 to 147.74       0 (north), 4 (south)
channel             147.74 to 159.41
bank column 1       159.41 to 302.83     1, 5
crossbar hub        302.83 to 663.55
bank column 2       663.55 to 806.98     2, 6
channel             806.98 to 818.64
bank column 3       818.64 to 962.06     3, 7
east region         962.06 to 988.2
=================== ==================== ======================

=================== ==================
band                y (um)
=================== ==================
south pin strip     0 to 4.05
south bank row      4.05 to 103.41
spine               103.41 to 143.64
north bank row      143.64 to 243.0
north pin strip     243.0 to 247.05
=================== ==================

A bank's x origin lies on a multiple of 0.432 um, which is both the site
width and the M5 pitch, so its pins land on the top's tracks in either
orientation. Placement holds each unit in a region of its own (Runs, the
top's placement closure): each bank station in a band of the spine along
its bank's pin edge, the hub over the spine and 30 um to either side, the
L2 port in the east region, and the SM stations in the hub's outer parts,
north of it for SMs 0 to 3 and south of it for SMs 4 to 7, in the order
of their pin groups. The outer SMs (0, 3, 4 and 7) take the 60 um at each
end, and SMs 1 and 2 (5 and 6) meet at the die's middle. The outer SMs'
buses cross the bank rows on M6, and each station's bus to the hub stays
inside the hub (Runs, the top's closure runs 5 to 9). Until run 7 their
stations stood in the spine within their spans, and their buses to the
hub ran through the spine's mouths beside the hub.

*Wires at the cut lines.* The spine is 40.23 um wide: 1,117 tracks on M2,
838 on M4 and 628 on M6 run along it, and global routing counts 75% of
them. Over a bank row (99.36 um) M6 has 1,552 tracks, of which the grid's
straps take about 100. The table counts the routed horizontal wires that
cross each cut line, in the spine and over the bank rows, on the routed
ECO layouts of top runs 5 and 9 (``flow`` figures of each run's build).

============================= ========================= =========================
cut line (x, um)              spine M2 / M4 / M6,       bank rows, M6,
                              run 5 and run 9           north + south, run 5 and 9
============================= ========================= =========================
153.5, channel, columns 0-1   191/433/405, 84/332/367   84+112, 104+146
303.0, hub's west mouth       405/700/513, 257/650/521  322+354, 288+299
663.6, hub's east mouth       472/682/479, 450/580/462  489+516, 429+463
812.8, channel, columns 2-3   327/489/516, 310/349/394  106+146, 154+192
============================= ========================= =========================

At the hub's mouths M4 carries 650 to 700 wires against its 628 counted
tracks, and M6 about 500 against 471. Moving the outer SMs' stations took
about 140 wires off the east mouth and 150 off the west one, and the
global route's overflow after the ECO fell from 21,205 to 3,326 tracks;
its tightest gcell fell from 136% to 118% of what detailed routing can
fill, and the share of the die above 100% from 3.3% to 1.0%. The tightest
gcell is now in the middle of the hub (504, 110 um), no longer at a mouth.

SM k's pins lie on the north edge for SMs 0 to 3 and on the south edge for
SMs 4 to 7, within span k mod 4 (a quarter of the length), on M5 and M7.
SMs 1, 2, 5 and 6 keep to the part of their span that faces the hub, so
their buses cross no bank. Each SM has 324 pins at a nominal pitch of at
most 0.5 um:

=========== ==================== ====================
SMs         window (um)          pins (um)
=========== ==================== ====================
0 and 4     1.00 to 246.05       42.54 to 204.05
1 and 5     303.83 to 493.10     322.76 to 473.62
2 and 6     495.10 to 662.55     511.88 to 645.26
3 and 7     742.15 to 987.20     783.71 to 946.06
=========== ==================== ====================

The east edge carries, from north to south on M4 and M6, the APB group
(83 pins, ``apb_clk`` and ``apb_rst_n`` among them), the L2 request (54),
``rst_n``, the L2 return (137) and the test group (76: ``test_mode``,
``scan_en`` and the chains' ``scan_in`` and ``scan_out``), placed so that
the reset enters near the middle of the spine. The west edge carries no
pin. The floorplan script writes the order of each edge into the build's
reports (pins_north, pins_south, pins_east), from which the Pin order
document is made for the SM and L2 owners.

``clk`` is placed on M5 at the middle of the north edge (494.124 um), in
the 38 um gap between the pin groups of SM1 and SM2 above the hub. Its
position is issued with the pin order for agreement with the cluster's
clock owner (Pin order, Clock pin).

These figures are from the top's floorplan report (``make floorplan-top``)
on the frozen RTL. Every top run since top-place-7 (commit 810b65d), the
first on the 143.42 x 99.36 um bank, has this outline.

RTL freeze
----------

The RTL is frozen as of commit 32eb2f5, its last change, with coverage of
98.8% of lines and 98.2% of branches at the top and 100% of both in the
bank. The outline is fixed with it and never grows:

=========== =========== =========== ============ ===================================
level       width (um)  height (um) area (um2)   from
=========== =========== =========== ============ ===================================
top die     988.2       247.05      244,134.8    two bank rows, 40 um spine, 4 um
                                                 pin strips, 4:1
bank        143.424     99.36       14,250.6     fixed with the RTL (Floorplan, Bank)
=========== =========== =========== ============ ===================================

A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it in the runs.

Power grid
----------

The bank has M1 and M2 rails and M5 straps (0.12 um in VDD and VSS pairs
every 2.88 um), which are its supply pins. Nothing of its grid lies above
M5. The top adds M1 and M2 rails and M5 straps in its own cell areas, and
M6 to M9 straps across the whole die. The banks are joined by via arrays
from the top's M6 straps onto their M5 straps, 450 for each net and bank.

The static drop limit of 3% of the 0.63 V supply (18.9 mV) is shared as
1% (6.3 mV) inside a bank and 2% (12.6 mV) in the top grid, because the
drops add. ``make check-ir-split`` holds both sign-off runs to these
shares on each rail.

*Current.* A bank draws 56.1 mW at 0.70 V in its own sign-off run, or
80.2 mA, mostly in its SRAMs. Spread over its 14,250.6 um2 this is
5.63 uA/um2. The whole block draws 531.6 mW, or 759 mA on each rail.

*Top grid.* Every strap carries one net and is paired with one of the
other net. Widths are those of the technology LEF's width tables, and the
sheet resistances (0.380 ohm on M6, 0.401 ohm on M7 to M9) and cut
resistances (11.8, 8.2, 8.2 and 6.3 ohm for V5 to V8) are the kit's.
The kit gives none for M8 and M9, so they take M7's, which the flow's own
analysis sets as 1.0e-2 kohm/um on a 0.04 um wire.

====== ========= ========= ============= ============== ======================
layer  width     pitch     direction     via arrays     SM bus tracks over a
       (um)      (um)                    to the layer   bank (of 0.064 um)
                                         below
====== ========= ========= ============= ============== ======================
M9     1.6       50        vertical      14 x 14 (V8)   none
M8     1.6       12.5      horizontal    21 x 7 (V7)    none
M7     0.544     10.8      vertical      7 x 7 (V6)     88% (about 1,970)
M6     0.544     10.8      horizontal    2 bars (V5)    88% (about 1,370)
====== ========= ========= ============= ============== ======================

The outer SMs' buses (about 650 wires in each bank row) cross the banks on
M7, so about 330 of a bank's 1,970 free M7 tracks are needed.

*Drop of a bank's current.* We take every M9 strap as fed along its whole
length, as sign-off does, and a bank's current as spread evenly over its
area. The drop in each layer is that of a strap fed at both ends of its
span and loaded evenly, ``j r L^2 / 8``, where ``j`` is the current per
um that the strap collects from its band and ``r`` its resistance per um.
The worst points of the layers nearly coincide, so the terms are added.

============================== ============== ==============
term                           built (mV)     sized (mV)
============================== ============== ==============
M8 between M9 straps (50 um)   7.7            3.9
M7 between M8 straps           3.5            0.9
M6 between M7 straps (10.8 um) 1.2            0.6
V8, V7 and V6 arrays           0.5            0.3
V5 bars onto the bank's M5     1.0            1.0
sum                            13.9           6.7
============================== ============== ==============

The M8 term counts M6 in parallel (30% of the horizontal conductance as
built, 29% as sized). The built grid had M8 pairs every 25 um and M6 straps
of 0.288 um, and its M8 alone gave 11.0 mV. Doubling the M8 pairs halves
both the M8 and the M7 spans, and M8 carries no signals. The sized grid
leaves 5.9 mV of the top grid's 12.6 mV for the spread of the banks'
current under their SRAMs and for the top's own cells.

*Grid in the flow.* The flow builds M8 at 2.0 um, the layer's largest
width, in VDD and VSS pairs every 6.25 um (commit da8cc8b), beyond the
sized grid's pairs every 12.5 um, since M8 carries no signals. The core's
M6 straps stay at 0.288 um, since wider ones would take about 5% of M6's
tracks from the spine. Sign-off draws a bank's current at the middle of
each of its M5 strap pins, so each bank also gets a pair of M6 straps
across its middle (commit b80782b): before them, each strap's 1.4 mA ran
2.7 um along the 0.12 um M5 strap from the nearest M6 strap, 19.7 mV of the
22.8 mV that sign-off read at bank 3.

With that pair alone, each bank's current converged on one 0.288 um M6
strap and ran up to 5.4 um along it to the nearest M7 strap of its net, and
M6, M7 and M8 together took about 14 mV. The grid is therefore completed
after placement (commit ee3423f, and the east edge's strap in run 14):

- the middle pair is 0.416 um wide, 0.072 um apart;
- M7 stands every 3.6 um for each net within 12.5 um of each bank's middle,
  and every 10.8 um elsewhere, as before;
- each edge of the spine has an M6 strap of each net clear of the bank
  rows' halos: VSS at 105.03 um and VDD at 105.57 um in the south, where the
  regular VSS strap (104.49 um) falls into the halo, and VSS at 141.75 um
  below the regular VDD strap at 142.29 um in the north (commit 422ef76);
  before that, the edge's cells reached the missing net on M6 only 5 to 11
  um away over the M5 straps;
- a VSS strap on M5 runs along the core's east edge at 986.94 um, since the
  regular ones end at 983.34 um and the L2 port's cells along that edge
  reach VSS over their rails.

M5 stands every 5.4 um for each net over the whole core (commit 422ef76);
at 10.8 um the hub's dense cells reached their straps along up to 5.4 um
of rail.

The extra straps stand over the banks and at the edges. Built in the
floorplan, they changed the placer's congestion estimate, and its hub then
missed setup after routing (Runs, the top's closure), so the floorplan builds
the grid without them and the clock-tree stage builds it again complete.
Sign-off's drop (``--only power,ir`` or the whole run, each bank at the
55.98 mW of its own run):

=================================== ============== ============== ==============
grid                                top cells      at the banks   run
                                    (mV, VDD/VSS)  (mV, VDD/VSS)
=================================== ============== ============== ==============
as built (M8 1.6 um every 25 um)    16.0 (VDD)     34.6 / 36.2    top run 5 (banks not
                                                                  counted); whole run of
                                                                  commit 649ae4a
M8 2.0 um every 6.25 um             12.5 (VDD)     22.8 / 23.7    top run 9 (top_ir4)
and M6 pairs across bank middles    11.1 / 16.4    22.1 / 20.0    top run 11 (top_ir6c)
completed after placement           12.0 / 12.7    10.6 / 9.7     top run 13, whole run
and the east edge's VSS strap        11.2 / 10.3    10.6 / 9.7     top run 14, whole run
same grid, texture-walk workload    17.2 / 14.6    under those    top run 20, whole run
M5 every 5.4 um, both nets at the   under those    10.9 / 9.95    top runs 21, 22
spine's edges
=================================== ============== ============== ==============

Sign-off gives these as shares of the typical 0.70 V; its limit for the
top is 2% (14 mV).

*Trial with the flow's solver.* analyze_power_grid on the placed top
(banks at 56.1 mW, the top's own cells sharing 82.9 mW by area) gives the
following. It does not join the banks' pins to the via arrays that land
on them; it takes each pin as joined at its nearest metal, so the banks'
figures are estimates.

================== ============= ============= ================
grid               banks (mV)    top cells     worst rail
                                 (mV)
================== ============= ============= ================
built              13.4 / 15.0   12.7 / 12.5   VSS, bank 0
sized              8.2 / 8.7     13.0 / 13.5   VSS, east region
================== ============= ============= ================

Figures are VDD / VSS. The top's own cells still drop 13.0 mV in the hub
and 13.5 mV at the east region, over the 12.6 mV share, through their M2
rails and the M5 straps every 10.8 um. The last sign-off run of the top,
on the built grid, gave 34.6 mV on VDD and 36.2 mV on VSS at the banks,
far above the flow's 13.4 and 15.0 mV on the same straps; the difference
has not been traced.

*Supply per M9 strap.* Each rail's 759 mA enters over 20 M9 straps, 38 mA
each on average. A strap over a bank column feeds two banks' share
(2 x 80.2 mA over 2.87 straps, 56 mA) and about 2 mA of the spine, so the
chip's supply must deliver about 58 mA into each of those straps and about
11 mA into each strap over the hub. Sign-off feeds the straps along their
whole length. With bumps of one net every 50 um along a strap, M9 itself
would add about 18 mV at 58 mA, which the shares above do not hold.

Budgets
-------

*Ports of the top.* The SM ports have 275 ps outside, which leaves 395 ps
inside after the 20 ps setup uncertainty, and about 376 ps after 5% OCV.
The L2 ports have 380 ps outside and about 276 ps inside, so the L2
request leaves from a register at the east edge and the return lands in
one there. Every top-level output leaves from a register and every input
lands in one.

*Ports of the bank.* Every bank port meets a bank station register in the
spine beside the bank's south edge. An input arrives 150 ps after the mean
clock edge (about 55 ps clock-to-output and 40 to 60 ps of buffer and wire,
the rest for skew and derate), and an output must reach its pin 150 ps
before the next edge. The bank so keeps 520 ps, after the 20 ps uncertainty, for the logic behind each input and ahead of each output.
The hold budgets are 0 in and out.

*Bank count.* The first synthesis gave about 21,000 cells a bank and
38,000 for the top's own logic; placed, with buffers and the tree, a bank
has about 29,000 and the top about 62,000. Eight banks give about 294,000
placed cells and four about 178,000, so the design keeps eight banks, the
nearer to the planned 275,000.

Bank port budgets by interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank port still has one 150 ps budget, but the outside part of its
path differs by interface. The bank station's registers are held in a band
of 22 rows along the bank's pin edge, over the bank's width, so the wire
from a pin to its station register is short. An input leaves the station
register through an inverter, 36 to 48 ps from the clock at the fast
corner, and an output meets the station register through the hold buffers
that the top adds on its side of the pin. The bank's port registers lie up
to 49 ps (slow) and 35 ps (fast) after the top's registers that face them.

For each pin we take the flat arrival of an input, counted from the bank's
mean clock arrival, or the time before the next edge that an output must
leave, as 150 ps plus the bank's own slack at the pin less the top's slack
on the same pin. The top's figures are from its sign-off with the banks'
views, worst of the eight banks, which reads the worst flat path within
2 ps (``rsp_data[68]``, -65.7 against -63.7 ps in flat timing of commit
a4fc011). The bank's figures are from its sign-off of the ECO layout.
"Bank meets" is the largest budget at which the bank's present layout
still meets setup at that interface.

============== =============================== === ============ ========= ========== ======
interface      ports                           dir flat, median top slack bank       budget
                                                   / worst (ps) (ps)      meets (ps) (ps)
============== =============================== === ============ ========= ========== ======
return data    ``rsp_data``                    out 561 / 611    -65.7     449        400
return control ``rsp_valid``, ``rsp_beat``,    out 576 / 597    -55.9     531        450
               ``rsp_id``
request        ``slot_phase``, ``slot_sm``,    in  173 / 221    +110.8    278        225
               ``slot_permit``, ``req_valid``,
               ``req_id``, ``req_fmt``,
               ``req_addr``
fill           ``req_hold``, ``fill_pending``  out 397 / 420    +102.8    504        420
events         ``stat_hit`` to ``stat_marked`` out 410 / 430    +96.0     475        420
invalidate     ``cfg_invalidate``              in  118          +50.4     169        150
L2 request     ``l2req_valid``,                out 438 / 555    -36.4     500        450
               ``l2req_entry``, ``l2req_fmt``,
               ``l2req_addr``
L2 request     ``l2req_ready``                 in  114          +66.0     180        150
L2 return      ``l2rsp_valid``,                in  109 / 131    +77.0     188        150
               ``l2rsp_entry``, ``l2rsp_data``
L2 return      ``l2rsp_ready``                 out 443          +90.5     534        450
reset          ``rst_n``                       in  130          +52.4     183        150
scan           ``scan_en``, ``scan_in``        in  shift only             407        150
scan           ``scan_out``                    out shift only             456        150
============== =============================== === ============ ========= ========== ======

The request figures are those of the data bits. For the control inputs
(``slot_phase``, ``req_valid``) the bank's report keeps only each end's
worst path, which does not pair with the top's, so the "bank meets" of the
request (278 ps) comes from a timing session of the bank's sign-off layout
rather than from its report.

The inputs keep close to 150 ps, except the request, which arrives 156 to
221 ps after the bank's mean clock arrival. The
outputs need far more outside than 150 ps. For the return data and the L2
request the flat figure is more than the bank can give: ``rsp_data[68]``
meets its station register through 21 hold buffers (564 ps at the slow
corner). That part has to come from the top's clock, by the latency target
above and by placing the banks' registers on the top's, not from the bank.
The outputs' budgets therefore give the top what the bank has to spare,
with about 50 ps left to the bank. The hold budgets stay 0, and the shift
mode keeps 2.5 ns on both sides, where the worst scan input reaches bank 0
2.2 ns after the edge over the unrepeated wire from the east region. The
functional budget of the scan ports is kept, since the top holds
``scan_in`` low in that mode.

The bank's sign-off layout, timed at the slow corner with these budgets
and its sign-off extraction, keeps its worst setup at +9.6 ps. The
interfaces' worst setup slack becomes +52.9 ps (request), +49.4 ps (return
data), +81.1 ps (return control), +54.6 ps (fill and events), +50.0 ps (L2
request), +30.2 ps (L2 inputs) and +83.8 ps (``l2rsp_ready``). The change
still reopens the bank's closure, since its flow runs again under the new
constraints.

Verification
------------

The Interface document is the specification. The testbench in tb/ was
written from it alone and drives the top at its ports, with a model of each
SM's L1, of the L2 (150-cycle round trip, 16 credits, 16-cycle flights) and
of the APB master. Its scoreboard checks every return against a decoder of
its own and the L2 model's block, the 11-cycle hit of every pair, the empty
return position of a miss, the slot rules, the credits and the idle ports in
reset. It has twelve runs:

============ =================================================================
run          what it checks
============ =================================================================
latency      a hit on each of the 64 SM-bank pairs, exactly 11 cycles
workload     six texture walks (``FIGURE lines_per_cycle``,
             ``FIGURE max_hit_latency``), then random banks and 2D footprints
formats      hand-worked blocks, edge endpoints, both palette orders, one
             index in five formats, blocks one tag bit apart
cold         cold start with random banks (hold in every bank), 4 KB-stride
             column walk that pins all ways of a set
merge        eight SMs on one block, requests across a fill, hits on lines
             still draining
invalidate   invalidate during fills, STATUS bit 0
reset_core   core reset in traffic, eight resets in a burst of L2 returns,
             APB answers during and after it, register reads cut by it
reset_apb    APB reset in traffic and in the access phase of ID and
             core-register reads
illegal      formats 0, 6 and 7, ERROR and ILLEGAL
rules        L1s that present in closed slots, for other banks and late
starve       SMs that hold their credits, L2 back-pressure, slow L2 credits
replacement  the pseudo-LRU rule, pinning by waiting fill returns, and
             freed ways taken by waiting misses in allocation order, also
             beside a new miss's L2 request and behind a fill return held
             for a credit
============ =================================================================

The throughput of 3.2 lines a cycle is judged on the texture walk of the
throughput note (Workloads), which the workload run drives for six seeds in
turn and reports as their mean (3.310 lines a cycle at commit 7b53e36).

The bank is tested where it stands, through the top. Sign-off runs the
bench, its coverage (90% of lines and branches) and its mutants at both
levels. The Python reference model gives the decoded texels and one bank's
contents; the cycle model of the slots gives the throughput figures; the
Murphi models check the miss protocol (Protocol check). Own checks cover
what sign-off does not measure, each seen to fail on a planted fault:

- the decoder unit check and the model unit tests
- the floorplan and scan check of each placed level
- the port registers against the mean clock arrival at both levels
  (``check-bank-clocks``, ``check-top-clocks``, 30 ps)
- the targets of the routed layouts (``check-targets-bank``,
  ``check-targets-top``): partition utilization, SLVT share, channel
  widths, pin sides and SM spans, the banks' orientations and the split of
  the IR drop
- a scan shift through every chain of both levels on the routed netlists,
  with the banks' netlist in their eight places at the top
- a four-state reset run of the top's RTL and the bank's netlist, in which
  no control output may be unknown after reset
- flat timing of both netlists with each level's extracted parasitics, in
  both modes at both corners, against the top's constraints, with the port
  budgets counted from the registers that the top's sign-off measured (the
  banks' registers, later by 37 to 52 ps, would move the mean)
- the bank abstract's pins in both orientations, and the stage figures
  against the pending list
