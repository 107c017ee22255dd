L2 returns sent to each bank in the order they landed
======================================================

Defect
------

A return that lands takes the lowest free place of the L2 port's return
buffer, and the dispatch took the first ready place after the place last
sent, round robin over the 16 places. A return of a bank that landed in a
lower place behind the pointer could therefore leave before an older return
of the same bank. With two banks X and Y answered in turn at each
``l2_rsp_credit``, X's new returns kept landing in the same low place while
each send for Y moved the pointer back, and an older return of X waited for
as long as the pattern went on. The Interface (L2 request and return) says
that a return queued behind others for its bank waits for them, and
requirement 1 has every waiter get its block.

Mend
----

``rtl/top/l2_port.sv`` (RETURN ORDER, DISPATCH) keeps one bit for each
ordered pair of places, 240 in all. When a block lands in place e, row e is
loaded with the full places that hold a block of the same bank, and bit
(e, o) is cleared when place o is written again. A place is ready only when
no full place in its row is set, so each bank has at most one ready place,
its oldest, and the round robin over the ready places stays. The rows need
no reset, since each is loaded whole at its own landing and counts only
while the other place is full. The plan's L2 returns paragraph says the same.

Testbench
---------

``starve`` ends with ``return_order`` (tb/texture_cache_tb.sv, L2 RETURN
ORDER). Every SM misses on new blocks of banks 5 (X) and 2 (Y), and the L2
holds each request until the step answers the oldest one it holds of the
bank named: Y, X two cycles later, then Y, X and X in consecutive cycles
while both banks are busy, and then one answer at each ``l2_rsp_credit``,
Y and X in turn, for 1,000 cycles. The flight is one cycle, so that a new
return is in the buffer before its bank is free again. Every answered block
must reach its SM within 150 cycles (the L2's round trip) of its return at
the port.

The bench of commit 7c10eb9 was run in the simulator with
``+test=starve``. On the RTL of the parent commit (9cca7a6)::

    return order: banks 5 and 2, 254 blocks answered, the longest from the port to its SM 1060 cycles (fmt 1 addr 0x11000001d), 2 over 150 cycles
    ERROR cycle 16114: return order: 2 blocks reached their SM more than 150 cycles after their return, fmt 1 addr 0x11000001d after 1060
    BENCH FAIL: 1 errors

The two blocks were released only when the step ended the pattern. With the
mend::

    return order: banks 5 and 2, 254 blocks answered, the longest from the port to its SM 80 cycles (fmt 1 addr 0x1100000f5), 0 over 150 cycles
    BENCH PASS

Bench seeds 2 and 3 give the same verdicts (1,060 cycles before the mend,
80 after). A probe that logged every landing and send of the port showed
both banks' blocks sent in their landing order with the mend (133 of each
on seed 1). The order in which the blocks then reach their SMs is not the
bank's order, because each fill return waits for a slot of its SM, so the
step bounds the wait and does not compare orders.

Throughput
~~~~~~~~~~

The workload test on bench seeds 1 to 12 in the simulator, each the mean of
its six texture walks, against the RTL of the parent commit:

=============================== ============ ============
figure                          9cca7a6      7c10eb9
=============================== ============ ============
mean of the 12 runs             3.283        3.285
lowest and highest run          3.232, 3.325 3.242, 3.334
walks under 3.2 (of 72)         8            7
lowest walk                     3.155        3.148
=============================== ============ ============

Every run meets requirement 2 (at least 3.2 lines a cycle) with and without
the mend.

Layout round
------------

The mend changes only the top, which was laid out again as run 23 (runs/top-closure.rst,
Run 23). Both levels were then signed off in whole runs on commit 8582e23: the bank on its
layout of run 21 with SIGNOFF PASS (28 checks, +14.5 / +10.7 ps), the top with SIGNOFF
PASS (29 checks, +1.4 / +4.2 ps, 546.3 mW, drop 10.9 / 9.96 mV). Flat timing on those
outputs meets both modes at both corners (func slow setup +1.5 ps, fast hold +4.2 ps).
In both whole runs the bench passes, the return-order step with the figures of the
simulator above, and the workload run measures 3.317 lines a cycle. The top's mutants are
30 of 30 and 20 of 20; none of this draw falls in the new age bits.

What was not done
~~~~~~~~~~~~~~~~~

* The step fixes banks 5 and 2 and a flight of one cycle. Other pairs were not run. A
  first version, with the 16-cycle flight of the other tests and the pattern ended as soon
  as the third return of X had reached its SM, passed on the RTL before the mend, so the
  step's flight and its fixed 1,000 cycles are what make it fail there.
* No assertion in the RTL checks the order; the bench's bound is the only check of it.
* duplicates reports the step's block of local parameters as shaped like the
  Interface figures in bench_pkg (shape only).
