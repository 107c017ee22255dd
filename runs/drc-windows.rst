Bank: markers in sign-off's DRC windows
=======================================

Sign-off runs the kit's DRC deck on sampled windows cut from the layout.
On the bank it counts no violation and lists the markers of ten stock
rules, which it does not judge. The windows' own marker databases also hold
markers of rules that it neither lists nor counts, and we wanted to know
whether those come from cutting the windows or from the layout inside
them. We read the bank's whole sign-off run of the release run (release
1.0, commit 467f324). The DRC part of its report reads:

::

    deck: ran 258 rules; markers in build/signoff/texture_bank/drc/violations.txt
    note: the deck ran on 36 of the die's 150 windows; --seed draws others
    note: 15466 markers lie in 10 rules that stock blocks break too, and are not judged
    drc_violations 0, drc_stock_markers 15466

How the windows are cut
-----------------------

Each window GDS is one flat cell, texture_bank, in the bank's own
coordinates (no shift). On every layer of windows 0 and 4, all that the
window holds lies on the bank's GDS at the same coordinates. A window holds each shape that
touches its rectangle, whole and never clipped. A shape that lies wholly
outside is dropped, even where its wire, via or cell reaches inside. The
rectangles fit a grid of 15 by 10 tiles over the die (9.56 by 9.94 um),
each widened by 0.6 um and clipped to the die. We inferred this grid from
the GDS, and no sign-off report states it. The SRAMs, black boxes in the
bank's GDS, appear in the windows as their LEF pin shapes on M4.

For example, the M4.W.5 marker of window 0 at x 67.525, y 49.200 sits at
the cut. The window keeps the 40 nm M4 pad of a VIA34 that touches the
rectangle. The wire that the pad belongs to starts at x 67.533, just
outside, so it is dropped and the pad stands alone.

How the markers were split
--------------------------

``scripts/drc_window_markers.py`` draws each window's extent from its own
M2 to M9 wires and V1 to V9 vias. Every one of them touches the rectangle,
so the leftmost right-hand end of any of them bounds the left edge, and so
on for the other sides. In 27 of the 36 windows this extent agrees with
the grid rectangle within 54 nm on every side. M1 and the cells' layers are
left out because a window can hold a few cell shapes well away from its
rectangle (4.7 um in window 0).

A marker is at the cut when its bounding box comes within 0.2 um of a cut
edge or reaches past it. Window sides on the die's edge are not cuts. The
widths and spacings of the rules in these windows are 44 nm or less, and
the tip-to-tip rule M4.S.3 also looks past a line end, so a marker that the
cut causes lies within about 0.1 um of it. The extent can lie up to about
60 nm inside the cut, and 0.2 um covers both. Halos of neighbouring windows
overlap, so the script also counts the markers at the cut that another
window holds inside.

Results
-------

The databases hold 20,271 markers in 19 rules. Ten rules are listed in
violations.txt (20,031 markers in the databases, 15,466 lines listed). The
other nine, with 240 markers, are not listed at all.

============ ======== ======= ====== ====== ==============================================
rule         listed   markers at cut inside what they are
============ ======== ======= ====== ====== ==============================================
M4.S.2       no       150     28     122    SRAM pins, the M4 supply bars ending 24 nm
                                            from a signal pin at the macro's edge (24 of
                                            the 28 at the cut are inside a neighbour)
