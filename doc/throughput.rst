Throughput of the rotating slots
================================

We model the request and return slots cycle by cycle to size the L1
pending depth and the return credits, and to check that the cache can
return 3.2 lines a cycle with no hit over 14 cycles. Every figure below
was printed by ``python3 model/report.py`` (seed 1, 14,000 cycles of
which the first 3,000 are excluded, about 65 s on two cores). The model
is estimation, not a measurement of the RTL.

The model
---------

The cycle model places eight SMs and eight banks around the crossbar hub
with the pipeline of the plan:

* A slot is two cycles. In slot s, SM k is paired with bank (s + k) mod 8.
* The SM station decides the announcement of each slot one slot ahead,
  from the bank's hold and fill-pending registers as they were four cycles
  earlier. A request is accepted in the second cycle of its slot (cycle 0),
  compared at the bank in cycle 5 and returned at the SM port in cycle H.
* Each station has 12 return credits. The L1 raises its return credit two
  cycles after beat 1 and the station counts it one cycle later.
* Each bank has the 16-entry miss table, the 64 waiter records, PLRU with
  pinning and a 2-deep fill buffer per SM. These come from the reference
  model of the bank contents, so victims, pinned sets and merges are real.
* A fill is written, its tag two cycles later becomes valid, and the
  waiter walk pushes one record a slot into the fill buffers. A fill return
  goes in a slot of its pair that carries a credit and no request, and
  takes the next such slot once two slots of the pair went to requests.
* The hold rises while 6 or fewer entries or records are free.
* L2 requests leave through a round-robin arbiter, one a cycle, 4 cycles
  to the port. The L2 answers after the round trip R, sends only under one
  of its 16 credits, and the return buffer hands one block a cycle to a
  bank whose decoder is free. A credit is back at the L2 40 cycles after
  its block left the L2 when nothing waits.

The model asserts that no allocation finds the miss table or the waiter
records empty, that no two blocks meet on an SM return port, and that no L1
return buffer or L2 return buffer overflows. A run in which no block
returns for 2,000 cycles is stopped as a deadlock.

Workloads
~~~~~~~~~

The L1 holds up to 8 misses not yet presented and presents the oldest one
for the announced bank. It does not send a second miss for a block it has
in flight, keeps at most 24 requests outstanding and raises its return
credit two cycles after beat 1. The L2 answers 150 cycles after the
request, with 16 credits and flights of 16 cycles each way. A table below
that varies one of these figures says so.

* *Texture walk.* Each SM walks spans of eight blocks of a block-linear
  texture in bank order. A span is new with probability 0.08, and then all
  eight blocks miss. Otherwise it is one of the eight spans that the SM took
  before its newest two, or with probability 0.05 one of a neighbour's last
  ten, which can merge into the neighbour's fetch. The newest two are left
  out because the SM's own L1 still holds them and sends no miss for them.
  This gives 10% misses and merges. The walk with the L1 and L2 figures
  above is the workload on which the cache must return 3.2 lines a cycle.
* *Random banks.* Each request draws its bank. Its block is new with
  probability 0.08, otherwise a block used before on that bank.
* *2D footprints.* Footprints of 1x1 to 2x2 blocks inside a tile of 4x2
  blocks, one block per bank, with new blocks drawn as for random banks.

Results
-------

Formats and addressing
~~~~~~~~~~~~~~~~~~~~~~

The walk is the same sequence of block indices in every format. With the
block index counted in blocks of the format's own size, every format uses
all eight banks. With the former addressing in 8-byte units, a 16-byte
block always has ``addr[0]`` = 0, so BC2, BC3 and BC5 use only banks 0, 2,
4 and 6 and lose more than half of the throughput. BC1 and BC4 are the
same under both rules.

======  ============  ==========  ===========  =======  ========================
format  addressing    banks used  lines/cycle  max hit  requests per bank
======  ============  ==========  ===========  =======  ========================
BC1     block index   8           3.11         11       4176 to 4338
BC2     block index   8           3.11         11       4176 to 4338
BC3     block index   8           3.11         11       4176 to 4338
BC4     block index   8           3.11         11       4176 to 4338
BC5     block index   8           3.11         11       4176 to 4338
BC2     8-byte units  4           1.41         11       0 to 3910
BC3     8-byte units  4           1.41         11       0 to 3910
BC5     8-byte units  4           1.41         11       0 to 3910
======  ============  ==========  ===========  =======  ========================

Workloads
~~~~~~~~~

=========  ===========  ===========  =======  ==============  ==============
workload   hit latency  lines/cycle  max hit  miss+merge (%)  bank held (%)
=========  ===========  ===========  =======  ==============  ==============
walk       11           3.11         11       10.0            14.4
walk       14           3.11         14       10.1            14.7
random     11           2.46         11       10.8            8.0
random     14           2.46         14       10.9            7.9
footprint  11           2.33         11       10.6            8.3
footprint  14           2.28         14       11.0            8.6
=========  ===========  ===========  =======  ==============  ==============

Every hit returned exactly at the hit latency in every run, because an
accepted request meets no contention. Random banks and footprints leave
many slots unused, since the L1 often has no miss for the announced bank.

