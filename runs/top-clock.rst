Top: clock tree
===============

The top's ``clk`` enters on the east edge and reaches 14,171 registers,
95 clock gates and the ``clk`` pins of eight banks, whose own registers lie
about 341 ps behind the pin at the slow corner (the middle of the clock tree
paths in the bank's slow view) and 209 ps at the fast corner. Most top
registers sit behind a gate: 24 gates of 267 registers in the stations and
the hub's return muxes, 16 of 143 in the L2 return buffer.

The tree builder alone, from the port, gave a latency of 502 to 1,218 ps
and 716 ps of skew with 26 levels. Two causes showed in the clock paths.
The unit regions of global placement were still in the database, so the
buffers for the hub's 6,000 registers could not stand inside the hub and
were stacked on its edges at x = 331 and 566 um, up to 120 um from their
sinks. And the builder, balancing against the banks' 341 ps, put the bank
pins 14 levels deep. With the regions removed the register tree alone had
25 ps of skew at a latency of 560 to 586 ps, but the banks still came late.

The adopted tree (``flow/top/cts.tcl``, ``flow/top/clock_trunk.tcl``) is
built in three parts:

- a trunk of BUFx16f buffers, at most 100 um apart, from the clk pin along
  the middle of the spine to the hub
- a branch of plain buffers from the hub to the banks, symmetric about the
  hub: a buffer for each half at the hub, repeaters to the middle of each
  bank pair, and a tap at each bank column that drives its north and south
  bank
- the register tree from a root at the hub, built by the tree builder
  after each gate's own tree, so that it balances the time behind the gates

The branch and the register root share the trunk, so the early and late
derates part them only behind the hub. The side that arrives early is then
delayed at the hub by BUFx4 pads until the banks' registers and the top's
meet at the slow corner.

=================================== ============ ============
figure                              slow         fast
=================================== ============ ============
bank clk pins (ps)                  510.2        342.2
bank registers, through the pins    851.4        551.4
top registers, mean (ps)            860.5        556.7
offset, top less bank (ps)          +9.1         +5.2
top registers, spread (ps)          20.3         27.8
port registers from the mean (ps)   -11.9        -12.6
=================================== ============ ============

Figures from ``make cts-top`` at commit 8ec4758 (8 threads), placement
estimates. Five pads (122 ps) delay the register root.

The latency is long. The farthest bank column lies 910 um from the clk pin,
so its pin cannot be reached in much under 330 ps, and the banks' registers
come 341 ps later; the top's registers cannot be earlier than about 670 ps.
The register tree adds the rest: below the hub it runs 15 to 17 levels of
BUFx12, most of them with one or two loads. With 5% early and late derates
on some 600 ps that the launch and capture paths do not share, hold on the
port paths and into the banks needed about 17,000 buffers in the tree stage
(60,170 to 81,699 cells), and the L2 return inputs missed setup by 75 ps.
A flatter register tree, with taps along the spine padded to one latency,
is the next step for the top's clock.

Two faults of the first runs were mended on the way. The functional
constraints timed ``scan_in[36]``, which enters the APB chain, against
``clk``, so its path to ``scan_entry_36`` failed by 510 ps once the clocks
were propagated; it now takes the APB budgets as in the shift mode. And
with the scan enable freed for the whole repair, setup repair spent 20,000
buffers on shift paths at the functional period; the enable is now held
low for setup repair and freed for a second hold repair only.
