Top: whole sign-off run
=======================

``signoff run signoff/texture_cache.toml -j 13 --record`` ran in full on
the routed top of commit 649ae4a (the layout of runs/top-route.rst, with
the bank's ECO layout in its eight places), beside trial runs of up to
eight threads, most of them at low priority. It took 4 h 13 min of wall time; its
largest process held 37.7 GB. Its figures are in runs/signoff.csv.

Excerpt of its summary (notes shortened):

::

    PASS  lock, size, structure, design, bench, equiv, coverage, rtl,
          crossings, gatesim, mutants, placement, grid, macros, lvs,
          parasitics, corners, exceptions, clocks, constrained, sdc,
          routing, levels, goals
    FAIL  power        4 of 5 items passed
          fail pending/*: nothing fails under the pending row texture_cache:power: remove the row
    FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row texture_cache:drc: remove the row
          note: the deck ran on 495 of the die's 2475 windows; --seed draws others
          note: 295012 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.9373 % (at most 2), 34.6 mV at u_bank3 (890.507, 164.962)
          fail drop/VSS: 5.1697 % (at most 2), 36.2 mV at u_bank4 (76.123, 82.437)
          note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
    OPEN  electrical   3 of 13 items passed
          fail slew/func/SS: 26 pins over; worst u_bank0/scan_in[1] 4.578 ns (at most 0.3199)
          fail capacitance/shift/SS: 16 pins over; worst scan_entry_gate_1/Y 165.7 fF (at most 92.16)
          fail port_buffers: 20 ports meet logic with no buffer or pad between: apb_paddr[10], ...
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.13485 ns (at least 0), sm1_req_data[2] to g_sm[1].u_station.ready_q$_DFF_P_/D;
               799 of 29965 endpoints miss, by 27.49 ns in all
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row texture_cache:record: remove the row
    figures: ... power_mw=531.64 period_ns=0.69 setup_slack_ns=-0.13485 hold_slack_ns=0.005609 timed_endpoints=64630
    SIGNOFF FAIL texture_cache (not signed off): 24 passed; failed: power, drc, record; open: ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults

The three checks that failed did so only on rows of the pending list that
had been written before the run, for items that the earlier partial runs
had not read (power, DRC and the record). Nothing failed under them, so
the rows are removed; with the list as it now stands, the same results
give SIGNOFF OPEN. The electrical (slew at 26, 20 and 20 pins at SS, TT and
FF in both modes, 16 load misses in the shift mode) and setup rows are
rewritten with this run's figures. The IR row now carries the drop
that the run read, and the port_buffers item, which no earlier run had
reached, is added to the electrical row.

What the run showed
-------------------

* DRC: on 495 sampled windows the counted markers all lie in rules that
  stock blocks break too (295,012 markers in 15 rules, drc/violations.txt),
  so the check passes. The V5 to V7 via-array rules that an earlier partial
  run showed are among those stock rules. The windows' own reports also
  hold markers of M4.W.5, M5.W.5, M6.W.5, GCUT.AUX.1, M2.A.1 and
  V1.M2.EN.2 (read in 72 of them), which sign-off did not count; whether
  they come from cutting the windows was not examined.
* Routing: the router's checker found markers in two of its tiles, which
  sign-off ran again in eight smaller tiles each; none stayed.
* IR: 4.94% on VDD and 5.17% on VSS against the top grid's 2%. The worst
  points are the nodes of banks 3 and 4; the top's own cells drop at most
  2.35%, at the west edge (ir/VDD.voltage.csv). With the bank's
  0.68%, the sum is 5.85% against 3% (``scripts/check_targets.py`` on this
  run's report; pending ``target-texture_cache-ir_drop``).
* Power: 531.6 mW, each bank counted with the 56.09 mW of its own run.
* Setup at the slow corner in the functional mode: -134.9 ps, against
  -121.0 ps in the flow's extraction and -154.9 ps in flat timing, on the
  same input port paths (runs/clock-latency-trial.rst).
* Hold: +5.6 ps; every other slack item (recovery, removal, gating, pulse
  width, both modes, three corners) passes.
