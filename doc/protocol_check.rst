Protocol check
==============

The miss protocol of ``texture_bank`` was model-checked in Murphi while
its RTL was being written, not before it. Two models in ``model/murphi`` cover it at the
smallest size at which requests collide. ``messages.m`` holds the messages
between the SMs, the stations, one bank and the L2, with each agent taking
one step at a time. ``bank_pipeline.m`` holds one bank cycle by cycle,
with its tables, its slot stages and the stations that announce its
slots. Every message or table access that a state does not expect is an
error in both models.

``make model`` runs both models and ten faulty variants of them. It
fails if a model reports an error or runs past five minutes, and if a
faulty variant passes or stops with any error other than the one it was
written to provoke. It runs outside CI.

Models
------

In ``messages.m`` a station decides a slot and the L1 fills it in one
step. The slot then waits in a queue in front of the bank. Hold is read
when the slot is decided, so the queue depth plays the part of the loop
between a compare and the stations. A lookup is one atomic step. So is an
L2 return that writes the line, and so is each walk step. Returns to the
L1 and return credits are separate steps. The L2 holds one fetch per miss
entry and sends its return into a return buffer under L2 credits.

``bank_pipeline.m`` advances one clock edge per step and keeps the stages
and phases of the bank:

* b0: tag read into the input register (phase A), b2: compare against
  the valid flops and the miss table, b3: data macros 0 and 1 and the
  waiter record write (phase B), b4: data macros 2 and 3, b5: the beat at
  the SM port and the credit of an empty return position.
* Fill path: the L2 return, then macros 0 and 1 in the next phase A edge,
  then the tag word and macros 2 and 3 in the next phase B edge. The entry
  stays FILLING, and the valid bit stays clear, until the second edge
  after the tag write.
* Walk: the head record of the lowest DRAIN entry is read in phase A and
  pushed into the fill buffer of its SM in phase B, or held while that
  buffer is full.
* Stations: the slot after next is announced at every phase B edge from
  the credits, the hold register and ``fill_pending``. The station request
  register samples the L1 in the first cycle of the slot, and the request
  is accepted into the bank input register at the end of the second.

Both models use scalarsets for ways, blocks, waiter records and request
IDs, so rumur reduces states that differ only in those names. Fields of
free records, idle stages and unused entries are undefined.

Sizes
~~~~~

======================== ============== ===================
parameter                ``messages.m`` ``bank_pipeline.m``
======================== ============== ===================
SMs, banks, sets         2, 1, 1        2, 1, 1
ways, blocks             2, 2           2, 2
miss entries             2              4
waiter records           3              4
outstanding per SM       2              3
return credits per SM    2              2
fill buffer depth        2              2
L2 return credits        2              not modelled
slots in the hold loop   1              3
reserve                  1              3
invalidates per run      any number     one
======================== ============== ===================

The reserve must be at least the number of slots whose requests reach the
compare after the compare that raised the hold. In the pipeline model the
top-level register stages are left out, and hold is seen by the station
one cycle after the compare. The announcement made at that edge is for
the slot after next, so three slots are already in flight, and the
reserve is 3. The table sizes are one more than the reserve, because the
model must keep one entry and one record for traffic. In the design the
same count over the full loop gives 6 slots, so the reserve is 6. That
figure is not model-checked: it rests on the derivation in the plan and
on the RTL assertion that no allocation finds a table empty.

Properties
----------

=========================== ======================================================
property                    check
=========================== ======================================================
table space                 an allocation never finds the miss table or the
                            waiter records empty
one fetch per entry         an L2 request is never sent for an entry with a fetch
                            in flight, and an L2 return comes only for an entry in
                            WAIT_L2
one owner of each way       no two entries that hold a way hold the same one
one entry per block         at most one unmarked active entry per block, and no
                            fetch for a block whose line is valid
no duplicate lines          no two valid ways hold the same tag
waiters                     every outstanding request is held exactly once: in a
                            slot stage, a waiter record or a fill buffer
data                        both beats come from the requested block, and never
                            from texels read before an invalidate that preceded
                            the request
permit                      every return goes out in a slot with a permit, and
                            the credits, permits in flight and L1 places add up
                            to 12 (2 in the models)
progress                    from every reachable state, a state with no request
                            outstanding can be reached (rumur ``liveness``)
=========================== ======================================================

Invalidates change the texels in memory. Every line, every fetch in
flight and every outstanding request ages by one at an invalidate, and a
return passes only if its texels are no older than the request. A request
accepted before the bank applies the invalidate may therefore see either
version. This is stricter than the specification, which only binds
requests accepted after the CONTROL write completes.

Each model also lists cases that it must reach (rumur ``cover``), so that
a property cannot pass because its case never happens. An unreached case
fails the run.

Results
-------

Run with ``make model`` (rumur 2025.02.02, the verifier compiled with gcc
``-O2 -mcx16``, two threads):

=================== ========= ============ ==========
model               states    rules fired  wall time
=================== ========= ============ ==========
``messages``        390,004   1,957,879    36 s
``bank_pipeline``   692,710   899,244      77 s
=================== ========= ============ ==========

The state counts repeat from run to run. The times vary by about 15% on a
shared machine, and most of them go into the progress check after the
search. Both
models report no error, and every listed case is reached. These are some
of them, in ``bank_pipeline``: a lookup that compares while a fill
settles, a merge into a FILLING entry, a hit on a line whose waiters
drain, an entry in WAIT_WAY, the last waiter record taken, an invalidate
while an entry fills, and a slot closed for hold that carries a permit.

