Interface of kirkoswald-tc
==========================

kirkoswald-tc is the shared L1.5 cache of decoded texture blocks for one
processing cluster. Eight SMs send it misses of their texture L1 for 4x4
texel blocks, and it returns each block decoded to RGBA8 in two 256-bit
beats. This document gives what is seen at the ports and registers of the
top level, ``texture_cache``, and of the bank partition, ``texture_bank``,
fully enough to verify the design from. All cycle numbers count edges of
``clk`` unless a register or port of the APB domain is named.

Requests and blocks
-------------------

A request is 48 bits.

========= ========= ==============================================
bits      field     meaning
========= ========= ==============================================
47:37     ``id``    L1 tag, returned unchanged with the block
36:34     ``fmt``   1 to 5 are BC1 to BC5; 0, 6 and 7 are illegal
33:0      ``addr``  block index in blocks of the format's size
========= ========= ==============================================

The block index counts 8-byte blocks for BC1 and BC4 and 16-byte blocks
for BC2, BC3 and BC5, so every format spreads over all eight banks. The
bank is ``addr[2:0]``, the set is ``addr[8:3]`` and the tag is
``addr[33:9]``. A line is tagged with ``{fmt, addr[33:9]}``, so the same
index read in two formats is two different lines. Each bank has 64 sets of
4 ways.

A returned block is 16 texels, each 32 bits with red in bits 7:0, green in
15:8, blue in 23:16 and alpha in 31:24. Texel ``t = 4*y + x`` lies at bits
``32*(t%8)+31 : 32*(t%8)`` of beat ``t/8``. Beat 0 carries texels 0 to 7
and beat 1 texels 8 to 15.

Decoding
--------

The L2 returns the raw block in ``l2_rsp_data[127:0]``, byte 0 in bits
7:0. BC1 and BC4 use bits 63:0 and ignore the rest. The rules are those of
the usual BC1 to BC5 formats (unsigned variants only), with the rounding
fixed below. ``//`` is integer division rounding down.

*Colour block* (64 bits: BC1, and bits 127:64 of BC2 and BC3). ``c0`` is
bits 15:0 and ``c1`` bits 31:16, each RGB565 with red in the top five bits.
A 5-bit channel widens to 8 bits as ``(v << 3) | (v >> 2)`` and a 6-bit
channel as ``(v << 2) | (v >> 4)``. Bits 63:32 hold a 2-bit index per
texel, texel t at bits ``33+2t : 32+2t``. For each 8-bit channel:

============================== ============================ ==========================
index                          ``c0 > c1`` (as 16-bit)       ``c0 <= c1`` (BC1 only)
============================== ============================ ==========================
0                              ``e0``                        ``e0``
1                              ``e1``                        ``e1``
2                              ``(2*e0 + e1 + 1) // 3``      ``(e0 + e1 + 1) // 2``
3                              ``(e0 + 2*e1 + 1) // 3``      0, and alpha 0
============================== ============================ ==========================

BC1 alpha is 255, except for index 3 with ``c0 <= c1``, which gives
transparent black (all channels 0). BC2 and BC3 always use the
four-colour column, whatever the order of ``c0`` and ``c1``.

*BC2 alpha* is bits 63:0, 4 bits a texel, texel t at bits ``4t+3 : 4t``,
widened as ``a * 17``.

*Alpha block* (64 bits: bits 63:0 of BC3, and of BC4; for BC5 bits 63:0
give red and 127:64 give green). ``a0`` is bits 7:0 and ``a1`` bits 15:8.
Bits 63:16 hold a 3-bit index per texel, texel t at bits ``18+3t : 16+3t``.

====== ============================== ==============================
index  ``a0 > a1``                     ``a0 <= a1``
====== ============================== ==============================
0      ``a0``                          ``a0``
1      ``a1``                          ``a1``
2..7   ``((8-i)*a0 + (i-1)*a1 + 3) // 7``   2..5: ``((6-i)*a0 + (i-1)*a1 + 2) // 5``, 6: 0, 7: 255
====== ============================== ==============================