L2 round trip
~~~~~~~~~~~~~

==========  ======  ======  =====================  ============================
round trip  hit 11  hit 14  hit 14, entry freed     mean fill latency, hit 14
                            after walk              (cycles)
==========  ======  ======  =====================  ============================
100         3.42    3.42    3.53                   183
150         3.11    3.11    3.27                   217
200         2.80    2.75    2.89                   259
250         2.49    2.45    2.51                   302
300         2.21    2.17    2.25                   348
350         1.97    1.92    1.96                   391
400         1.76    1.76    1.79                   439
==========  ======  ======  =====================  ============================

L1 pending depth and hit latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===========  ===========  =====================
depth  hit 11       hit 14       bank held, hit 14 (%)
=====  ===========  ===========  =====================
8      1.92         1.91         0.0
12     2.62         2.44         0.6
16     2.92         2.95         6.4
20     3.07         2.99         11.1
24     3.11         3.11         14.7
28     3.12         3.11         15.4
32     3.13         3.13         16.4
=====  ===========  ===========  =====================

At depth 24 the hit latency changes little (3.08 to 3.12 lines a cycle
from 9 to 14 cycles), because the hold, not the depth, limits there. Below
24 the longer hit costs throughput (3.07 against 2.99 at depth 20).

Credits
~~~~~~~

============================  ===========  ============================
case                          lines/cycle  note
============================  ===========  ============================
8 L2 credits                  2.02         0.200 L2 returns a cycle
16 L2 credits                 3.11         0.294 L2 returns a cycle
8 return credits, hit 14      2.42         26.8% of slots closed
10 return credits, hit 14     2.89         8.6% of slots closed
11 return credits, hit 14     3.11         none closed
12 return credits, hit 14     3.11         none closed
============================  ===========  ============================

Eight L2 credits over the 40-cycle loop give at most 0.2 returns a cycle,
which caps the walk near 2.0. Sixteen give 0.4 and never limited.

Hold and fill rules
~~~~~~~~~~~~~~~~~~~

==================================  ===============================  =============
rule (walk, hit 14)                 lines/cycle                      bank held (%)
==================================  ===============================  =============
as specified                        3.11                             14.7
hold at 5 free                      miss table overflow
held slot carries no credit         deadlock from cycle 0
forced fill after one slot          3.15                             12.5
entry freed after walk              3.27                             9.2
24 miss entries                     3.45                             0.0
==================================  ===============================  =============

====  ============  ==============  ======================
seed  as specified  miss+merge (%)  entry freed after walk
====  ============  ==============  ======================
1     3.11          10.1            3.27
2     3.05          10.4            3.23
3     3.17          9.7             3.31
====  ============  ==============  ======================

Conclusions
-----------

* The L1 pending depth of 24 stands. At the 14-cycle hit, throughput rises
  up to 24 and is flat beyond it.
* Twelve return credits stand. Eleven are the least that never close a
  slot at the 14-cycle hit, and the twelfth leaves one slot of margin for
  an L1 that frees its buffer later than modelled.
* Sixteen L2 credits stand, and eight do not sustain the miss rate.
* The hold at 6 free is the least that is safe. At 5 an allocation finds
  the miss table empty, in the walk and in an all-miss cold start.
* A slot closed for a hold must still carry a credit (``slot_permit``) when
  the station has one. Otherwise a bank on hold can never send the fill
  returns that would free its entries, and it deadlocks from a cold start.
  The model uses this rule, and the Interface specification must state it
  under SM request.
* The walk does not reach 3.2 lines a cycle at the 150-cycle round trip.
  It gives 3.05 to 3.17 over three seeds, because 10 usable entries of the
  16-entry miss table hold about 200 cycles each and the banks are on hold
  15% of the time. The depth, the credits and the hit latency do not
  change this. Freeing a miss entry when its last waiter enters a fill
  buffer, with the way pinned until its fill returns have read the line,
  gives 3.23 to 3.31. A larger miss table would give 3.45, but the
  requirements fix it at 16 entries.

What the model leaves out
-------------------------

* The L1 is a model with 8 unissued misses and no stalls of its own, and
  the miss rate and reuse pattern of a real texture walk are not known.
  Seeds that gave 9.7% and 10.4% misses and merges gave 3.17 and 3.05
  lines a cycle.
* Footprints stay inside one tile of 4x2 blocks.
* The L2 has no bandwidth limit beyond its credits and one return a cycle.
* A fill's decode and write, the waiter walk and the WAIT_WAY retry are
  modelled at the cycles of the plan, not from the RTL. Invalidate and
  reset are not in the cycle model.
* Each figure comes from one run of 11,000 measured cycles. The three
  seeds above give the spread for the main case.

Tests
-----

``python3 -m unittest discover -s tests/model`` checks the decoder against
texels worked by hand for every format, the bank contents (merges, tag hit
ahead of a draining entry, pinning, PLRU order, invalidate, hold and
overflow), and the cycle model (hit latency, the hold at 6 and at 5, the
deadlock without a credit on held slots, and the bank spread of BC3).
