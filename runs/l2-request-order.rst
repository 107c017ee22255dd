L2 requests of a bank sent oldest first
========================================

Defect
------

The miss table chose the entry that sends the next L2 request as the lowest
index in NEED_L2, while allocation takes the lowest free index. A low entry
is freed soon after its request leaves, is allocated to the next new miss
and wins the next choice, so an older miss in a high entry was passed over
for as long as new misses kept arriving. Requirement 1 has the bank fetch
every missed block. The Interface (L2 request and return) now states the
order: of a bank's misses that are ready to send their L2 request, the one
allocated first sends first.

Mend
----

The choice reads the age bits that already order the way retry
(``later``, one bit for each pair of entries). One comparison serves both:
in a cycle in which a freed way has waiting entries it orders them, and the
L2 request waits for the next cycle; otherwise it orders the entries in
NEED_L2. The assertion ``a_issue_one`` checks that the choice takes exactly
one entry whenever the request register can load and an entry is ready.

Synthesis area
~~~~~~~~~~~~~~

The bank's floorplan stops when the synthesized cells and macros take more
than 63% of the frozen outline (runs/bank-outline.rst); the RTL before the
mend gave 62.83% (8,953.7 um2 of the 8,977.9 um2 allowed). Synthesis is
driven by timing, and every coding of the mend moved cells all over the
bank, not only in the miss table. We synthesized these codings of the same
logic with the project's synthesis script in a scratch folder (8 threads)
and compared the Liberty area of the whole bank:

============================================================ ======== ============
coding                                                       cells    area (um2)
============================================================ ======== ============
before the mend (lowest index in NEED_L2)                    21,063   8,784.2
separate comparison for NEED_L2, bit loop                    21,298   8,817.1
separate comparison, OR of a masked row                      21,359   8,820.0
separate comparisons for both, OR of masked rows             21,587   8,823.9
shared comparison, mask chosen by a mux, bit loop            21,580   8,826.4
shared comparison, mask chosen by AND-OR, bit loop           21,389   8,812.8
shared comparison, as above, the retry on every freed way    21,601   8,824.6
shared comparison, mask chosen by a mux, OR of a masked row  21,216   8,789.0
shared comparison, AND-OR mask, OR of a masked row           21,317   8,805.7
============================================================ ======== ============

The first separate coding stopped the floorplan at 63.06% and the shared
one with a bit loop at 63.13%. The shared comparison adds the least logic
(a 16-bit mask mux and the gating of the two choices), and its coding with
the OR of a masked row also gave the smallest area. It is the one in
rtl/bank/miss_table.sv: the floorplan takes 8,958.5 um2, 62.86% of the
outline, 19.4 um2 under the limit. The spread of 37 um2 between codings of
the same logic is larger than that margin, so the next change of the bank's
RTL may stop the floorplan again.

Testbench
---------

``starve`` ends with ``request_order`` (tb/texture_cache_tb.sv, L2 REQUEST
ORDER). Every SM sends misses of new blocks to one bank (``seed % 8``), in
consecutive sets so that no miss waits for a way, and the L2 raises
``l2_req_ready`` for one cycle in every 100 (new: ``l2_ready_period`` in
bench_pkg and the L2 model) and answers after 150 cycles. After 6,000
cycles the SMs stop and the L2 takes every request at once. A bank's miss
has at most the 15 misses already in its table before it, so its request
must leave by the 16th cycle of ``l2_req_ready`` after its acceptance (1,640
cycles with 40 cycles for the pipeline). The requests must also leave in
the order of acceptance. The step counts both.

Results, seed 1, bank 1
~~~~~~~~~~~~~~~~~~~~~~~

The bench of this commit was built with the sign-off's bench options on the
RTL of the parent commit (0d461e7) in a scratch worktree, and run with
``+test=starve``::

    ERROR cycle 14702: l2_req_data: fmt 2 addr 0x0f0000059 sent 5989 cycles after its acceptance, beyond 16 cycles of l2_req_ready
    request order: bank 1, 72 misses sent, the longest from acceptance to its L2 request 5989 cycles (fmt 2 addr 0x0f0000059), 1 later than 1640 cycles, 1 sent after a newer miss
    ERROR cycle 14950: request order: 1 misses sent after a newer miss of the same bank
    BENCH FAIL: 2 errors

The passed-over miss sent its request only once the traffic had stopped.
With the mend, in ``signoff run signoff/texture_cache.toml --only
lock,design,bench``::

    request order: bank 1, 72 misses sent, the longest from acceptance to its L2 request 1571 cycles (fmt 2 addr 0x0f0000059), 0 later than 1640 cycles, 0 sent after a newer miss
    BENCH PASS

All 16 bench items pass there. The workload run measures 3.315 lines a
cycle (3.310 before the mend).