*Texels.* BC1: colour block. BC2: colour block with BC2 alpha. BC3: colour
block with the alpha block as alpha. BC4: the alpha block as red, green and
blue 0, alpha 255. BC5: red and green from the two alpha blocks, blue 0,
alpha 255. A request with an illegal format returns 16 texels of 0.

Top-level ports
---------------

Every port is synchronous to ``clk`` except the APB ports (``apb_clk``),
``rst_n``, ``apb_rst_n`` and the scan ports in shift mode. K is 0 to 7.

SM request
~~~~~~~~~~

=================== ===== ==================================================
port                dir   meaning
=================== ===== ==================================================
``smK_req_open``    out   [3] slot open, [2:0] the bank of the next slot
``smK_req_valid``   in    a request for the announced bank is presented
``smK_req_data``    in    48-bit request
``smK_req_ready``   out   the request presented in this slot is accepted
=================== ===== ==================================================

Requests are scheduled in rotating slots of two cycles. Slot ``s``
pairs SM K with bank ``(s + K) mod 8``, so in each slot every bank serves
exactly one SM. Through both cycles of slot ``s - 1`` the station of SM K
drives ``smK_req_open`` for slot ``s``: bit 3 says whether the slot is
open, and bits 2:0 give its bank whether it is open or not.

The L1 may present a request in a slot announced open, and then keeps
``smK_req_valid`` and the same ``smK_req_data`` through both cycles of the
slot. The station samples the request in the first cycle and raises
``smK_req_ready`` in the second cycle only when the slot was announced
open, valid was high in the first cycle and ``addr[2:0]`` equals the
announced bank. The transfer is the cycle in which valid and ready are both
high. This is cycle 0 of the request. Ready is a register, and no path runs
from an SM input to an SM output. A request that is not accepted may be
withdrawn or changed at the end of its slot. A request presented in a
closed slot, or for another bank, is never accepted, and the slot goes
unused.

The station closes a slot (bit 3 low) while:

* the core is in reset, or fewer than 16 cycles have passed since it left
  reset;
* SM K holds no return credit;
* the slot's bank raises its hold (``req_hold``);
* the slot's bank has a fill return for SM K that has waited two slots of
  this pair. The slot then carries that fill return instead.

A slot closed for the hold or for a fill return still takes a return credit
when SM K has one, so that the bank can send a fill return in it. Without
it a bank on hold could never return the fills that free its entries.

The station keeps one credit for every bank whose ``fill_pending`` bit for
SM K is set. It announces a slot open, or gives a credit to a slot closed
for the hold, only while it holds more credits than that. A waiting fill
return therefore always gets the next credit of its SM.

SM return
~~~~~~~~~

=================== ===== ==================================================
port                dir   meaning
=================== ===== ==================================================
``smK_rsp_valid``   out   a beat of a returned block
``smK_rsp_beat``    out   0 for texels 0 to 7, 1 for texels 8 to 15
``smK_rsp_id``      out   the request's ``id``
``smK_rsp_data``    out   eight texels
``smK_rsp_credit``  in    one cycle high for each return-buffer place freed
=================== ===== ==================================================

A block always comes as beat 0 and beat 1 in two consecutive cycles, with
the same ``id``. There is no ready: the L1 must have room, which the
credits guarantee.

Each SM's return buffer holds 12 blocks. The station's credit count is 12
after reset, and the L1 starts with 12 free places, so no credit is passed
across the boundary at reset. The station takes one credit when it
announces a slot open, and for a slot closed for the hold or for a fill
return while a credit is free. It gives the credit
back when the slot's return position passes with no block, and it gains one
for each cycle in which ``smK_rsp_credit`` is high. The L1 raises
``smK_rsp_credit`` once for each block that leaves its return buffer.

