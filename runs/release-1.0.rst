Release 1.0
===========

Release 1.0 is commit 467f324. Its release run was one ``make signoff`` in
a fresh clone of that commit, with a clean environment (``env -i``, an empty
HOME, an empty build folder), as CI runs. It rebuilt both levels from the
RTL through the ECO stages and GDS, ran the sign-off command with
``--record`` on the bank and on the top, flat timing and the project's own
checks. Beside it, ``signoff run signoff/texture_bank.toml --release`` ran
on the same bank build, and ``make handoff`` wrote the hand-off views.

The flow repeated top run 11 exactly (76,197 cells, setup +17.5 ps and hold
+4.7 ps in the ECO stage, 3,333 tracks of derated overflow), and the bank
that of commit a78b36e.

Results
-------

=============================== ============= ======================================
run                             verdict       open or failed
=============================== ============= ======================================
bank, whole sign-off            SIGNOFF PASS  none (26 checks pass)
bank, release bars              SIGNOFF PASS  none (27 checks pass)
top, whole sign-off             SIGNOFF OPEN  slack (hold), ir (26 checks pass)
flat timing                     open          -9.8 ps setup, -11.4 ps hold, listed
bank targets                    FAIL          utilization 68.9% against 63%, listed
top targets                     FAIL          top grid drop 3.15% against 2%, bank
                                              and top 3.84% against 3%, listed
IR split                        FAIL          22.1 and 20.0 mV in the top grid
                                              against 12.6 mV, listed
planted faults of the targets   pass          13 of 13 caught
planted faults of the IR split  pass          4 of 4 caught
scan shift, both levels         pass          4 bank chains, 37 top chains, two
                                              seeds; planted faults 3 and 1 caught
four-state reset runs           pass          top and bank; the runs without reset
                                              fail, as they must
equivalence, bank and top       pass          EQUIVALENT on the ECO netlists
hand-off views                  pass          ``make handoff`` ends with its manifest
=============================== ============= ======================================

The top's summary (notes shortened)::

    PASS  size, design, structure, bench, equiv, rtl, coverage, gatesim, mutants,
          grid, lvs, crossings, drc, macros, electrical, parasitics, corners,
          power, exceptions, clocks, constrained, sdc, placement, routing,
          levels, goals
    OPEN  slack  34 of 36 items passed
          fail hold/func/FF: -0.000569 ns, g_bank[7].u_station.req_addr_q[24]$_DFF_P_/QN
               to u_bank7/req_addr[24]; 1 of 29960 endpoints miss
          fail hold/shift/FF: the same endpoint, 1 of 30034
    OPEN  ir     0 of 2 items passed
          fail drop/VDD: 3.1544 % (at most 2), 22.1 mV at u_bank7
          fail drop/VSS: 2.8579 % (at most 2), 20 mV at u_bank6
    SIGNOFF OPEN texture_cache (not signed off): 26 passed; open: ir, slack;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================== ================ ================
figure                      bank             top
=========================== ================ ================
setup slack, SS             +11.1 ps         +11.4 ps
hold slack, FF              +7.1 ps          -0.6 ps
power at TT                 55.98 mW         509.06 mW
static drop                 0.682% (4.77 mV) 3.15% (22.1 mV)
DRC                         0 violations     0 violations
clock latency, SS           193.2 ps (mean)  473.3 ps (mean)
cells                       26,970           76,197
=========================== ================ ================

The figures are those of the release-bar run's report (bank) and of
runs/signoff.csv, which the top's run recorded.
Power and drop rest on the SRAMs' typical-only views and are estimates.

What the run did not cover
--------------------------

* The clone stood outside the project's parent folder, so both sign-off
  runs found no locked limits to compare and gave the lock check as not
  applicable. ``signoff lock`` in the working tree, whose limits files are
  those of commit 467f324, passes.
* ``make signoff`` stops at the first failing step. It stopped at the bank's
  targets (utilization, a listed miss) after 171 minutes, so the top's
  targets, their planted faults, the IR split, the scan shift, the reset
  runs and the equivalence checks were run afterwards in the same checkout,
  each by its own command.
* The first attempt at that went through make, whose order-only sign-off
  prerequisites started the bank's sign-off again. It was stopped within
  seconds, but it had emptied the bank's sign-off folder. The bank's
  figures above come from the console summary of the release run and from
  runs/signoff.csv, and the top's targets and the IR split read the bank's
  report of the release-bar run, a whole run of the same build.
* Flat timing ran with the script of the release commit, which places the
  port budgets at the mean over every register, banks included. With the
  ports timed from the top sign-off's registers (commit dabd79b), the same
  layout passes setup and misses hold by 0.9 ps at the bank 7 pins that
  the top's sign-off also reads (runs/top-closure.rst).
* The run took 171 minutes to the bank's targets, of which the top's
  sign-off took 146.
