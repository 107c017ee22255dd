Bank: first placement
=====================

The first netlist of the full bank (commit 11330c9, ``make place-bank``)
was placed on the floorplan derived from its own area: 158.5 x 90.7 um at
63% of cells and macros, narrower than the plan's 178 um because synthesis
gave about 21,000 cells rather than 30,000.

================= ========= =========== =========
stage             setup WNS hold WNS    util
================= ========= =========== =========
floorplan (scan)  +59.8 ps  -13.5 ps    64.9%
global placement  +39.6 ps  -11.8 ps    65.9%
placed            +30.8 ps  -11.7 ps    65.9%
================= ========= =========== =========

Slow corner, ideal clocks, 5% derates and 10% on the SRAMs, 20 ps setup
uncertainty. The worst paths run from the L2 return register into the
decoders' palette registers; the miss table's L2 request address and walk
count follow at about +42 ps.

An earlier netlist that decoded straight from the ``l2rsp_*`` ports missed
by 115 ps before synthesis stopped crediting input ports with the clock
tree's depth, so the bank now registers the L2 return before the decoder.
Hold is not repaired before the clock tree, and no congestion figure of the
band beside the macros was taken at this stage.
