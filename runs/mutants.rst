Mutants: first run
==================

``signoff run signoff/texture_cache.toml --only
lock,design,bench,coverage,mutants`` on commit f41293c: coverage passed
(90% of lines and branches), and the benches caught 24 of 30 mutants over
all modules (80%, at least 85% needed) and 18 of 20 in control logic.

Survivors and what followed:

=========================================== ===========================================
survivor                                    answer
=========================================== ===========================================
STATUS hold relay bit 6 stuck at 0           cold start must now show the hold of all
                                             eight banks
tag compare bit 10 stuck at 0                blocks one tag bit apart must each be
                                             fetched (formats)
PLRU victim choice inverted                  open: the interface does not fix the tree
two PLRU touch conditions stuck at 1         open: as above
reset of the hub's east credit register      open: needs a core reset while an L2
                                             credit is in the hub's pipeline
=========================================== ===========================================

Both new checks were seen to fail on their mutant.
Survivors on the frozen RTL
---------------------------

The earlier mutant runs of both levels on the frozen RTL left five
survivors: 7, 21 and 93 in the bank's draw and 104 and 112 in the top's.
Three of them sat where the interface left an outcome open. The interface
now fixes two of those outcomes and leaves the third free (Interface,
Replacement and L2 request and return). Each fixed outcome has a step in
an existing bench run:

* ``replacement`` ends with two steps. In the first, four sets in every
  bank take a miss, and the block that each miss evicts is read again from
  another SM before the new block's L2 return. Every such read must miss.
  In the second, four misses pin every way of one set in each bank and a
  fifth waits. The way freed by the first fill return goes to the waiting
  miss, and its old block must then miss while the other three hit, all
  before the waiting block's L2 return. Both steps fail if the re-read
  comes after that return, so that they cannot pass without reaching the
  window.
* ``starve`` ends with ``l2_req_ready`` held low while bank 0 alone sends
  four misses, which fill the port's four places, and then every bank
  sends three more. Once the L2 is ready, bank 0's four must leave first
  and the other 24 in turns from bank 1.

Runs
----

All runs are on commit 3095f5d with the bench as changed in the working
tree, from the project's root, with at most three cores.

================ ==========================================================
run              command
================ ==========================================================
bench            ``signoff run signoff/texture_cache.toml --only
                 lock,design,bench -j 3``
bank mutants     ``signoff run signoff/texture_bank.toml --only mutants
                 -j 1``
top mutants      ``signoff run signoff/texture_cache.toml --only mutants
                 -j 2``
================ ==========================================================

``bench`` passed all twelve runs (16 of 16 items) in 93 s with the build,
and the runs took 10.0 s of simulation together. The lock check had
nothing to compare in this working tree (N/A: there is no locked copy
beside it), so the limits were not compared. The workload gave 3.542 lines
per cycle and a largest hit latency of 11 cycles.

