CI in a clean clone
===================

``bash .ci/run`` was run in a fresh clone with an empty HOME and an empty
build folder, as CI runs it, three times while the flow changed.

* Commit 9619e50: 26 minutes. The bank's pending row for mutants had gone
  stale (the bank caught 28 of 30) and failed the bench run; the top's
  synthesis stopped because its reports folder did not exist in a clean
  build.
* Commit 810b65d: 21 minutes to the failures. The top's early sign-off
  crashed on a missing file while another sign-off run used the machine,
  and passed when run again alone; the floorplan check found no routing
  layers in the top's scripts; the top's equivalence check failed on the
  banks' scan_in pins, which the chains' end flops feed only in shift mode.
  Each was fixed: early runs now follow the bench runs, the top's placement
  sets its routing layers, and the check wires the banks' scan_in as the
  RTL does (then EQUIVALENT in 54 s).

The last commit was not run through the whole CI again; its changes after
810b65d are the equivalence settings, the pending list, the order of the
early runs and the assertions' reset wait.

* Commit 044988d: ``bash .ci/run`` in a fresh clone with an empty HOME
  passed in 38 minutes (8 threads, two jobs). It now carries both levels
  through detailed routing, the bank's ECO and both GDS files, the scan
  shift through all 37 chains of the routed top and all four of the
  bank, the four-state reset runs with their faults, and the equivalence
  of the ECO bank and the routed top. Its routed top gave the same figures
  as the recorded run (setup -121.0 ps, hold +5.9 ps, 108,475 cells, 0
  router violations), since the flow repeats exactly at one thread count.


* Commit 04d5729, with the pending list after the top's whole sign-off
  run: passed in 37 minutes in a fresh clone with an empty HOME, with the
  same routed top (setup -121.0 ps, hold +5.9 ps, 108,475 cells). The
  commits after it change only records.

* Commit fa25a8e, with the extraction rules' estimates at both levels, the outer SMs'
  stations in the hub's outer parts and the new grid: ``bash .ci/run`` in a fresh clone
  with an empty HOME (``env -i``) passed in 19 min 30 s on 15 cores, beside two sign-off
  runs. Its routed levels repeated the recorded runs exactly: bank +6.1 ps setup, +11.1 ps
  hold, 26,970 cells, 1,014 tracks; top (run 11) +17.5 ps, +4.7 ps, 76,197 cells, 3,333
  tracks. Both equivalence checks ended EQUIVALENT, the scan shift passed through every
  chain, and each planted fault of the reset, floorplan and scan checks was caught.

* Commit cd173a4, the ECO of run 12 (the bank input pins' hold buffers): ``bash .ci/run``
  in a fresh clone of the same tree with an empty HOME (``env -i``) passed in 18 minutes
  beside two sign-off runs. The routed top repeated run 12 exactly (96 pin
  buffers, +17.5 ps, +4.7 ps, 3,333 tracks), and the bank its recorded run.

* Commit 528b442, run 14 (the grid completed after placement, the east edge's strap and
  the bank pins under 26 ps of hold buffered) with the fill-register proofs: ``bash
  .ci/run`` in a fresh clone with an empty HOME (``env -i``) passed in 18 minutes beside
  the top's whole sign-off run. The routed top repeated run 14 exactly (588 pin buffers,
  +23.2 ps, +4.5 ps, 78,098 cells, 4,272 tracks) and the bank its recorded run. Both
  proofs passed and both of their planted faults failed, as they must.

* Commit 18b3b2b, run 16 (the register ends and the repair behind scan_en) with the scan
  fault planting that finds the entry gate by name: ``bash .ci/run`` in a fresh clone with
  an empty HOME (``env -i``) passed in 32 minutes beside the top's whole sign-off run. The
  routed top repeated run 16 exactly (+23.2 ps, +8.0 ps, 78,554 cells, 4,272 tracks) and the
  bank its recorded run.

* Commit a6abf35, the landed state (records, trial patches and the stage cell count on top
  of 18b3b2b): ``bash .ci/run`` in a fresh clone with an empty HOME (``env -i``) passed in
  23 minutes. The routed top repeated run 16 exactly (+23.2 ps, +8.0 ps, 78,554 cells,
  4,272 tracks).

* Commit 34b1fd9, run 19 (the bank's SRAM clocks fed higher up its tree, the kit's hold
  buffers, chains regrouped by clock leaf, and the top ECO's end margin at 12 ps):
  ``bash .ci/run`` in a fresh clone with an empty HOME (``env -i``) passed in 59 minutes
  (3,529 s), beside a clean ``make -k signoff`` of the same commit and three trial layout
  runs, with a load of up to 24 on 15 cores. The routed bank repeated its recorded run
  (+12.0 ps, +11.1 ps, 543 tracks) and the routed top repeated run 19 exactly (+13.3 ps,
  +10.2 ps, 80,612 cells); both ECO reports are equal line for line.

* Commit 6eb55dc, run 20 (the RTL mends, the new bench steps and the texture walk, the bank
  on its frozen outline and the top ECO's named resize): ``bash .ci/run`` in a fresh clone
  with an empty HOME (``env -i``) ran from 16:38 to 17:00, about 22 minutes, beside the
  top's timing checks and flat timing, and ended with no failed target (its exit status was
  not captured; the log has no make error and every check's pass line). Both routed levels
  repeated run 20 exactly: the ECO DEF files of the bank and the top are equal byte for
  byte to those of the main build.

* Commit cb64fc3 (the testbench's placed waiting-order rounds of ca94e90, and the records
  of the top's whole run on run 20): ``bash .ci/run`` in a fresh clone with an empty HOME
  (``env -i``) exited 0 in 1,486 s (about 25 minutes), beside the sign-off's function checks
  of both levels. The bank's mutants were 28 of 30 there too. Both routed levels repeated
  run 20 exactly: the ECO DEF files of the bank and the top are equal byte for byte to
  those of the main build.

* Commit 467535f, run 22 (the bench's steps for the freed-way retry and the held fill
  return, and the top ECO that takes six hold buffers out of the l2_req_data outputs and
  gives 4,073 SLVT cells their LVT twins): ``bash .ci/run`` in a fresh clone with an empty
  HOME (``env -i``) exited 0 in 1,442 s (24 minutes), beside the bank's whole sign-off for
  its first 12 minutes. Both routed levels repeated the main build byte for byte (ECO
  DEF files equal). The top's equivalence proof passed on the ECO netlist, and the
  scan shift passed through all 37 chains of the top; the bank's mutants were 28 of 30.

* Commit ff0fc94, the records of run 22 on top of 467535f: ``bash .ci/run`` in a fresh
  clone with an empty HOME (``env -i``) exited 0 in 1,756 s (29 minutes), alone on the
  machine. The routed top's ECO DEF equals the main build's byte for byte.

* Commit 6038177, run 23 (the L2 port's return order of 7c10eb9, the top ECO without named
  cells of 8582e23, and the records): ``bash .ci/run`` in a fresh clone with an empty HOME
  (``env -i``) exited 0 in 1,353 s (23 minutes), alone on the machine. Both routed levels
  repeated the main build byte for byte (ECO DEF files equal). The top's equivalence proof
  passed on the ECO netlist, the scan shift passed through all 37 chains of the top, and
  the bank's mutants were 28 of 30.