Decisions
---------

These had to be decided to write the models. Each one belongs in the
specification.

* A slot closed for hold still carries a permit when the SM has a credit.
  As first planned, a slot closed for hold had no permit, and a fill
  return could only use an open slot or wait for two slots taken by
  requests. Under hold no slot is open and none is taken, and an entry
  is freed only after its last fill return, so the hold never fell (see
  the counterexample below). The station now takes a credit and sets
  ``slot_permit`` whenever a credit is free outside the reset window. It
  opens the slot only if, in addition, the bank is not on hold and no
  fill return for the SM is pending.
* The reserve is the number of slots accepted between the compare that
  raises the hold and the first slot closed for it, counting the slot
  announced one slot ahead. A reserve one smaller lets an allocation find
  a table empty.
* A merge updates the entry head pointer and the walk count at b3, in the
  same edge as its record write. A DRAIN entry takes no waiter, because
  the walk writes the head pointer in the same phase B edge.
* The valid bit is set, and FILLING ends, at the second edge after the tag
  write. The marked bit is read at that edge, not when the tag is
  written. An invalidate at the same edge wins over the set.
* An entry allocated in the same edge as an invalidate is marked.
* The victim is the pseudo-LRU way if it is unpinned, otherwise the other
  unpinned way. At most one way is freed between two phase B retries, so
  a WAIT_WAY entry never has a choice. The model asserts this.
* A fill return is popped from its buffer at b2 of a slot with a permit
  and no request. A slot taken by a request counts towards
  ``fill_pending`` at b2.
* The return credit of a slot comes back at b5 when no block leaves in
  it. A miss gives its credit back there, and its fill return takes a
  new one.
* Each outstanding request has its own ID in the models, so that the
  checks can tell requests apart. The design does not look at the ID.

Counterexamples
---------------

Each faulty variant is a patch in ``model/murphi/faults``, with the error
that it must provoke in a ``.expect`` file beside it. Variants run on one
thread, so the shortest trace is reported. The first row was found in the
plan as written. The others were put in to show that each check can
fail, and each calls for a bench case as well.

=============================== ============================================ ===== =====================================================
variant                         error reported                               steps bench case
=============================== ============================================ ===== =====================================================
pipeline, hold without permit   progress fails: no fill return is ever sent  19    one bank driven to hold with misses, slow L2;
                                while the bank is on hold                          every fill return must arrive while hold is high,
                                                                                   and hold must fall
messages, hold without permit   progress fails, as above                     26    as above
pipeline, reserve 2             waiter allocation found no free record       27    requests from all SMs to one bank in every slot,
                                                                                   all misses, until hold; assertion on allocation
messages, reserve 0             miss allocation found no free entry          7     as above
pipeline, valid at tag write    return carries another block: a lookup that  38    request the victim's old block so that its tag read
                                read the victim's old tag hits on the new          falls one cycle before the fill's tag write; check
                                line's valid bit                                   the texels
pipeline, FILLING ends at tag   one unmarked entry per block fails: a lookup 13    two SMs request one block, the second tag read one
write                           that read the old tags finds no match and          cycle before the tag write; one L2 request, two
                                allocates again                                    fill returns (``stat_l2req``, ``stat_merge``)
pipeline, valid latched at tag  no two valid lines for one block: an         17    invalidate between a tag write and its valid set,
write                           invalidate between the tag write and the           then request the block; it must miss, and must
                                valid set leaves the stale line valid              return the new texels
messages, marked fill sets      no fetch for a block that is valid: the      9     invalidate during a fill, then request the block
valid                           marked fill makes the stale line valid             from another SM; new fetch, new texels
                                beside a new fetch for the same block
pipeline, DRAIN matches first   a merge into a DRAIN entry loses its head    17    request a line whose waiters are draining; hit in
                                update against the walk; the walk reads an         cycle 11, every waiter served once
                                undefined head
messages, fill without permit   SM return credits are not conserved          13    SM credits at zero with fill returns waiting; the
                                                                                   L1 model counts its places and flags an overflow
=============================== ============================================ ===== =====================================================

Left out
--------

The models leave these out, and the testbench must cover them.

* A fill return forced into a closed slot (``fill_pending``) is modelled
  but never reached. It needs three or more outstanding requests of one
  SM while its fill return waits, and the models allow two to three. The
  walk stalling on a full fill buffer is not reached for the same reason.
* ``messages.m`` never reaches WAIT_WAY or the last waiter record. It has
  two entries, and with three entries it ran past five minutes. The
  pipeline model reaches both.
* The top-level register stages are left out, so the hold loop is 3
  slots instead of 6, and the full reserve of 6 is not checked.
* In the pipeline model the L1 frees a return place in the cycle that a
  block arrives, so credit starvation is only in ``messages.m``. It also
  has one invalidate per run, no L2 back-pressure on ``l2req``, no L2
  return credits, no decoder latency, and L2 returns only at phase B
  edges, which fixes the delay from return to tag write.
* Texels are reduced to the block they came from and their age. Ages
  saturate at 1, so a return two invalidates old is taken as one
  invalidate old.
* Illegal formats, the reset, the APB path, more than one set or bank,
  and requests that reuse an outstanding ID are not modelled.
* The progress check shows that completion can always be reached. It
  does not show that it will be reached under every schedule, so a
  starvation that depends on unfair choices would not be found.
