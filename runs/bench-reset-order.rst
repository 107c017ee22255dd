Testbench: waiting order, reads cut by a core reset, APB resets in an access
============================================================================

Three defects of the RTL, each mended in commit 7b342e4, became steps of the
bench: waiting misses served lowest index first, register reads that a core
reset turned into OKAY with 0, and an APB assertion that fired on a legal APB
reset. Their checks follow the interface (Where requests meet; Resets; APB registers), not the RTL. The
RTL fixes are in commit 7b342e4. The old RTL is that of its parent c75a123,
taken into a scratch folder outside the tree with ``git archive c75a123 rtl``
and never committed. The signoff check allows at most twelve bench runs, so
the steps run at the end of three existing runs. No names were added to
design.json.

* ``replacement`` ends with ``waiting_order_rounds``. The runs are in bank 3,
  and the L2 model holds every return until the test releases it (new:
  ``l2_hold`` in bench_pkg). Four misses of set 21 pin its ways. A miss Z of
  set 22 and a waiting miss W1 of set 21 follow. Each of ten rounds does four
  things in order. It releases Z, or a new Z after the first round. Once Z's
  fill return has gone, a new miss of set 21 is set waiting. The oldest pinned
  block of set 21 is then released. The next L2 request of the set must come
  from the oldest waiting miss. The step also checks that no waiting miss
  sends a request while every way is pinned, and that every block is fetched
  and returned once at the end.
* ``reset_core`` ends with ``reset_read_sweeps``. The cache is idle and
  HITS = 13 (checked by a read first). A HITS read is set up, and ``rst_n``
  falls 0 to 38.5 ns after ``apb_psel`` rises, in 56 steps of 0.7 ns. It stays
  low for 20 to 60 clk cycles. The same runs for FILLS = 3 in 28 steps of
  1.4 ns. Each read must end with ``pslverr`` or OKAY with the count. The
  counts are rebuilt after each reset.
* ``reset_apb`` ends with ``apb_cut_sweeps``. ``apb_rst_n`` falls in the access
  phase of a read, and the master drops ``psel`` either at once or at its next
  ``apb_clk`` edge (new: ``drop_at_edge`` in tb_apb_master). This covers
  14 ID reads cut 0.25 to 6.25 ns into the access phase, and 64 HITS reads cut
  from 3 ``apb_clk`` cycles before their completion to just after it. No
  assertion may fire. After each reset, these accesses must complete normally:
  a read of ID, an ID read in its first access cycle, and a HITS read that
  returns the value from before. ``+apb_cut=id`` or ``+apb_cut=core`` runs one
  half.

Results, seed 1
---------------

Verilator 5.046 built as signoff builds the bench (the command of
``signoff run ... --only lock,design,bench``, with its models.sv):

=========== ========================================== =========================================
run         c75a123 (old RTL)                          7b342e4 (new RTL)
=========== ========================================== =========================================
replacement BENCH FAIL: 10 errors. Each round gives    BENCH PASS. 10 of 10 freed ways go to the
            the freed way to the newest waiter, and    oldest waiting miss, whose L2 request
            W1 is passed over 10 times in 10 rounds:   leaves 49 to 57 cycles after the release.
            "waiting order round 9: the freed way of   23,528 cycles, 2.9 s cpu
            set S went to fmt 1 addr 0x0e1001cab
            (waiting since cycle 22775); fmt 1 addr
            0x0e10008ab, waiting since cycle 21010,
            passed over 10 times"
reset_core  BENCH FAIL: 2 errors. "reset read: 24 of   BENCH PASS. HITS gives 17 pslverr and
            56 HITS reads cut by a core reset          39 reads of 13; FILLS gives 9 pslverr
            completed OKAY with a value other than     and 19 reads of 3. 46,704 cycles, 5.6 s cpu
            13", and 11 of 28 for FILLS. Every wrong
            read is OKAY with 00000000, with rst_n
            falling 11.9 to 28.0 ns after psel
reset_apb   "%Error: apb_regs.sv:175: Assertion        BENCH PASS. pready rose after the fall
            failed in texture_cache_tb.dut.            with psel low in 3 ID and 50 HITS cases.
            u_apb_regs.a_complete_in_access_phase"     24,120 cycles, 3.0 s cpu
            at 2,689 ns (the first ID case), exit 1.
            With +apb_cut=core: the same at 3,905 ns
