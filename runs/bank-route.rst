Bank: clock tree and first route
================================

The clock tree closes at both corners (``make cts-bank``): the registers'
mean insertion is 276.6 ps slow and 166.1 ps fast, with a spread of 19.3
and 17.0 ps, and the port registers lie within 10.2 ps of the mean. After
the routed layout was extracted the port registers lay within 15.2 ps
(slow) and 11.4 ps (fast) of the mean, against the 30 ps limit.

The SRAM clock pins were first taken off the tree and hung on the nearest
register leaf afterwards. Eight of nine landed on leaves behind clock
gates, which the equivalence check caught as a functional fault; on
ungated leaves only, the nearest were up to 87 um away and repair ended at
-184 ps setup. The SRAM pins now stay sinks of the tree builder, which
balances them with the registers.

Global routing overflows in the 6.72 um band under the two inner data
macros, which block M1 to M4:

========================= ====== ====== ======
band (guide demand)       M2     M3     M4
========================= ====== ====== ======
under the west inner macro 128%  129%   146%
under the east inner macro 154%  139%   145%
whole band                 67%   76%    70%
========================= ====== ====== ======

Everything between the lookup logic in the middle and a pin channel must
pass under an inner macro. Three floorplan variants were tried on the
earlier netlist: a 13.2 um band with soft blockages (overflow 36,922), the
same with wider channels and the decoder in a placement region (177,661;
the region kept every other cell out), and the committed floorplan
(21,103 to 21,291). The route was then forced with a time limit so that
the GDS, the abstract and the timing views could be built.

================= ========= ======== ======== ========== ========
stage             setup     TNS      hold     overflow   DRC
================= ========= ======== ======== ========== ========
place             +10.7 ps  0        +2.1 ps
cts               +6.9 ps   0        +8.0 ps
global route      -34.2 ps  -1.58 ns +8.3 ps  21,291
route (forced)    -38.7 ps  -0.10 ns -14.1 ps 21,291     22,766
================= ========= ======== ======== ========== ========

The first whole sign-off run of the bank (on the forced route) failed
routing, drc, lvs and parasitics through the congestion, slack by
-23.9 ps setup and -15.3 ps hold, and gatesim at an RTL assertion that
fired before the reset had acted; signoff/pending lists every item.