*Hits.* Beat 0 of a hit is valid at the SM port in cycle 11 and beat 1 in
cycle 12. This is the same for every pair of SM and bank, and for every
load, because a request meets no contention after acceptance. Each slot
has one return position, 11 and 12 cycles after the slot's second cycle.

*Misses.* The return position of a miss stays empty. The block comes later
as a fill return, in the return position of a later slot of the same SM
and bank that holds a credit and carries no request: one that was
announced open and not used by the L1, or one that the station closed for
the bank's hold or for the fill return. A fill return that has waited through two
slots of its pair, open or closed, takes the next one.

*Illegal formats* return 16 texels of 0 as a hit, in cycle 11, and are
recorded in the ERROR register.

*L1 rules.* These are part of the interface that the SM owners accept
with the pin order.

* Present a request only in a slot announced open, only for the announced
  bank, and hold it through both cycles.
* Keep at most 24 requests outstanding (accepted and not yet returned).
  The figure comes from the slot model at the 11-cycle hit and at the
  14-cycle bound (see the plan).
* Return credits as above, with 12 places.
* ``rst_n`` resets the L1's interface too.

Two requests with the same ``id`` may be outstanding; the cache neither
checks nor relies on ``id``.

L2 request and return
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ==================================================
port                dir   meaning
=================== ===== ==================================================
``l2_cluster_id``   in    [3:0] this cluster's number, static
``l2_req_valid``    out   a fetch request
``l2_req_ready``    in    the L2 accepts it in this cycle
``l2_req_data``     out   [47:44] cluster, [43:41] bank, [40:37] miss entry,
                          [36:34] ``fmt``, [33:0] ``addr``
``l2_rsp_valid``    in    a raw block returns
``l2_rsp_tag``      in    [6:4] bank, [3:0] miss entry, as in the request
``l2_rsp_data``     in    [127:0] the raw block
``l2_rsp_credit``   out   one cycle high for each return-buffer place freed
=================== ===== ==================================================

The request is valid/ready: once raised, valid and data stay until the
cycle with ready. The L2 answers each request once, in any order. It may
send a return only while it holds a credit. The return buffer holds 16
blocks, the L2 holds 16 credits after reset, and the cache raises
``l2_rsp_credit`` for one cycle each time a block leaves its buffer.

The port holds up to four requests and sends them in the order in which
they entered it, so ``l2_req_valid`` shows the oldest. The banks take turns
at its entry. While it has room, the next request to enter comes from the
first bank after the bank of the previous entry, counting upwards and
wrapping from 7 to 0, that has a request waiting. A request that waits
therefore leaves after at most the four requests already held and seven
more of other banks. Of a bank's misses that are ready to send their L2
request, the one allocated first sends first. The bank of the first request
after a reset and the cycle in which a miss reaches ``l2_req_valid`` are
free.

The agreed L2 figures are a round trip of 150 cycles from ``l2_req_valid``
and ``l2_req_ready`` to ``l2_rsp_valid``, and a flight of at most 16 cycles
in each direction. The credit loop runs from a return leaving the L2 to its
credit arriving back. The cache holds a return at most 8 cycles while its
bank takes blocks, so the loop is then at most 40 cycles. A return queued
behind others for the same bank waits for them. Sixteen credits sustain 0.4
returns a cycle over a 40-cycle loop, against the 0.32 that 3.2 lines a
cycle needs at 10% misses.

``rst_n`` resets this cluster's port on the L2 too, which drops the
cluster's outstanding requests, so no return of a request from before the
reset arrives after it.

Test and clocks
~~~~~~~~~~~~~~~

================ ===== =====================================================
port             dir   meaning
================ ===== =====================================================
``clk``          in    core clock, 690 ps
``rst_n``        in    core reset, low active, asynchronous to ``clk``
``apb_clk``      in    APB clock, 8 ns, asynchronous to ``clk``
``apb_rst_n``    in    APB reset, low active
``test_mode``    in    1 in scan test; opens every clock gate
``scan_en``      in    1 while shifting
``scan_in``      in    [36:0] chain inputs
``scan_out``     out   [36:0] chain outputs
================ ===== =====================================================