=========== ========================================== =========================================

Before these steps, the three runs took 21,268, 13,360 and 3,586 cycles
(2.3, 1.5 and 0.5 s cpu). The signoff check ``--only lock,design,bench`` on
the tests branch with the new RTL passes lock, design and bench (16 of 16
items, all twelve runs, 96 s). The existing steps of the three runs also pass
on the old RTL: only the new step fails in each.

The simulator of tools/tools.mk (``SIMULATOR``) agrees on every run, 1.2 to 2.2 s each.
It keeps going after a failed assertion and exits 1. On the old RTL it counts
39 failures of ``a_complete_in_access_phase`` in reset_apb: 3 in the ID
cases and 36 in the HITS cases. In that run the bench itself prints BENCH
PASS, and only the exit status gives the fail. Each defect was also run with
only its own file old (``miss_table.sv``; ``core_regs.sv``; ``apb_regs.sv``
with ``texture_cache.sv``). Each run failed on its own file alone, and the
other two runs passed.

Commands
--------

::

  signoff run signoff/texture_cache.toml --only lock,design,bench -j 4 --out /var/cache/h-tests/so_new
  # Verilator bench of the old RTL: signoff's verilator command, with rtl/ taken from
  # git archive c75a123 rtl, then the bench run as signoff runs it
  obj/bench +verilator+seed+1 +test=replacement +period_ns=0.69
  obj/bench +verilator+seed+1 +test=reset_core +period_ns=0.69
  obj/bench +verilator+seed+1 +test=reset_apb +period_ns=0.69 [+apb_cut=core]
  $(SIMULATOR) -f FILES.f --top texture_cache_tb --seed 1 +test=reset_apb   # tools/tools.mk

FILES.f is design.json's files and bench files, with the ICG cell model from
signoff's models.sv.

Weaknesses
----------

* In every one of the 78 APB resets, an ID read that started in the first
  ``apb_clk`` cycle after ``apb_rst_n`` rose got ``pready`` only after
  2 wait cycles. The APB domain is still leaving reset through its
  synchronizer at that point. The interface says that ID answers in the first
  access cycle, and that an access started in the first cycle after an APB
  reset "completes normally". It does not say whether such an access may wait.
  The bench accepts the wait, as the older part of ``reset_apb`` already did.
  The Interface (Resets) now states this wait. The RTL was not changed.
* When the reset falls late in the window, the APB side may capture a word that is part old
  and part zero. The old RTL never showed this at these steps: every wrong
  read was 0. The check would catch it, since it fails any OKAY value other
  than the count.
* Coverage, mutants and the gate-level runs were not run for the longer runs.
  ``reset_core`` now takes 46,704 cycles, against 15,424 for ``workload``.

Waiting order across entries
----------------------------

The sign-off's mutant check left a survivor in the age matrix of the miss
table: ``u_bank6.u_miss.g_age_row[7].g_age_bit[11].later_q`` inverted.
``waiting_order_rounds`` runs in bank 3 only, and its waiting misses meet in
few pairs of entries. An age bit only decides a way when one of its two
entries holds the oldest waiting miss of the set and the other waits too.

``replacement`` now ends with ``waiting_order_spread``, which checks the same
rule of the interface (Where requests meet) in all eight banks at once, set 45
in each. Every round fills each bank with held misses in consecutive slots,
misses of set 45 and of other sets in a seeded random order. The first four
misses of set 45 pin its ways and the later ones wait. The misses of other
sets are released in a random order. While the table has room below the hold,
each release is followed by a new held miss of set 45. The ways of set 45 are
then released one at a time, and the next L2 request of the set must come
from the oldest waiting miss, by acceptance at the SM port. Even rounds burst
16 misses, 10 to 14 of them of set 45, since only a burst reaches entries 10
to 15. Odd rounds burst 10, 5 or 6 of set 45, and follow each release with a
new miss, so that entries are allocated out of the order of their indices.
There are ten rounds; ``+spread_rounds=N`` changes the count. The step reads
the entries from the tags of the L2 requests and reports the pairs compared.