============ ====== ================== ======================================
level        time   all                control
============ ====== ================== ======================================
bank         440 s  28 of 30 caught    20 of 20 caught
top          1093 s 30 of 30 caught    19 of 20 caught, 2 proved equivalent
                                       and 1 set aside (91, the waiter
                                       macro's chip enable)
============ ====== ================== ======================================

Both levels pass the bars. The mutants of the fixed outcomes are caught:

* bank 93 (``bank_lookup.sv:155``, the victim's valid bit not cleared at
  the choice) fails ``replacement`` with hits on the evicted blocks.
* top 104 (``crossbar_hub.sv:448``, the grant pointer loaded only in
  cycles without a grant) fails ``starve``, which saw the banks leave as
  ``0000770022...`` against ``00001234567...``.

Three survivors stay:

* bank 21 (``miss_table.sv:198``, ``~l2req_valid`` stuck at 0 in the
  load of the bank's L2 request register). The register then loads only
  in a cycle in which its station can take a request, not as soon as it
  is empty, and the request leaves one cycle later. If a lower-numbered
  entry started to wait in between, that entry goes first. Every miss is
  still fetched once. The interface leaves the order of one bank's
  requests and the cycle in which a miss reaches ``l2_req_valid`` free,
  so no test written from it may fix them.
* bank 7 (``clock_gate.sv:9``, the fill gate's test pin stuck at 1, which
  keeps the gate open in phase A too). The extra load changes the bank's
  outputs only when one bank takes two L2 returns in consecutive phase-B
  cycles, and the cache never sends a bank its returns that close. Two
  proofs show this (see Bank 7 and the fill registers). No test of the
  cache can reach the mutant, so it stays a survivor.
* top 112 (``miss_table.sv:294``, bank 3's move from WAIT_L2 to FILLING
  lost). No decode of an entry's state tells the two states apart. Only
  an assertion does, and mutants leave assertions out. The entry leaves
  either state for DRAIN at its tag write. This is a reading of the code,
  not a proof, and the mutant check left the proof undecided.

Bank 7 and the fill registers
-----------------------------

The fill gate (``u_data.u_fill_gate``) clocks ``fill_set``, ``fill_way``,
``fill_word`` and ``fill_entry``. They take the set, way and tag word of
the miss entry that the L2 return register names (``return_entry``). A
return taken in the phase-B cycle T reaches ``return_entry`` in T+1. The
fill registers load at the end of T+2, the next phase B, and hold through
both line writes: the low half in T+3, and the high half, the tag, the
valid and PLRU bits and ``drain_entry_q`` in T+4.

With the mutant the registers load again at the end of T+3, from the
entry that ``return_entry`` names in T+3. Their value in T+4 differs only
if ``return_entry`` or that entry's key or way changed at the end of
T+2. The key and way are written only at allocation and at a way retry,
which an entry in FILLING never sees. ``return_entry`` changes when a
second return is taken in T+2, and ``l2rsp_ready`` lets one in at every
phase B. The tag write in T+4 then goes to the second entry's set and way
under its word and number, and the first entry never drains, so its
waiters are never served. Every other read of the fill registers is
qualified by ``low_valid`` or ``high_write`` (data macro addresses, tag
write enables and addresses, valid and PLRU bits, ``tw_set_valid`` and
``drain_entry_q``). The tag macros' write-data pin is the only exception,
and they ignore it while they are not written.

In the cache, the east port marks a bank busy when it chooses a block for
it and clears the flag when the block's credit is back from the bank
station (``bank_busy_q`` in ``l2_port``). From one take to the next
possible one the loop is 8 cycles: station credit, hub relay, east credit
register, flag cleared, choice, pick, send, hub relay and station. Every
region takes its reset from copies of one synchronizer that change in the
same cycle, so a reset clears the loop as a whole.

We proved both halves with sby (k-induction, Yosys). The models turn each
clock gate into an enable on its root clock and give every macro free
read data. ``make fill-gate-proof`` runs them, and ``make
fill-gate-fault`` runs each once on a planted fault.

================= =========================================== ================================
proof             claim                                       result
================= =========================================== ================================
``fill_check``    On the frozen bank, the fill registers      proved at depth 12 in 5 s, and
                  equal copies loaded in every cycle at       a cover reaches tag writes of
                  every line write, given returns only for    two entries in step 17
                  entries in WAIT_L2, the slot flag
                  alternating, and no two returns two cycles
                  apart outside reset
``spacing_check`` In the cache, from the first core reset,    proved at depth 12 in 2 s with
                  no bank takes two returns two cycles apart  four helper invariants, and a
                  outside its reset                           cover reaches bank 0's second
                                                              return in step 16
================= =========================================== ================================

The spacing proof cuts out the banks, the SM stations and the register
blocks, and their outputs, ``l2rsp_ready`` among them, are free. What the
proofs leave open:

* The WAIT_L2 rule is assumed at the bank's port and not proved in the
  cache. It is the L2's rule that each request is answered once (Interface,
  L2 request and return), and the bank's assertion ``a_return_expected``
  checks it in every bench run.
* The step from equal fill registers at every line write to equal outputs
  rests on the reading of their loads above, not on a proof of the whole
  bank against the mutant.
* The proofs read the RTL through Yosys with ``scan_en`` at 0, and model
  the kit's clock gate as an enable, not as its latch.
* The bank's own ports (Interface, Bank partition ports) do not bound the
  spacing of returns, so a bench of the bank alone could catch the mutant.
  We have not written one.

A probe in a copy of the RTL outside the project compared the fill
registers with such copies in every bank through all twelve bench runs
(seed 1). The banks took 16,975 returns and made 33,910 line writes, the
shortest spacing between two returns to one bank was 8 cycles, and the
registers never differed at a line write. A second copy with the mutant
by hand passed all twelve runs.

Runs from the project's root, the bank mutants on commit 1e228ac before
any change, and the others with the proofs in the working tree:

================ ==========================================================
run              command and result
================ ==========================================================
bank mutants     ``signoff run signoff/texture_bank.toml --only mutants -j 1
                 --out build/signoff/bank_mutants_before``: 28 of 30 caught
                 and 20 of 20 in control logic, survivors 7 and 21, 322 s
proofs           ``make fill-gate-proof fill-gate-fault``: both proofs and
                 covers pass and both faults fail, 25 s
bench            ``signoff run signoff/texture_cache.toml --only
                 lock,design,bench -j 2 --out build/signoff/bench``: 16 of
                 16 items, 69 s, 3.542 lines per cycle, largest hit
                 latency 11 cycles; lock N/A (no locked copy)
================ ==========================================================

Checks seen to fail
-------------------

Each new bench step was run with the simulator on the frozen RTL and on a
copy of the RTL, outside the project, that carried one fault by hand in
every bank or in the hub (seed 1). Each proof was run once on a fault
planted in its own model:

=========================================== ================= ======================
fault in the copy                           run               result
=========================================== ================= ======================
none                                        ``replacement``   pass, 5.3 s
none                                        ``starve``        pass, 1.8 s
victim's valid bit kept at the choice       ``replacement``   fail in the first step
valid bit kept for a waiting miss's way     ``replacement``   fail in the second step
grant pointer loaded without a grant        ``starve``        fail in the grant order
returns two cycles apart allowed            ``fill_check``    fail in step 13: a tag
                                                              write with entry 0's
                                                              fields, copies at
                                                              entry 1's
east port's busy flags tied to 0            ``spacing_check`` fail: bank 7 takes
                                                              returns in steps 7
                                                              and 9
=========================================== ================= ======================