Chains 0 to 31 are the banks' (bank b has chains 4b to 4b+3), chains 32 to
35 the top's ``clk`` registers, and chain 36 the top's ``apb_clk``
registers. The chains are stitched after placement, so the RTL ties
``scan_out`` low. Every chain enters and leaves the top through a flop at
the east edge, clocked by the chain's own clock, so a chain shifts two bits
more than it has registers. The kit's scan flop has only an inverting
output, so every stage inverts the shifted bit.

APB registers
~~~~~~~~~~~~~

APB3 with 32-bit words: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``. ``paddr[1:0]`` are ignored.

======= ============ ==== =========================================================
offset  name         acc  contents
======= ============ ==== =========================================================
0x000   ID           R    0x4B544331
0x004   CONTROL      W    bit 0: 1 invalidates every line; reads as 0
0x008   STATUS       R    bit 0: some bank holds a miss entry marked by an
                          invalidate; bits 15:8: bank b's ``req_hold``
0x00C   ERROR        R/W  bit 31 valid, [26:24] SM, [23:21] ``fmt``,
                          [10:0] ``id`` of the first illegal request since
                          the last clear; a write clears it
0x010   HITS         R    hits accepted, all banks
0x014   MISSES       R    miss entries allocated
0x018   MERGES       R    requests merged into a miss entry
0x01C   FILLS        R    fill returns sent
0x020   L2_REQUESTS  R    L2 requests sent
0x024   ILLEGAL      R    requests with an illegal format
======= ============ ==== =========================================================

Bits that the table does not name read as 0, and ERROR reads as 0 while
bit 31 is 0. A write to a read-only register completes without ``pslverr``
and changes nothing. A CONTROL write with bit 0 clear has no effect. Of two
illegal requests accepted in the same cycle, ERROR records the one of the
lower SM number.

Counters are 32 bits, wrap, and are cleared by the core reset. At idle they
are exact. During traffic a counter may count an event up to 40 clk cycles
before or after it shows at the ports (the request's acceptance, or beat 0
of the fill return for FILLS). L2_REQUESTS counts a request when its bank
passes it to the L2 port, which can be earlier than its handshake on
``l2_req_valid`` and ``l2_req_ready``.

ID is answered in the APB domain with ``pready`` in the first access cycle.
Every other register lives in the core domain: the access is passed to it by
a request and acknowledge handshake, and ``pready`` rises when the
acknowledge has come back, a few ``apb_clk`` cycles later. A write to
CONTROL completes only after every bank has applied the invalidate. Around a
core reset, core registers answer as given under Resets. An access to any
other offset completes at once with ``pslverr``.

Invalidate
~~~~~~~~~~

An invalidate clears every line's valid bit and marks every active miss
entry in every bank. A marked entry still fetches its block and returns it
to the waiters it has, but it takes no new waiter and its line is left
invalid. A request accepted after the CONTROL write has completed therefore
never returns texels read from the L2 before that write. A request accepted
before it may see either. STATUS bit 0 stays high until every marked entry
has moved its last waiter into a fill buffer.

Resets
~~~~~~

Either reset may fall at any time. Each is synchronized in its own domain
and takes hold 4 clk cycles (``rst_n``) or 3 ``apb_clk`` cycles
(``apb_rst_n``) after it falls. ``rst_n`` must stay low for at least 6 clk
cycles and ``apb_rst_n`` for at least 3 ``apb_clk`` cycles, each with its
clock running.

*Core reset alone* (``rst_n`` low) clears every register of the core
domain: miss tables, valid bits, counters and credits (to 12 for each SM).
The core leaves reset 4 cycles after ``rst_n`` rises. From the fifth
cycle after ``rst_n`` falls until at least 16 cycles after it rises, every
slot is announced closed, no block is returned,
``l2_req_valid`` is low and no ``l2_rsp_credit`` is raised. The partners
are reset by the same ``rst_n`` and ignore the cache's ports while it is
low. The first slot is announced open at most 24 cycles after ``rst_n``
rises; a request may be presented in it and is served normally.