M4.W.5       no       44      42     2      at the cut, via pads whose wire starts outside.
                                            Inside, the two edges of the 24 nm pin square
                                            of an SRAM output with no load (rd_out[20] of
                                            the waiter list's macro, window 5)
GCUT.AUX.1   no       28      28     0      GCUT kept where its gate lies outside
ACTIVE.AUX.1 no       8       8      0      ACTIVE of a clock gate (ICGx8DC) whose select
                                            shape starts outside
V1.M2.EN.2   no       3       3      0      V1 left with its own M2 pad, the wire dropped
M2.S.2       no       2       2      0      M2 via pads whose wires were dropped
M2.S.6       no       2       2      0      the same places as M2.S.2
M2.A.1       no       2       2      0      M2 pieces left at the cut
M3.A.1       no       1       1      0      an M3 piece left at the cut
V4.M5.AUX.2  7,788    9,856   898    8,958  the power grid's via stacks under the M5
                                            straps (VIA45 1x2 arrays)
V2.M3.AUX.2  3,492    4,339   298    4,041  the same stacks at the M2 rails (VIA23 1x3)
M1.S.2       1,500    1,953   193    1,760  scan flops' own drawing (SDFHx1 mostly)
LIG.S.4-5    1,478    1,893   171    1,722  the same scan flops
M4.S.5       1,132    1,436   139    1,297  routed M4 wires and via pads
M4.S.3       25       291     38     253    SRAM pins, routed M4 wires and via pads
GATE.S.1     11       217     206    11     abutting cells (BUFx2 beside FAx1)
V0.S.1       23       29      3      26     clock gates' own drawing (ICGx8DC mostly)
M4.S.4       15       15      0      15     via pads on M4
M5.S.5       2        2       0      2      routed M5 wires
============ ======== ======= ====== ====== ==============================================

For the unlisted rules the answer is:

* GCUT.AUX.1, ACTIVE.AUX.1, V1.M2.EN.2, M2.S.2, M2.S.6, M2.A.1 and M3.A.1
  come from the cut. Every marker lies at a cut edge, where the window
  lacks shapes that the bank's GDS has within 0.1 um of the marker.
* M4.W.5 comes from the cut in 40 of its 44 markers, in the same way. The
  other four are the two edges of one SRAM pin square with no wire on it,
  inside window 5 and at the cut in window 22.
* M4.S.2 does not come from the cut. All 150 markers sit at the SRAMs'
  edges, between a supply bar of the macro's abstract and a signal pin of
  the same abstract, or the router's wire on that pin. Apart from those pin
  shapes, the window holds what the bank's GDS holds there. The 4 markers at the cut that no other window holds
  inside show the same pattern.
* M5.W.5 and M6.W.5, seen in earlier top runs, do not occur in the bank's
  windows.

The rule texts, as the deck describes them:

============ ==================================================================
rule         description
============ ==================================================================
M4.S.2       Min. horizontal spacing between M4 : 40nm
M4.W.5       Min. horizontal width of M4 : 44nm
M5.W.5       Min. vertical width of M5 : 44nm
M6.W.5       Min. horizontal width of M6 : 44nm
GCUT.AUX.1   GCUT layer may not exist without the layer GATE
ACTIVE.AUX.1 ACTIVE must always be enclosed by NSELECT or PSELECT
V1.M2.EN.2   enclosure of V1 by M2 on one side : 5nm
M2.S.2       Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm
M2.S.6       Min. corner-to-corner spacing between two M2 : 20nm
M2.A.1       Min. area of M2 : 504nm2
M3.A.1       Min. area of M3 : 504nm2
M4.S.3       Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm
============ ==================================================================

Top
---

The top's whole sign-off run of the release run (release 1.0, commit
467f324) cuts 495 windows of 11.2 by 11.1 um from its die, and its DRC
check passed with every listed marker in stock rules. Read once the run's
DRC had ended, every marker of the rules that it does not list lies at a
cut edge, and none inside:

============ ======= ====== ======
rule         markers at cut inside
============ ======= ====== ======
GCUT.AUX.1   555     555    0
M4.W.5       216     216    0
NSELECT.W.1  169     169    0
PSELECT.W.1  166     166    0
M5.W.5       106     106    0
V1.M2.EN.2   43      43     0
M2.A.1       30      30     0
M6.W.5       26      26     0
ACTIVE.AUX.1 22      22     0
M3.A.1       20      20     0
M3.W.1       2       2      0
M2.S.2       1       1      0
M2.S.6       1       1      0
============ ======= ====== ======

The 14 listed rules hold 550,556 of their 601,909 markers inside the
windows, the largest share in the via stacks of the power grid
(V7.M8.AUX.2 with 303,119 inside, V5.M6.AUX.2 with 91,182). The M4.S.2
markers of the bank's SRAM abstracts do not occur in the top's windows.
We did not compare the top's windows with its GDS near each marker, as we
did for the bank. The table comes from::

    python3 scripts/drc_window_markers.py build/signoff/texture_cache/drc

(2 minutes 16 seconds for the 495 windows).

Command
-------

In the release run's checkout (8 s for the 36 windows)::

    python3 scripts/drc_window_markers.py build/signoff/texture_bank/drc --list

For a run still going, ``--finished-only`` reads only the windows whose
log has ended and names the others. The script stops with exit code 1 and
a message on an empty folder, on a window database cut short and on a
window GDS cut short or missing. We tried each of these once on copies
(a window0.lyrdb cut to 100,000 bytes gives ``cannot parse the marker
database (unclosed token: line 3579, column 3)``), and none of them is
kept as a test. The script only reads sign-off's output. A marker that it
places inside a window is not thereby a layout fault, and a marker at the
cut is not thereby harmless.

What was not examined
---------------------

* The rules new at the top (NSELECT.W.1, PSELECT.W.1, M5.W.5, M6.W.5,
  M3.W.1) were not looked at in its layout. Every one of their markers
  lies at a cut edge.
* The 114 windows of the bank that the run did not sample.
* How sign-off chooses the markers it lists. The databases hold more
  markers of the listed rules than violations.txt does (9,856 against
  7,788 for V4.M5.AUX.2, for example).
* We compared the window with the bank's GDS near each marker of the
  unlisted rules once, with the layout viewer's Python module. That
  comparison is not kept as a script.
* Along an edge with no routing, such as a macro's edge at the window's
  side, the extent shrinks to the first wire. It lies 0.1 to 2.4 um inside
  the grid rectangle in windows 17, 24 to 28, 32, 34 and 35. With the extent
  taken from the grid instead, every marker of the unlisted rules stays on
  its side, and 386 markers of listed rules change sides (374 of them
  V4.M5.AUX.2, nearly all in those windows).
* The SRAMs are black boxes, so the M4.S.2 and M4.W.5 markers inside
  describe their LEF abstracts and not a real macro layout.
