Testbench: first full runs
==========================

The first sign-off bench run on the full RTL (commit c8ff102, ``signoff run
signoff/texture_cache.toml --only lock,design,bench``) passed 9 of 15 items.
The texture walk measured 3.091 lines a cycle with every hit at 11 cycles,
confirming the slot model's shortfall. Six runs failed:

* an APB assertion that sampled ``penable`` at the edge that raises
  ``pready`` (cold, reset_core, reset_apb, illegal): the check was moved to
  the middle of the cycle;
* ``starve``: one SM with one credit handed it to the same unused slot in
  every rotation, since the credit loop is as long as the rotation, and its
  fills never left. A station now keeps a credit for every bank with a fill
  return waiting for it;
* ``invalidate``: a hit the bench required on a resident line came back as
  a fill; it passed after the fixes above and was not pursued further.

The bench's expectations of the reset were written before the interface
stated the 4-cycle lag of the synchronized core reset and the window in
which APB accesses answer ``pslverr``; both were brought to the interface.

With the early release of miss entries (commit f41293c) all eleven runs
pass and the walk measures 3.561 lines a cycle.

================== ========= =========
figure             bench-1   bench-2
================== ========= =========
lines per cycle    3.091     3.561
random banks       2.708     2.777
2D footprints      2.270     2.306
largest hit        11        11
================== ========= =========

Texture walk of the throughput note
-----------------------------------

Up to commit 7b342e4 the workload run did not drive the walk of
Throughput of the rotating slots (Workloads). It drove a fixed sequence in
which each SM reread ten spans that other SMs had fetched two or three steps
earlier, placed so that the misses of different SMs reached a bank in
different rotations, and measured it for 3,000 cycles after 800. The 3.542
lines a cycle of the later sign-off runs came from that sequence, not from
the walk.

From commit 5cd32ef the bench draws the walk as the slot model does. The L1
models keep 8 requests waiting besides the one on the port, present the
oldest for the announced bank, never send a block that is queued or in
flight, keep at most 24 outstanding and raise the return credit two cycles
after beat 1. The L2 model answers after 150 cycles with 16 credits and
16-cycle flights. Each walk is measured for 11,000 cycles after 3,000 of
warm-up and then drained. The workload run takes seeds 1 to 6 in turn and
reports their mean as ``FIGURE lines_per_cycle``. Random banks and 2D
footprints still follow the walks.

We read the walk's reuse rule from the slot model, because the note's
wording ("one of the SM's last eight spans") left out that the newest two
are skipped. With them included the walk is harder, so the note now states
the model's rule (commit e1f3f11).

Twelve seeds
~~~~~~~~~~~~

Each seed ran from its own reset in the simulator on commit 5cd32ef, with
the design's and the bench's files, the macro models in tb/models and the
kit's sequential cell models (``$(SIMULATOR) -f FILES --top
texture_cache_tb --seed N +test=workload +walks=1 +seed=N +period_ns=0.69``,
N from 1 to 12, four at a time). Verilator, built with the sign-off's
options, printed the same line for every seed.

::

    walk seed 1: 35081 blocks in 11000 cycles, 3.189 lines per cycle, 10.1% fill returns,
                 largest hit 11, 7.2% of banks on hold in 159 reads of STATUS

====  ===========  ==============  =======  ===========  ===============  =============
seed  lines/cycle  miss+merge (%)  max hit  closed (%)   closed, no fill  bank held (%)
                                                         (%)
====  ===========  ==============  =======  ===========  ===============  =============
1     3.189        10.1            11       15.2         8.6              7.2
2     3.366        8.6             11       12.2         5.9              4.8
3     3.382        9.0             11       11.2         4.8              4.6
4     3.289        9.6             11       13.7         7.1              7.4
5     3.364        9.2             11       12.0         5.4              5.0
6     3.267        9.3             11       14.4         8.0              8.1
7     3.250        9.6             11       14.4         7.8              7.4
8     3.420        8.7             11       11.3         4.9              3.2
9     3.155        10.3            11       15.4         8.9              8.5
10    3.275        9.6             11       13.6         7.0              5.9
11    3.290        9.6             11       13.7         7.1              7.4
12    3.205        9.9             11       14.8         8.3              8.3
====  ===========  ==============  =======  ===========  ===============  =============