An access to a core register is judged by the ``apb_clk`` edge that ends
its setup phase. From 4 ``apb_clk`` cycles after ``rst_n`` falls until 51
clk cycles and one ``apb_clk`` cycle after it rises, it answers with
``pslverr`` at once. From 52 clk cycles and 3 ``apb_clk`` cycles after the
rise it is served normally. An access in progress when ``rst_n`` falls, or
judged in the first 4 ``apb_clk`` cycles after the fall or between the two
times after the rise, is served with the register's value or answers with
``pslverr``.

*APB reset alone* (``apb_rst_n`` low) clears the APB domain's registers and
does not disturb traffic or the core registers. From 4 ``apb_clk`` cycles
after ``apb_rst_n`` falls until the APB side has left reset, ``apb_pready``
and ``apb_pslverr`` are low. An access in progress before then may still
complete, and ``apb_pready`` can then rise after ``apb_psel`` has fallen.
An access started in the first ``apb_clk`` cycle after the rise completes
normally. It waits until the APB side has left reset, 3 ``apb_clk`` cycles
after the rise, and is judged, also for the core registers, by the first
``apb_clk`` edge after that.

Replacement
-----------

Each set keeps three pseudo-LRU bits ``p0``, ``p1`` and ``p2``, all 0 after
reset. A way is pinned while a miss entry has been given it, while a fill
return for its line waits in a bank's fill buffer, or while such a return
is reading it. A miss chooses its victim among the unpinned ways of its
set, whatever their valid bits:

* it takes ways 2 and 3 if one of them is unpinned and ``p0`` is 1 or ways
  0 and 1 are both pinned, and otherwise ways 0 and 1;
* in ways 0 and 1 it takes way 1 if way 1 is unpinned and ``p1`` is 1 or
  way 0 is pinned, and otherwise way 0; in ways 2 and 3 likewise with
  ``p2``.

