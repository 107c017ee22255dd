Slot model: miss entries held too long
======================================

The cycle model of the rotating slots (``python3 model/report.py``, seed 1,
commit f5aa2c5) measured the texture walk at 3.11 lines a cycle at the
agreed 150-cycle L2 round trip, against the required 3.2. Seeds 2 and 3 gave
3.10 and 3.16.

The banks were on hold about 15% of the time. With the hold reserve of 6,
only 10 of the 16 miss entries can be in use, and an entry was held from
its allocation until its last fill return had left, about 200 cycles. L1
depth, return credits and hit latency moved the figure by less than 0.05.

The model also stopped a cold start with a deadlock: a bank on hold saw
only closed slots without a credit, so it could never send the fill returns
that would free its entries.

Fixes that followed:

* A miss entry is freed once its last waiter record is in a fill buffer;
  the line stays pinned by the buffers until its fills have read it.
* A slot closed for a bank's hold still takes a return credit, and a fill
  return that has waited through two slots of its pair, open or closed,
  takes the next one.

=========================== ============= =============
case (hit latency 11)       before        after
=========================== ============= =============
walk, seed 1                3.108         3.271
walk, seed 2                3.096         3.295
walk, seed 3                3.155         3.314
hold fraction, seed 1       0.144         0.089
=========================== ============= =============

The figures after the fix come from the model's ``release_after_walk``
option. The model's miss rate and reuse are assumed, and one run of 11,000
measured cycles makes each figure.
