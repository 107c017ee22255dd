Bank: utilization inside its target
===================================

The bank's outline is frozen at 143.424 x 99.36 um (14,251 um2), and its own
target check reads the routed ECO layout against 63% within 4 points. Release
1.0 read 68.9% (3,792 um2 of cells and 6,031 um2 of macros), so the cells had to
come down by about 275 um2 with the outline, the RTL, the constraints and every
limit unchanged.

The changes were first kept out of the flow as patches, because the top built on this bank
missed hold by 0.055 ps at sign-off (below), and its whole run was cut short. They joined
the flow with the top ECO's end margin at 12 ps (top run 19, runs/top-closure.rst).

We rebuilt the flow of commit a23fa04 at 4 threads (``make eco-bank THREADS=4``).
It repeats the release layout exactly: 3,859.6 um2 in the ECO report with the
taps, setup +6.1 ps, hold +11.1 ps and 1,014 tracks of overflow. The cells that
each stage adds were then counted by kind with ``scripts/stage_cells.py``, which
compares the stages' DEF files, names each added cell by the name that the
flow's commands give it, and follows every new hold buffer forward to the pins
it serves and back to the registers or ports that feed it. The tables below
sum its output over the stages from placement to the ECO, and leave out taps
and fillers as the target check does.

Cause
-----

Of the 502 um2 that the stages after placement added, hold buffers took 255,
setup repair 173 and the clock tree 75. Few of the hold buffers served input
ports:

=========================== =============== ===============
hold buffers in front of    before          after
=========================== =============== ===============
SRAM write data (wd_in)     1,791 (152.2)   31 (1.8)
scan inputs (SI)            805 (60.2)      121 (7.5)
register D pins             472 (40.2)      634 (39.1)
other pins                  31 (2.6)        8 (0.7)
=========================== =============== ===============

The table counts cells, with their area in um2 in parentheses. Of the buffers
at D pins, 464
(39.7 um2) before and 370 (23.5 um2) after stand behind input ports.