A hit on way ``w`` (two bits ``w1 w0``), and the tag write of a fill into
way ``w`` (also a marked entry's, whose line is left invalid), set ``p0``
to ``~w1``, and ``p1`` (when ``w1`` is 0) or ``p2`` (when ``w1`` is 1) to
``~w0``. Fill returns and illegal requests change
nothing. A victim choice sees the bits as they were after every hit
compared at least two slots of its bank earlier and every tag write
finished before its own tag read, so the order of choices is exact only
for lookups two or more slots apart.

For example, four misses into an empty set, each filled before the next
is looked up, take ways 0, 2, 1 and 3 and leave all three bits at 0. A hit
on way 2 then sets ``p2``, and the next miss in the set takes way 0. Four
misses in consecutive slots take ways 0, 1, 2 and 3, because each pins its
way at once and the bits change only at the fills. The bits after those
four fills depend on the order of their tag writes.

The old block of a victim way leaves the cache at the victim choice, not
at the fill. Every lookup of it that compares after the choice, which
includes every lookup in a later slot of the bank, misses as for any
block that is not in the cache, although the line keeps its old texels
until the fill writes over them. This holds as well for a way given to a
miss that waited with every way of its set pinned.

When two fills of one set are under way together, the order of their tag
writes is free. It follows the order in which the bank receives the two
blocks, which the L2's return order and the return buffer decide, so the
bits after both fills, and the next victim in the set, may follow either
order. A hit in each half of the set (ways 0 and 1, ways 2 and 3) two
slots or more after the later tag write gives all three bits a known value
again.

Where requests meet
-------------------

============================================== ===========================================================
case                                           outcome
============================================== ===========================================================
two SMs miss on one block                      The lookup that comes first at the bank allocates the miss
                                               entry and the others merge into it. One L2 request. Each
                                               requester gets one fill return. The order of fill returns
                                               among the waiters is free.
hit on a line whose fill is under way          A lookup that reads the tags before the line's tag is written
                                               merges into the miss entry and gets a fill return. A lookup
                                               that reads them after it is a hit in cycle 11.
line filled, waiters still draining            A tag hit takes priority over a match in the miss table, so
                                               the request is a hit in cycle 11. The miss entry takes no
                                               waiter once its tag is written.
invalidate during fills                        See Invalidate. A request after the invalidate allocates a new
                                               entry for the same block, beside the marked one.
all ways of a set pinned                       The miss takes an entry with no victim and sends its L2
                                               request when a way of that set is freed. Entries waiting so
                                               take freed ways in the order in which they were
                                               allocated.
request for a closed slot or another bank      Never accepted; the slot goes unused.
bank on hold                                   Slots for that bank are announced closed until the hold
                                               falls.
SM credits at zero                             Slots for that SM are announced closed; fill returns wait.
lookup of a block just taken as a victim       A miss, even before the new block's fill (see Replacement).
two fills in one set                           Their tag writes come in either order, and the bits after
                                               both are free (see Replacement).
L2 requests of several banks                   The banks take turns as requests enter the port's four
                                               places, from the bank after that of the previous entry (see
                                               L2 request and return).
L2 returns out of order                        Allowed; the tag names the entry.
============================================== ===========================================================

Bank partition ports
--------------------

``texture_bank`` sees one request slot every two cycles. ``slot_phase`` is
high in the first cycle of each slot, and the request fields are valid in
that cycle only. Returns leave five cycles after the request enters the
bank's input register (in cycle 5 of the bank, beat 1 in cycle 6).

====================== ===== ==================================================
port                   dir   meaning
====================== ===== ==================================================
``clk``, ``rst_n``     in    core clock; synchronous reset, low active
``slot_phase``         in    first cycle of a slot
``slot_sm``            in    [2:0] the SM paired with this bank in the slot
``slot_permit``        in    a return credit of that SM is reserved for the slot
``req_valid``          in    a request was accepted for the slot
``req_id``             in    [10:0]
``req_fmt``            in    [2:0]
``req_addr``           in    [30:0] ``addr[33:3]``
``rsp_valid``          out   a beat of a hit or fill return
``rsp_beat``           out   0 or 1
``rsp_id``             out   [10:0]
``rsp_data``           out   [255:0]
``req_hold``           out   open no more slots for this bank
``fill_pending``       out   [7:0] a fill return for SM k has waited two slots
``l2req_valid``        out   fetch request
``l2req_ready``        in
``l2req_entry``        out   [3:0]
``l2req_fmt``          out   [2:0]
``l2req_addr``         out   [30:0]
``l2rsp_valid``        in    raw block for a miss entry
``l2rsp_ready``        out   the bank takes a raw block in this cycle
``l2rsp_entry``        in    [3:0]
``l2rsp_data``         in    [127:0]
``cfg_invalidate``     in    one cycle: invalidate every line
``stat_hit``           out   one cycle for each hit (illegal requests aside)
``stat_miss``          out   one cycle for each entry allocated
``stat_merge``         out   one cycle for each waiter merged
``stat_fill``          out   one cycle for each fill return sent
``stat_l2req``         out   one cycle for each L2 request sent
``stat_marked``        out   some entry is marked by an invalidate
``scan_en``            in    shift; opens the clock gates
``scan_in``            in    [3:0]
``scan_out``           out   [3:0]
====================== ===== ==================================================

A bank sends a fill return for SM k only in a slot with ``slot_permit``
high, ``slot_sm`` equal to k and ``req_valid`` low. It raises
``req_hold`` while 6 or fewer miss entries, or 6 or fewer waiter records,
are free. A request can meet the table up to 6 slots after the hold was
decided (Plan, Hold reserve), so no accepted request finds either table
full. A waiter record is freed as its waiter moves into a fill buffer, and
a miss entry and its mark are freed with the entry's last record.
