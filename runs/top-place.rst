Top: first placements
=====================

The top was placed with a stand-in abstract of the bank (178.2 x 91.3 um,
521 pins on the spine edge, a Liberty view built from the 150 ps port
budgets), because the bank's own abstract did not exist yet.

The first run (commit 3874123) ended at -867.5 ps (TNS -271 ns). The worst
endpoints were all scan ports: in the functional mode ``scan_in`` and
``scan_out`` are held to the 275 ps port budget while they reach banks
up to 900 um away. Behind them, one slot register selected all eight
269-bit return muxes (-683 ps), the STATUS hold bits crossed 400 um in one
cycle with logic (-502 ps), and a bank station had 48-fanout logic on the
bank's ``l2req_valid`` ahead of its register.

Without placement regions, bank station 0's registers had landed 300 um
from their bank (-390 ps), so each station now has a region beside its bank
or its SM span.

After per-mux select registers, a relay for the STATUS hold bits and a
registered L2 request path (commit fde0962), those paths closed, but the
return data from the bank stations into the hub registers became the worst
real path at -922 ps. It is wire delay through weak buffers: the flow runs
only ``repair_design`` after placement.

================================ ============ ============
figure                           top-place-1  top-place-2
================================ ============ ============
setup WNS (scan ports included)  -867.5 ps    -1001 ps
setup TNS                        -271.4 ns    -294.6 ns
placed cells                     60,212       65,727
================================ ============ ============

Open: scan pipeline flops at the east edge, timing repair after placement,
the reset fan-out into the hub (-402 ps) and the L2 port's 16-way choice
(-307 ps).
