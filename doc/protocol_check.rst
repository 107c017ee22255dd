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

``make model`` runs both models and eleven faulty variants of them. It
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
entry and sends its return into a return buffer under L2 credits. A fill
return reads its line in the step that sends it, and a waiting entry takes
a freed way in a step of its own.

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
  buffer is full. The push of the last record frees the entry.
* Pinning: a way is pinned by the entry that holds it, by a fill return
  for its line in a fill buffer, and by a fill return in b2 to b4. The b4
  read releases the way when nothing else pins it, and the lowest WAIT_WAY
  entry takes the way at the next phase B edge.
* Stations: the slot after next is announced at every phase B edge from
  the credits, the hold register and ``fill_pending``. The station request
  register samples the L1 in the first cycle of the slot, and the request
  is accepted into the bank input register at the end of the second.

Both models use scalarsets for ways, blocks, waiter records and request
IDs, so rumur reduces states that differ only in those names. Fields of
free records, idle stages and unused entries are undefined.

Entry release
~~~~~~~~~~~~~

The models were first written for a bank that freed a miss entry when its
last fill return had read the line. The bank now frees the entry when the
walk pushes its last waiter record into a fill buffer, and the line is
held by pinning instead:

* The entry no longer counts unsent fill returns. It is freed in the phase
  B edge of the last push, in both models.
* A fill buffer item pins its way until it is popped, and in the pipeline
  model the fill return keeps the pin through b2 and b3 until its b4 read.
* A WAIT_WAY entry is retried only when a b4 read has released a way, and
  it takes that way. The earlier model let any phase B edge retry it with
  any unpinned way.
* Each fill return carries a flag that is set when its way is chosen as a
  victim, by an allocation or a retry, after the push. A fill return that
  reads its line with the flag set is an error. The flag feeds only this
  check.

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
return credits per SM    1              2
fill buffer depth        1              1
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

The fill buffers are one deep in both models, against two in the design.
Now that an entry is freed at its last push, the walk stalls only when an
SM has more waiters than its buffer holds, and the design allows many
more outstanding requests per SM than two. One place per buffer reaches
the stall with two requests per SM. With two places and two requests per
SM, the walk in ``messages.m`` could never stall. The design's buffer pins
its head and its tail item, and the models pin every item they hold, so
the depth changes no rule.

``messages.m`` also has one return credit per SM. With the early release
the hold falls sooner and more requests overlap. At two credits and two
fill buffer places the model reached 2,865,402 states in 226 s, too close
to the limit of five minutes. In ``bank_pipeline.m`` the outstanding
requests stay at 3 per SM, because with 2 the requests in flight never
exceed the 4 waiter records, and the reserve variant cannot fail. With 3
requests per SM and two fill buffer places the pipeline model passed with
1,151,094 states in 135 s, but its hold variant ran past five minutes on
one thread. Both trial runs used the verifier with the flags of ``make
model``, outside it.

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
line kept                   no fill return reads a line whose way was chosen as a
                            victim after the fill return was pushed
retry                       a WAIT_WAY entry takes a way only after a b4 read has
                            released it, and that way is unpinned (pipeline only)
data                        both beats come from the requested block, and never
                            from texels read before an invalidate that preceded
                            the request
permit                      every return goes out in a slot with a permit, and
                            the credits, permits in flight and L1 places add up
                            to 12 (2 in the pipeline model, 1 in ``messages.m``)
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
``messages``        736,611   3,186,295    57 s
``bank_pipeline``   678,982   890,648      90 s
=================== ========= ============ ==========

The state counts repeat from run to run. The times vary by about 15% on a
shared machine, and most of them go into the progress check after the
search. Both models report no error, and every listed case is reached.
These are some of them, in ``bank_pipeline``: a lookup that compares
while a fill settles, a merge into a FILLING entry, a hit on a line whose
waiters drain, an entry in WAIT_WAY, a WAIT_WAY entry retried after a
fill return released its way, a fill return that waits on the line of a
freed entry, the walk held by a full fill buffer, the last waiter record
taken, an invalidate while an entry fills, and a slot closed for hold
that carries a permit.

Before the release rule changed, the same command gave 390,004 states in
36 s for ``messages`` and 692,710 states in 77 s for ``bank_pipeline``,
at the earlier sizes.

Decisions
---------

These had to be decided to write the models. Each one belongs in the
specification.

* A slot closed for hold still carries a permit when the SM has a credit.
  As first planned, a slot closed for hold had no permit, and a fill
  return could only use an open slot or wait for two slots taken by
  requests. Under hold no slot is open and none is taken. An entry whose
  walk waits on a full fill buffer is then never freed, so the hold never
  falls (see the counterexample below). The station now takes a credit and sets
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
  unpinned way.
* An entry is freed in the phase B edge that pushes its last waiter
  record. From then on its way is pinned only by the fill buffers and by
  the fill returns in b2 to b4.
