Bank: timing ECO on the routed bank
===================================

The routed bank missed setup at one decoder palette register by 7.0 ps in
the flow's extraction and by 2.9 ps at sign-off, and its worst hold at the
fast corner was 7.6 ps at sign-off. Flat timing is expected to read hold
inside a bank a few picoseconds worse than the bank alone, so the ECO aims
at 5 ps of setup at the slow corner and 11 ps of hold at both corners.

The stage (``make eco-bank``, ``flow/bank/eco.tcl``) reads the routed
database, extracts, locks the 360 clock tree cells, removes the fillers,
repairs on the extracted wires, routes the changed nets, fills again and
runs the router's DRC check. The layout tool's routed-timing repair serves
through a hook in tools/. A first run with OpenROAD's own round
(``repair_timing``, incremental global route, detailed route) stopped at
-0.9 ps with 906 hold buffers and took 10 minutes; the hook met both
margins with 159.

=========================== ========= ========= ============ ============
figure                      before    after     sign-off     sign-off
                            (flow)    (flow)    before       after
=========================== ========= ========= ============ ============
setup, slow corner (ps)     -7.0      +5.5      -2.9         +9.6
hold, slow corner (ps)      +25.4     +28.6     +25.4        +28.5
hold, fast corner (ps)      +8.3      +11.1     +7.6         +10.1
cells                       29,125    29,284
router violations           0         0
=========================== ========= ========= ============ ============

The ECO added 159 hold buffers (BUFx2), resized 13 cells (among them the
failing register, from SDFHx2 LVT to SDFHx1 SLVT) and moved 55 neighbours
by at most 5.4 um. Clock arrivals are unchanged within 0.1 ps (slow mean
355.2 ps). The global route's derated overflow reads 1,477 tracks at the
start of the repair's last round, against 1,428 after the route, and stays
in signoff/pending. The sign-off columns come from
``signoff run --only slack,electrical,routing`` on the ECO layout; the
bank's whole sign-off run on it is recorded in runs/signoff.csv.