Seed 1, Verilator built as signoff builds the bench. The mutants were made
in a scratch copy of rtl/ outside the tree, where a plusarg picks the bank
and the bit to invert. That copy was never committed. "Before" is the bench
of 1f592a0.

================================== ================== ==================================================
RTL                                bench before       bench after
================================== ================== ==================================================
as committed                       BENCH PASS, 23,528 BENCH PASS, 37,244 cycles. "547 of 547 freed
                                   cycles, 2.9 s cpu  ways went to the oldest waiting miss; pairs of
                                                      entries compared per bank 71 to 87 of 120"
                                                      (bank 6: 82). 4.8 s cpu
bank 6, ``later[7][11]`` inverted  BENCH PASS         Exit 1 at cycle 23,972, in round 0:
                                                      "Assertion failed in ... u_bank6.u_miss.
                                                      a_retry_one". With ``+verilator+noassert``:
                                                      BENCH FAIL, "bank 6 freed a way of set 45, and
                                                      no waiting miss took it within 600 cycles"
bank 1, ``later[12][15]`` inverted BENCH PASS         Exit 1, ``a_retry_one`` in bank 1, after the
                                                      bench's "bank 1 freed one way of set 45, and it
                                                      went to ... entry 15 ...; the oldest waiting is
                                                      ..." (round 2). With ``+verilator+noassert``:
                                                      BENCH FAIL, 21 errors
================================== ================== ==================================================

Six more single inversions, run on the new bench only:

========================= =========================== ====================================
inverted bit              as built                    ``+verilator+noassert``
========================= =========================== ====================================
bank 0, ``later[10][13]`` exit 1, ``a_retry_one``     BENCH FAIL, 20 errors
bank 2, ``later[0][5]``   BENCH FAIL, 1 error         BENCH FAIL, 1 error
bank 3, ``later[0][1]``   exit 1, ``a_retry_one``     BENCH FAIL, 20 errors, the
                                                      first in ``waiting_order_rounds``
bank 4, ``later[3][9]``   exit 1, ``a_retry_one``     BENCH FAIL, 20 errors
bank 5, ``later[1][2]``   BENCH PASS                  BENCH PASS
bank 7, ``later[14][15]`` BENCH FAIL, 3 errors        BENCH FAIL, 3 errors
========================= =========================== ====================================

On commit dfd5c3b the signoff check ``--only lock,design,bench`` passes
lock, design and bench (16 of 16 items, all twelve runs, 92 s against 108 s
for 1f592a0, both on a busy machine). The twelve runs took 30.6 s cpu against
28.3 s. ``replacement`` took 4.8 s cpu in that check, against 2.9 s. Run
alone and back to back with the old bench, it took 4.0 and 4.7 s against 2.9
and 2.6 s. The cpu figures of the table come from these two signoff runs. The simulator of tools/tools.mk gives the same pair counts and 37,244
cycles, and exits 0.

::

  signoff run signoff/texture_cache.toml --only lock,design,bench --out /var/cache/h-order2/so
  # mutants: signoff's verilator command with rtl/ from the scratch copy
  obj/bench +verilator+seed+1 +test=replacement +period_ns=0.69 +mut_bank=6 +mut_a=7 +mut_b=11 [+verilator+noassert]
  $(SIMULATOR) -f FILES.f --top texture_cache_tb --seed 1 +test=replacement   # tools/tools.mk

Unchecked and weak:

* Pairs of entries 0 to 3 seldom meet, because the first misses of a burst
  tend to pin the ways. The bank 5 ``[1][2]`` inversion passes the bench at
  seed 1, with and without assertions.
* Entries 10 to 15 are only reached by a burst of even rounds, which has no
  refills, so in each of their pairs the lower entry was always the older. A
  bit stuck at the value for that order would pass.
* The sign-off's mutant check itself was not rerun, and no other seed was
  run.

Sign-off's mutant check with this bench (commit 7b53e36) catches 30 of 30 and 19 of 20
mutants at the top, the age-bit survivor of the earlier run included, and 26 of 30 at the
bank, where two of the four survivors are in the age matrix and fit the second weakness
above::

    note: survivor 14 (all): rtl/bank/miss_table.sv:167: u_miss.g_age_row[7].g_age_bit[13].later_q stuck at 1 in '~later_q', in the logic of u_miss.later
    note: survivor 21 (all): rtl/bank/miss_table.sv:179: u_miss.waiting[15] stuck at 0 in 'o != e && waiting[o] && later[e][o]', in the logic of u_miss.waits_behind

