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

Valid bits (256), the pseudo-LRU trees (64 x 3), the 16 miss entries, the
free-record bitmap and the fill buffers are flip-flops.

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
next phase B cycle, lowest index first, and the one that gets the way sends
its L2 request.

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
credit arriving back there: two flights of at most 16 cycles and up to 8
cycles in the return buffer and the port, so at most 40 cycles. Sixteen
credits sustain 16 / 40 = 0.4 blocks a cycle. Eight would sustain only 0.2.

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
synchronized request or acknowledge. ``clk`` enters on the east edge and
runs on a trunk to the hub and then along the spine; the top's tree is
balanced against the banks' insertion delay at their ``clk`` pins, and the
registers on every port path must lie within 30 ps of the mean arrival.

The bank's tree is built by the tree builder from its south-edge pin, with
BUFx12 buffers and a BUFx16f root; its registers lie 355 ps behind the pin
at the slow corner (25 ps of spread) and 214 ps at the fast corner. The
top's ``clk`` tree is built in three parts:

- a trunk of BUFx16f repeaters, at most 100 um apart, from the pin along
  the middle of the spine to the hub
- a branch of plain buffers from the hub to the eight ``clk`` pins,
  symmetric about the hub, with a tap at each bank column that drives its
  north and south bank
- the register tree from a root at the hub, built by the tree builder
  after each clock gate's own tree

The branch and the register root share the trunk. The side that arrives
early is delayed at the hub by buffer pads until the banks' registers,
reckoned as the middle of the clock tree paths of the bank's slow view,
and the top's registers meet at the slow corner (Runs, the top's clock
tree). The farthest bank column is 910 um from the pin, so its registers
cannot be reached in less than about 670 ps at the slow corner, and the
top's latency is about 890 ps after routing.

In the ``func`` mode both clocks run at speed. In ``shift`` both run at
10 ns, ``scan_en`` and ``test_mode`` are held at 1, every clock gate is open,
and each chain holds the registers of one clock domain.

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
cluster's two rows of SMs. Its outline follows from the bank's.

*Bank.* The four data macros (16.72 x 84 um, pins on their west edge on
M4) stand upright in one row along the bank's north edge. Macros 0 and 2
face each other across one pin channel and macros 1 and 3 across the other,
so that each decoder half and its half of the beat mux sit between the two
macros they feed. The tag and waiter macros stand between the pairs, beside
the lookup logic. Every bank pin is on M5 on the south edge, which faces the
spine, in the order of the data flow: the low half of the return data under
the west channel, then the return control, the request, the clock, reset and
scan pins, hold, fill and events, the L2 request and return, and the high
half of the return data under the east channel. The same pins serve the
south row, which is the mirror (MX) of the north row.

The bank's width comes from its synthesized cells and its 6,031 um2 of
macros at 63% utilization, and its height from the data macros and the
band below them:

=================== =================== ========================================
figure              value               from
=================== =================== ========================================
height              99.36 um            84 um macros, 15.36 um band at the spine
width               143.42 um           (cells + macros) / 0.63 / height
macro area          6,031 um2           4 x 1,404 + 4 x 87.8 + 61.7
=================== =================== ========================================

The data macros block M1 to M4, so every wire between the lookup logic and
a pin channel passes through the band under an inner macro. With a 6.72 um
band, about 450 nets crossed each inner macro against about 200 tracks,
and the route failed. The band was raised to 15.36 um, each decoder half is
held in its channel during global placement, and the band under the inner
macros is kept at 30% density; about 330 nets still cross, because
synthesis shares the palette logic of the two halves (Runs, the bank's
band under the inner macros).

*Top.* Two bank rows flank a 40 um spine, with 4 um pin strips along the
north and south edges, which makes the strip 229.8 um wide and, at 4:1,
919.1 um long. Four bank pairs stand in the strip, two west of the
crossbar hub and two east of it; the channels between the partitions of a
pair are 11.66 um. The east region (26 um) holds the L2 port, the APB
registers, the clock and reset entry and the scan pins.

====================== ======================================================
region                 x (um)
====================== ======================================================
bank pair 0            4.32 to 161.57
channel                161.57 to 173.23
bank pair 1            173.23 to 330.48
crossbar hub           330.48 to 566.78
bank pair 2            566.78 to 724.03
channel                724.03 to 735.70
bank pair 3            735.70 to 892.94
east region            892.94 to 919.08
====================== ======================================================

SM k's pins lie on the north edge for SMs 0 to 3 and the south edge for SMs
4 to 7, within span k (a quarter of the length). SMs 1, 2, 5 and 6 use the
part of their span that faces the hub, so their buses cross no bank. The
east edge carries the L2, APB, clock, reset, test and scan pins, and the
west edge none. The pin order of each edge is written by the floorplan
script into the build's reports (pins_north, pins_south, pins_east) for the
SM and L2 owners.

These figures are from the floorplan built on the bank abstract of the
same commit; the outline is frozen at RTL freeze.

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
bank        143.424     99.36       14,250.6     cells and macros at 63% of the area
=========== =========== =========== ============ ===================================

A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it in the runs.

Power grid
----------

The bank has M1 and M2 rails and M5 straps (0.12 um at 2.88 um), which are
its supply pins; nothing of its grid lies above M5. The top adds M5 straps
in its own standard-cell areas, M6 and M7 straps on a 10.8 um pitch across
the whole die, and M8 and M9 straps of 1.6 um under every column of the
assumed 50 um bump grid. The banks are joined from M6 by vias onto their M5
straps. The static drop limit of 3% is shared as 1% inside a bank and 2% in
the top grid, because the drops add.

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
workload     the sustained texture walk (``FIGURE lines_per_cycle``,
             ``FIGURE max_hit_latency``), then random banks and 2D footprints
formats      hand-worked blocks, edge endpoints, both palette orders, one
             index in five formats, blocks one tag bit apart
cold         cold start with random banks (hold in every bank), 4 KB-stride
             column walk that pins all ways of a set
merge        eight SMs on one block, requests across a fill, hits on lines
             still draining
invalidate   invalidate during fills, STATUS bit 0
reset_core   core reset in traffic, eight resets in a burst of L2 returns,
             APB answers during and after it
reset_apb    APB reset in traffic and in an access
illegal      formats 0, 6 and 7, ERROR and ILLEGAL
rules        L1s that present in closed slots, for other banks and late
starve       SMs that hold their credits, L2 back-pressure, slow L2 credits
replacement  the pseudo-LRU rule and pinning by waiting fill returns
============ =================================================================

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
  both modes at both corners, against the top's constraints
- the bank abstract's pins in both orientations, and the stage figures
  against the pending list