The SRAMs' Liberty gives a 50 ps hold time, and their write data comes from the
texel registers through one inverter. The tree balanced the SRAMs' clock pins
with the registers, so an SRAM clocked up to 21.5 ps after the registers that
write it at the fast corner (tree stage, before repair)::

   115.94  clock network delay (propagated)
   146.53 ^ u_data.u_decode_low.out_texels[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   161.95 v u_data.g_data[0].u_data.u_macro/wd_in[0] (fakeram_256x128)
   137.52  clock network delay (propagated)
    50.00  library hold time
   -23.53  slack (VIOLATED)

The scan chains are stitched by place after global placement, before the tree,
so a chain's neighbours often sit under different leaves. Of 409 scan inputs
under the tree stage's 8 ps hold margin before repair (trial 1), 347 had a
capture clock later than their launch. The setup repair after the tree had 419 ends to mend at -255 ps
and sized up cells on paths that met, and every leaf of the tree was a BUFx12f
or larger.

Fix
---

- Each SRAM's leaf buffer is fed four levels higher up the tree, so the SRAMs
  clock 50 to 95 ps ahead of the registers' mean at the slow corner. Their
  inputs keep at least 14.8 ps of setup after the ECO (``addr_in`` of the
  waiters' SRAM).
- Hold repair may use the kit's hold buffers, HB1xp67 to HB4xp67, which the
  dont-use pattern had barred with the other weak cells. HB4xp67 gives 29 ps at
  the fast corner for the area of a BUFx4, which gives 16.
- After the tree, the flops between each chain's ends are regrouped by their
  clock net and restitched. The ends, lengths and ports stay.
- The tree's leaves are sized by their load down to BUFx6f.
- The tree and global route stages give slack beyond the repair's target back
  for area, through a hook of the layout tool that also keeps each input port's
  buffer (tools/hooks/bank_repair_settings.tcl).
- The ECO aims at 11 ps of setup instead of 5, because sign-off read setup
  from 0.2 to 5.0 ps above the ECO's extraction on the release and on these
  trials.

=========================== =============== ===============
stages after placement      before (um2)    after (um2)
=========================== =============== ===============
hold buffers                255.0 (3,099)   48.7 (794)
setup repair                172.5           84.1
clock tree                  74.7 (269)      50.8 (269)
in all                      502.2           183.6
=========================== =============== ===============

============================= ======================= =======================
figure                        before (a23fa04)        after (trial 5)
============================= ======================= =======================
target check, routed          68.9% (3,792 um2)       66.7% (3,473 um2)
floorplan check, placed       65.4% (3,290 um2)       65.4% (3,290 um2)
cells at the ECO              26,970                  24,226
ECO setup / hold (flow)       +6.1 / +11.1 ps         +12.0 / +11.1 ps
ECO overflow                  1,014 tracks            543 tracks
clock spread, slow / fast     29.4 / 23.0 ps          39.3 / 40.0 ps
sign-off setup / hold         +11.1 / +7.1 ps         +13.9 / +10.1 ps
============================= ======================= =======================

The placement is unchanged, bit for bit. The sign-off figures before are the
release run's, on the same layout. Those after come from ``signoff run
--only slack,electrical,clocks`` on trial 5, and the whole run of the same
layout read them again. That
run passed 25 checks, among them sdc, equiv, rtl, gatesim, drc, lvs, power
(55.28 mW) and ir (4.78 mV, 0.682%). Two failed:

- routing, whose rule check the machine killed for memory while another
  sign-off ran beside it. Run again alone, it
  passed 6 of 6.
- record, on the cell area (3,473.3 against 3,791.9 um2) and the wire length
  (220,680 against 225,990 um), which the change moves on purpose.
  runs/signoff.csv was not rewritten.

The flow of the patch was run again from placement to the ECO. Its
DEF, netlist and reports repeat trial 5 exactly. Its GDS file differs in bytes
from the signed-off one, as the writer stamps dates; two fresh writes from the
DEF compare equal in KLayout's layout diff, and drc and lvs were not repeated.

On the final layout we also ran the target check (11 of 11, with the whole
run's IR figures), the stage check, the floorplan check with its planted
faults, the port register check (30 ps), the scan shift at both seeds, the
four-state reset run and the equivalence check (EQUIVALENT). The abstract's
port registers now lie 171.5, 116.3 and 134.9 ps behind the clock pin (slow,
fast, typical), against 192.4, 131.7 and 152.2 ps.

Trials
------

Every trial ran ``make eco-bank THREADS=4`` and the target check on its ECO
layout.

======= ============================== ========== ============== ==============
trial   change                         target     flow setup /   sign-off setup
                                       check      hold (ps)      / hold (ps)
======= ============================== ========== ============== ==============
1       SRAM clocks three levels up,   67.1%      +5.5 / +11.0   +8.9 / +8.3
        hold buffers, spare slack
        for area
2       1 and BUFx6f leaves, ECO       67.0%      +8.6 / +11.1   not run
        setup at 8 ps                  (3,520)
3       2 and chains by clock leaf     66.9%      +9.4 / +12.9   +9.6 / +12.5
4       3, SRAM clocks four levels     66.7%      +11.5 / +11.1  +16.1 / +10.6,
        up, ECO setup at 11 ps                                   port buffer
                                                                 lost
5       4 and port buffers kept        66.7%      +12.0 / +11.1  +13.9 / +10.1
======= ============================== ========== ============== ==============

Trial 2 missed the target by 3 um2. Trial 1 signed off at +8.9 ps, under the
9 ps that flat timing needs, and trial 3 at +9.6 ps, so the ECO's setup aim was
raised. In trial 4 the setup repair joined logic straight to ``cfg_invalidate``,
and sign-off's electrical check failed on the port's missing buffer.

Tried and not kept, judged at the tree stage: the routing layers set at
placement, which priced placement's wires as the later stages do, grew the
placed cells to 3,366 um2 and ended the tree stage where it was; a lower price
of area in setup repair gave 4 um2.

Causes examined and left
------------------------

*Minimum input delay.* The bank times its inputs from 0 ps after its mean clock
arrival. After the fix, 370 hold buffers (23.5 um2) stand behind input ports,
most behind ``l2rsp_data`` and ``req_addr``. A higher minimum would need the top
to deliver its data later than that, but top run 13's sign-off read hold at
-1.9 ps at 11 bank input pins, the worst ``u_bank2/req_addr[16]``, fed from a
station register through one inverter. The top's earliest arrival therefore
meets the bank's views by nothing, and a higher minimum would move the same
padding into the top, eight times over. Sign-off's port budget for the bank
also holds every input minimum at 0 ps. The constraints are unchanged.

*Port budgets by interface.* An input budget is the latest arrival after the
mean clock arrival, and an output budget the time that the outside takes before
the next one. The budgets by interface (225 ps for the request, 400 to 450 ps
for the outputs) leave the bank less time than 150 ps, never more, so they
cannot spare setup repair. Timed on both ECO layouts with the SDC read after
extraction, they leave the worst setup where it was (+6.1 ps before, +7.1 ps
after, at ``cfg_invalidate``, whose budget stays 150 ps). The interfaces whose
budget changes keep at least +38.6 ps before (return data) and +10.1 ps after
(events).

What was not run or not met
---------------------------

- Every run used 4 threads. The recorded runs and CI use 8, and the layout
  depends on the thread count, so the 8-thread layout of this flow has not
  been built. The target check passes by 44 um2 (0.3 points), and between
  trials the tree stage moved by 20 to 50 um2 for changes elsewhere.
- The top was not rebuilt on this bank. The bank's abstract and views were
  written, but the top's latency target, its hold at the bank's input pins
  against the new views, its pin buffers and flat timing are unchecked.
- ``make ci`` was not run as one command, and the 8-thread layout that it
  builds was not built.
- Setup slack on the bank's port paths went to the spare-slack setting:
  ``cfg_invalidate`` keeps +7.1 ps and the L2 inputs +8.7 ps in a session that
  reads the SDC after extraction, where the ECO's own report, which reads it
  before, gives +12.0 ps, and sign-off +13.9 ps. Flat timing, which counts the
  ports from the top's registers, was not run.
- The register arrivals spread 10 to 17 ps wider. The port registers stay
  within 20 ps of the mean, against 30 ps.
- The restitched chains add about 3.9 mm of QN to SI wire, and the hold buffers
  are cells that the platform bars to ease congestion. The overflow fell all
  the same, from 1,014 to 543 tracks.
- The listed miss of the bank's utilization (signoff/pending) and the README
  stay as they are until a run at the project's thread count confirms the
  figure.

At the project's thread count, and the top on this bank
-------------------------------------------------------

The flow with both patches on commit 18b3b2b, built at 8 threads as CI and ``make`` build
it, gives the same routed bank as trial 5: the target check reads 66.7% (3,473 um2 of
cells), the ECO +12.0 ps of setup and +11.1 ps of hold in the flow, and 543 tracks of
overflow. Its whole sign-off (``signoff run signoff/texture_bank.toml --record``) gives
SIGNOFF PASS: setup +13.9 ps (``cfg_invalidate``), hold +10.1 ps, static drop 4.78 mV and
power 55.28 mW.

The top built on that bank (top run 17) ends its ECO at +13.3 ps of setup and +8.0 ps of
hold in the flow, with 281 bank input pins and 92 register inputs buffered, 79,631 cells,
and 2,638 tracks of overflow after routing and 3,348 after the ECO (3,925 and 4,272 on run
16). Its whole sign-off passed DRC, LVS, power, electrical, crossings, corners and grid,
and failed slack by hold alone: -0.055 ps at one scan input in the hub
(u_hub.g_l2req_buffer[0].g_place[1].payload_q[7]/SI, from g_l2req_buffer[5]) in both modes
at the fast corner, 1 of 29,960 endpoints. The run was then stopped, with the clocks, sdc,
ir and levels checks not run, when the machine's disk filled. A CI trial of the same flow
failed on the scan fault planting, which looked for the entry gate by its LVT master after
the ECO had resized it (mended on main in commit 18b3b2b), and a second trial stopped when
the disk filled.

The same flow with the top ECO's end margin raised from 8 to 12 ps (top run 18, not
committed) buffers 1,072 register inputs and ends at +13.3 ps of setup and +10.2 ps of hold
in the flow, with 80,612 cells. ``signoff run --only slack`` passes all 36 items on it, with
setup +1.9 ps and hold +1.0 ps, which leaves little for flat timing. No whole run, flat
timing or CI trial was made of it. The next step is a whole sign-off of both levels on
that flow, with the setup of the L2 request buffer paths won back first.
