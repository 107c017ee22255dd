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
(a 16-bit mask and the gating of the two choices). Its coding with a mux
and the OR of a masked row gave the smallest area (62.86% of the outline,
commit 045dd14), but its layout missed setup: after the routed ECO the
flow read -7.7 ps, and -6.8 ps with eight rounds of repair instead of
three, and the bank's sign-off read -1.1 ps (2 of 8,495 endpoints), at
decoder palette registers (``u_decode_low.alpha_palette_q[103]``) that one
shared driver feeds in both pin channels, 80 um apart. Synthesis makes the
two halves' palettes from the same logic, and that placement put the
driver 55 um from the low half's register, with 33 ps of clock skew
against the path.

The coding with the mask as AND-OR and the OR of a masked row (commit
33f9563) takes 8,975.2 um2, 62.98% of the outline, 2.7 um2 under the limit.
Its bank, from an empty build folder with the default three rounds of
repair (two were used):

=========================== ============= =============
figure                      045dd14       33f9563
=========================== ============= =============
floorplan, cells and macros 62.86%        62.98%
tree stage setup / hold     +7.4 / +8.0   +17.0 / +8.1
global route setup          -103.5        -26.9
routed setup                -32.0         -3.6
ECO setup / hold (ps)       -7.7 / +11.1  +11.8 / +11.1
ECO utilization             68.6%         68.5%
ECO overflow (tracks)       1,831         2,535
=========================== ============= =============

The spread of 37 um2 between codings of the same logic is larger than the
margin left, so the next change of the bank's RTL may stop the floorplan
again, and which placement a netlist gets decides the decoder paths.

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

That run was made on the coding of commit 045dd14. The coding of commit 33f9563 was run
through the whole sign-off of both levels (run 21, runs/top-closure.rst): the bench's
15 items at the bank and 16 at the top pass, the request-order step with the same
figures. The bank's mutant check catches 28 of 30 and 19 of 20 in control logic. Its
survivors are 7 (a clock gate's test enable at 1, runs/mutants.rst), 23 and 98:

* 23 (``miss_table.sv``, ``~l2req_valid`` stuck at 0 in the load of the L2 request
  register) is the survivor that runs/mutants.rst describes as bank 21. The register
  then loads only in a cycle in which the station takes a request, and the request
  leaves a cycle later. With the age order the entry it sends is still the oldest
  that is ready when it loads, and the Interface leaves the cycle in which a miss
  reaches ``l2_req_valid`` free, so a test written from it cannot tell the two apart.
  This is a reading of the code, not a proof.
* 98 (``bank_lookup.sv``, ``phase_a`` stuck at 1 in ``fill_b4``) is new in this draw.
  A fill's last data read then also releases its way one cycle early, in its b3 cycle.
  A way so released can be chosen as a victim, and its valid bit cleared, one cycle
  before the fill's last read; a lookup of the old block in that cycle would miss. The
  bench has no test aimed at that cycle, and none was written here; the survivor is
  listed as a weakness of the bench.
  A later step of ``replacement`` catches it, and the top's control survivor 93 of the
  same run (runs/bench-retry-steps.rst).