Both were listed with no test at commit 7b53e36.

Placed bursts for the age-matrix survivors
------------------------------------------

The netlist that the mutant check draws from names each survivor's site. Survivor 14
forces ``later[13][7]`` to 0, so entry 13 no longer waits behind an older waiting entry
7. Survivor 21 drops ``waiting[15]`` from the term of entry 11 only (the age bit of that
term is ``g_age_row[11].g_age_bit[15]``), so entry 11 no longer waits behind an older
waiting entry 15. Either one shows only when the older entry is the oldest waiting miss of
the set and the younger one is the next, with no waiting entry between them in age. The
weakness noted above, that entries 10 to 15 are never younger than a lower entry, was
not the cause for survivor 14, whose older entry is the lower one. The bench's count of
compared pairs counts a pair whenever both wait, which overstates what a mutant of this
kind needs.

``waiting_order_spread`` now places the misses of every third round (commit ca94e90). A
burst reaches the bank in the order of the slot rotation, and each SM's first miss for a
bank comes in its slot of the next rotation, so the step pushes the burst in the cycle
after the announcements change and gives each miss to the SM that brings it in at its
planned entry. The runs of waiting entries cover every pair of entries 4 to 15 once as an
oldest waiting miss and the next in the order of their indices, in 41 bank rounds. The
seven highest misses of other sets are released, which leaves nine entries in use, and a
second burst of four misses takes the lowest free entries in its order of arrival. Its one
miss of set 45 lands below the last waiting entry, in a pair not yet met. A miss that lands
out of place fails the step; with the rotation's offset set wrong (``+spread_lead=3``),
814 of 816 placed misses land elsewhere and the run ends with BENCH FAIL. A first version
sorted the misses of other sets by entry before every one of them had sent its L2 request,
so that the second burst landed one to three entries low; the step now waits for those
requests first.

Seed 1, ``replacement`` alone, built as the sign-off's bench build does:

=================================== ===================================================
bench                               replacement
=================================== ===================================================
commit 552a2d6, RTL                 BENCH PASS. Pairs of an oldest waiting entry and the
                                    next were not counted
commit ca94e90, RTL                 BENCH PASS, 33 us at 0.69 ns. 834 of 834 freed ways
                                    to the oldest waiting miss; oldest and next, over all
                                    banks: 93 of 120 pairs with the lower entry older, 73
                                    of 120 with the higher; 816 of 816 placed misses in
                                    their entries
commit ca94e90, mutant 14           BENCH FAIL, round 8: bank 7 freed one way, and two
(sign-off's mutated netlist,        waiting misses sent L2 requests, entry 7 and another
``+signoff_mutant=14``)
commit ca94e90, mutant 21           BENCH FAIL, round 11 (bank 6) and round 17 (bank 0):
                                    two waiting misses took one freed way, the oldest of
                                    them in entry 15
=================================== ===================================================

With the bench of commit 552a2d6, the same mutated netlist passes ``replacement`` for
both mutants. The sign-off's own check with the new bench (``signoff run
signoff/texture_bank.toml --only lock,design,bench,coverage,mutants``) catches 28 of 30
mutants at the bank, against 26, and 30 of 30 and 19 of 20 at the top, as before. The
survivors left are 7 (a clock gate's test enable at 1) and 24 (the miss table's L2
request register loading while its output waits), both outside the age matrix, and 112
at the top. The bench's twelve runs and coverage pass at both levels.

Unchecked and weak, for the placed rounds:

* Pairs whose older entry is 0 to 3 are not placed, because those entries pin the ways.
* Of the pairs with the higher entry older, 73 of 120 meet as an oldest waiting miss and
  the next at seed 1. Pairs among entries 10 to 15 with the higher one older cannot be
  made this way, since a miss enters those entries only in a burst, in order.
* The placement rests on the hub's rotation as built. A change of the rotation fails the
  step rather than leaving pairs unchecked.
