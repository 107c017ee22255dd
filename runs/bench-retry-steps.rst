Bench steps for the freed-way retry and the held fill return
============================================================

Run 21's whole sign-off left two control mutants alive that the bench had no traffic
for: top 93 (``miss_table.sv``, ``retry_turn`` stuck at 0 in the load of
``l2req_valid``) and bank 98 (``bank_lookup.sv``, ``phase_a`` stuck at 1 in ``fill_b4``).
Two steps now end ``replacement`` (tb/texture_cache_tb.sv, FREED WAY BESIDE A NEW MISS and
WAITING MISS BEHIND A HELD FILL RETURN). Neither changes the RTL.

Freed way beside a new miss
---------------------------

In every bank b, four misses with held L2 returns pin every way of set 50, the first
from SM b, and a fifth miss waits. SM b - 1 then sends a miss of a new set in each of its
next six slots of bank b while the first pinned block is released, so that the slot after
the fill return to SM b carries a new miss in the cycle in which the waiting miss takes the
freed way. The scoreboard's rules do the judging: every miss sends one L2 request and gets
one return, and no request carries a tag that is still outstanding. The step also checks
that it made the coincidence (a miss accepted 9 cycles before beat 0 of that fill return,
in each bank), and fails when the new-miss traffic is cut to one. 407 cycles.

With mutant 93 the request register's old address goes out a second time::

    ERROR cycle 48090: l2_req_data: tag 41 (bank 4, entry 1) is still outstanding

Waiting miss behind a held fill return
--------------------------------------

SM 0 holds its return credits. In every bank it misses on block A of set 52 (return held)
and uses its 12 credits up on hits, and a partner SM joins A. Three held misses pin the
other ways and a fifth miss waits. A is then released while another SM hits lines of set
53 in each of its slots of the bank. The waiting miss must send no L2 request while SM 0's
fill return of A waits for a credit, since that return pins the way (Interface, Where
requests meet); after the credits are released the scoreboard compares SM 0's data with
A. The step checks that a hit of set 53 fell in the slot after the partner's fill return,
and fails in every bank without those hits. 1,047 cycles.

With mutant 98 the way is released at the partner's b3 read, where the pin compare looks at
the lookup's set::

    held fill return: L2 request for fmt 1 addr 0x0e40009a0 while every way of its set is pinned, one by the fill return of fmt 1 addr 0x0e40001a0 that waits for an sm0 credit
    sm0_rsp_data: fill for fmt 1 addr 0x0e40001a0 id 0x5cf: expected beat 0 ffada26f... got beat 0 ff6b6dad...

How the failures were shown
---------------------------

Each mutant was written into a scratch copy of the RTL, in one bank at a time and with the
RTL's assertions taken out (the sign-off's mutated netlist has none), built with the
simulator and run with ``+test=replacement``. All 16 runs (each mutant in each of the 8
banks) failed. On the RTL of main both steps pass.

``replacement`` grows by about 1,460 cycles, to 34.4 us of simulated time, and takes 5.3
to 7.0 s in the sign-off's simulator (40 s allowed). ``signoff run --only
lock,design,bench,mutants`` on these commits: the top passes 16 of 16 bench items and
catches 30 of 30 and 20 of 20 mutants (93 by ``replacement``); the bank passes 15 of 15 and
catches 48 of 50 (98 by ``replacement``; survivors 7 and 23, as before).

Weaknesses
----------

* The Interface does not state in one sentence that a tag is never reused while its
  request is outstanding, or that a miss sends exactly one L2 request. The checks behind
  93 rest on the L2 answering each request once, the tag naming the entry and the merge
  case's single request.
* Both steps depend on where the fill return lands among the slots with seed 1. An RTL
  change that moves it fails their setup checks on correct RTL, and the steps then need
  new timing, but they cannot pass without making their case.
* They run last in ``replacement``, so an earlier failure there hides them.
