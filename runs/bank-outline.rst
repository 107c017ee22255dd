Bank outline held at its frozen size (run 20)
=============================================

The bank's floorplan used to take its width from each run's synthesized
area at 63% of the core rows. With the RTL of release 1.0 that gave
143.424 um, the width frozen with the RTL, but nothing held it there: the
decoder-halves trial (runs/bank-band.rst) came out 152.064 um wide with
every check passing, and any change of synthesis would have moved every
bank pin and the top's bank columns.

From commit c75a123 the floorplan takes the frozen 143.424 x 99.36 um
outline (14,250.6 um2) and stops with an error when the synthesized cells
and macros, measured from their outlines, take more than 63% of it. The
bank's limits carry the outline as the goal ``die_area_um2`` at most 14,251.

Check seen to fail
------------------

We planted 400 extra flip-flops (DFFHQNx1, 116.6 um2) into a copy of the
synthesized netlist of commit 7b342e4 and ran the floorplan stage on it in
a scratch folder. The stage stopped::

    floorplan: 9070.4 um2 of cells and macros, 63.65% of the 143.424 x 99.36 um outline
    Error: floorplan.tcl, 36 floorplan: the cells and macros take 63.65% of the frozen outline, more than 63.0%

Runs
----

Both runs are ``make flow-bank THREADS=8`` from an empty build folder.

================================ ============ ============ =============
figure                           c75a123      7b342e4      change
================================ ============ ============ =============
synthesized cells                20,926       21,063       +137
synthesis area (Liberty)         8,758.3 um2  8,784.2 um2  +25.9 um2
floorplan, cells and macros      8,927.9 um2  8,953.7 um2  62.65 -> 62.83%
placed cell area                 3,357.4 um2  3,405.2 um2  +47.8 um2
after the tree and its repair    3,486.4 um2  3,611.1 um2  +124.7 um2
routed ECO cells                 24,226       24,726       +500
routed ECO setup / hold          +12.0 / +11.1 +11.9 / +11.1
global-route overflow            548          2,220
ECO overflow                     543          2,419
target check utilization         66.7%        67.4%        band 59 to 67%
================================ ============ ============ =============

Commit c75a123 repeats run 19's bank exactly (24,226 cells, 543 tracks),
so the fixed outline alone changes nothing. Commit 7b342e4 adds the age
matrix of the miss table (120 flip-flops, each swapped for a scan flop of
0.389 um2, 46.7 um2 in all). Its placement differs, and the repair after
the clock tree spends 77 um2 more than before on the decoder paths from
``u_data.return_block`` to ``colour_palette_q`` (setup -448 ps after the
tree, against -265 ps), which the new cells do not touch. The routed bank
is 0.4 points over the band's upper edge in the target check, and its
overflow, still at the edges of the band under the inner data macros,
grows fourfold. Both are listed in signoff/pending. We did not study the
placement further in this run.