The walk measures 3.155 to 3.420 lines a cycle, median 3.282 and mean 3.288
(standard deviation 0.082), and two of the twelve seeds fall under 3.2.
Misses and merges (the fill returns' share of all returns) are 8.6 to 10.3%,
and every hit took 11 cycles.

The ports do not tell a slot closed for a bank hold from one closed for a
waiting fill return, so we give both bounds. Of all slot announcements 11.2
to 15.4% were closed, and 4.8 to 8.9% were closed and carried no fill,
which a hold or a lack of credit causes. The bank held column is
the share of hold bits set in STATUS, read 159 times in each window, and
is a sample rather than a count.

The slot model, with the early release of miss entries that the RTL has and
the 11-cycle hit (``slot_model.run(seed=N, hit_latency=11,
release_after_walk=True)`` in model/ of commit 5cd32ef), gives 3.271 to
3.417 over its own seeds 1 to 12 (mean 3.332), with 8.9 to 10.2% misses and merges and 5.5 to 8.3% of slots closed
for holds. The bench lies about 0.04 below it on average.

Side runs
~~~~~~~~~

Each case ran walk seeds 1 to 4, each walk from its own reset except where
the four ran in turn in one run.

=================================================  ===================================  ==============
case                                               lines/cycle                          miss+merge (%)
=================================================  ===================================  ==============
as committed (5cd32ef)                             3.189, 3.366, 3.382, 3.289           8.6 to 10.1
c75a123, before the allocation order, in turn      3.189, 3.381, 3.379, 3.275           8.7 to 10.1
8 waiting, counting the request on the port        3.198, 3.366, 3.404, 3.287           8.7 to 10.0
reuse of the SM's last eight, newest two included  2.949, 3.190, 3.218, 3.063           10.2 to 11.8
=================================================  ===================================  ==============

The RTL before the change to the order in which waiting misses take freed
ways gave the same figures as the RTL after it, to the last digit, over the
same four walks run in turn.

Sign-off's bench
~~~~~~~~~~~~~~~~

``signoff run signoff/texture_cache.toml --only lock,design,bench`` on
commit 5cd32ef passed all 16 bench items:

::

    PASS  bench        16 of 16 items passed, 106 s
    figures: bench_max_hit_latency=11 bench_lines_per_cycle=3.31 bench_lines_per_cycle_random=2.767
             bench_lines_per_cycle_footprint=2.29 bench_cycles=96204

=====================================  =================  ======================
figure                                 fixed sequence     walk, seeds 1 to 6
                                       (7b342e4)          (5cd32ef)
=====================================  =================  ======================
lines per cycle                        3.542              3.310
random banks                           2.776              2.767
2D footprints                          2.324              2.290
largest hit                            11                 11
cycles of the workload run             15,001             96,204
workload run in Verilator (s)          1.6                13.4
all twelve runs in Verilator (s)       10.4               24.1
=====================================  =================  ======================

The six walks of that run gave 3.189, 3.381, 3.379, 3.275, 3.338 and
3.296. Seeds 2 to 6 differ slightly from the table above because each
starts from the cache that the walk before it left. In the simulator the
workload run took 31 s with its compile. Each walk adds about 2.1 s in
Verilator, and ``+walks=N`` sets their number.

With coverage and mutants added (``--only lock,design,bench,coverage,mutants
-j 4``, commit 5cd32ef) the run passed all five checks in 15.5 minutes, the
mutants taking 861 s of it:

::

    PASS  coverage     3 of 3 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 861 s
            note: survivor 1 (all): rtl/bank/miss_table.sv:161: u_bank6.u_miss.g_age_row[7].g_age_bit[11].later_q inverted
            note: survivor 112 (control): rtl/bank/miss_table.sv:322: u_bank3.u_data.l2rsp_take stuck at 0 in ...

That is 29 of 30 and 19 of 20 caught. No mutant was first caught by the
workload run, and it catches neither survivor. Survivor 1 is an inverted
bit of the age matrix that orders the waiting entries (commit 7b342e4).

Not checked
~~~~~~~~~~~

* The gate-level runs were not run with the longer workload run, whose
  96,204 cycles are six times the old 15,001.
* The gate-level runs of the sign-off's bank run (commit 7b53e36) passed with
  this workload run; the top's gate-level runs were not made.