* A way is released by the b4 read of a fill return when no entry, fill
  buffer item or fill return in b2 or b3 pins it. A fill return popped at
  the same edge counts. The lowest WAIT_WAY entry takes the released way
  at the next phase B edge, before the next compare. The pipeline model
  asserts that the way is unpinned at that edge. The RTL gives the way to
  the waiting entry of the set that was allocated first. The models keep
  the lowest entry, so they check that the retried way is free but not the
  order in which waiting entries are served; the testbench checks that.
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
fail, and each calls for a bench case as well. The pipeline hold variant
runs with 2 outstanding requests per SM, set in its own patch, because
its progress check ran past five minutes at 3. A counterexample at the
smaller size is still one at the larger.

=============================== ============================================ ===== =====================================================
variant                         error reported                               steps bench case
=============================== ============================================ ===== =====================================================
pipeline, hold without permit   progress fails: under hold an entry's walk   20    one bank driven to hold with misses, slow L2, one SM
                                waits on a full fill buffer, no fill return        with more misses on one line than its fill buffer
                                is sent, and the entry is never freed              holds; every fill return must leave while hold is
                                                                                   high, and hold must fall
messages, hold without permit   progress fails, as above                     38    as above
pipeline, reserve 2             waiter allocation found no free record       27    requests from all SMs to one bank in every slot, all
                                                                                   misses, until hold; assertion on allocation
messages, reserve 0             miss allocation found no free entry          7     as above
pipeline, valid at tag write    return carries another block: a lookup that  34    request the victim's old block so that its tag read
                                read the victim's old tag hits on the new          falls one cycle before the fill's tag write; check
                                line's valid bit                                   the texels
pipeline, FILLING ends at tag   one unmarked entry per block fails: a lookup 13    two SMs request one block, the second tag read one
write                           that read the old tags finds no match and          cycle before the tag write; one L2 request, two fill
                                allocates again                                    returns (``stat_l2req``, ``stat_merge``)
pipeline, valid latched at tag  no two valid lines for one block: an         17    invalidate between a tag write and its valid set,
write                           invalidate between the tag write and the           then request the block; it must miss, and must return
                                valid set leaves the stale line valid              the new texels
messages, marked fill sets      no fetch for a block that is valid: the      9     invalidate during a fill, then request the block from
valid                           marked fill makes the stale line valid             another SM; new fetch, new texels
                                beside a new fetch for the same block
pipeline, DRAIN matches first   a merge into a DRAIN entry loses its head    17    request a line whose waiters are draining; hit in
                                update against the walk; the walk reads an         cycle 11, every waiter served once
                                undefined head
messages, fill without permit   SM return credits are not conserved          9     SM credits at zero with fill returns waiting; the L1
                                                                                   model counts its places and flags an overflow
pipeline, fill buffers do not   a fill return reads a line chosen as a       26    see below
pin                             victim after its push: a waiting entry takes
                                the way while the line's last fill return is
                                still in its fill buffer
=============================== ============================================ ===== =====================================================

The step counts are from the ``make model`` run whose results are given
above. A step is one clock edge in the pipeline model.

Fill buffers that do not pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This variant leaves the fill buffer items out of the pinned ways, both at
an allocation and at the b4 release. In its trace the SM that is called A
below misses twice on block X, and the other SM (B) misses on block Y, so
the two ways are held by two entries. An invalidate marks both entries.
A miss on X from B then allocates beside the marked entry, finds both
ways pinned and waits for a way. The entry of X fills and drains. Its
first waiter goes out as a fill return while the walk pushes the second
one, and that push frees the entry. The b4 read of the first fill return
sees no other pin on the way, because the buffered one is not counted,
and the waiting entry takes the way at the next phase B edge. The second
fill return then reads a line that has been given to a new fetch.

As a bench case on the design, with four ways:

* miss on four blocks of one set, one of them (X) twice from SM A, with a
  slow L2, so that every way is held;
* write CONTROL to invalidate while the fills are under way;
* request X from SM B, so that its entry waits for a way;
* keep SM A short of credits so that its second fill return waits in the
  fill buffer after the entry of X has been freed.

The waiting entry must not send its L2 request before the second fill
return of X has been read at b4. ``a_fill_line_kept`` and
``a_retry_unpinned`` must hold, and both fill returns to SM A must carry
the texels of X.

Left out
--------

The models leave these out, and the testbench must cover them.

* A fill return forced into a closed slot (``fill_pending``) is reached
  in ``messages.m`` but not in the pipeline model. A probe run with an
  extra case for it (a slot closed only for ``fill_pending``) did not
  reach it.
* ``messages.m`` now reaches WAIT_WAY, because the fill buffers pin ways
  after their entries are freed, but it still never takes the last waiter
  record. This was seen in a probe run with two extra cases. The pipeline
  model reaches both.
* The fill buffers are one deep, and ``messages.m`` has one return credit
  per SM, against two and 12 in the design (see Sizes).
* No check states that a lookup never takes a way that a waiting entry
  is owed. In the pipeline model the retry comes before the next compare
  by construction. An invariant that every way is pinned while an entry
  waits was tried there and taken out again, because in the variant
  without fill-buffer pinning it fails before the line-kept check can.
  In ``messages.m`` the retry is a step of its own, so a lookup can take
  a freed way first, which the design does not allow.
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
  and requests that reuse an outstanding ID are not modelled. With one
  set, the set compare of the pinned ways is not checked.
* The progress check shows that completion can always be reached. It
  does not show that it will be reached under every schedule, so a
  starvation that depends on unfair choices would not be found.
