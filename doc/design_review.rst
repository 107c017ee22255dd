Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and read only the requirements and the plan. A second reading of the
plan against the requirements added cases R2-1 to R2-6. Each row gives the
failing case, its severity, what the design does about it and the test or
run that covers it. Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Block addresses in 8-byte units put BC2, BC3 and BC5 blocks (16-byte
       aligned) on the even banks only, capping them at 2.0 lines a cycle.
     - high
     - ``addr`` counts blocks of the request's own format, so every format
       spreads over all eight banks.
     - slot model per format (Throughput); bench ``formats``
   * - DR-2
     - From a cold start, misses reach a bank faster than fills return. The
       17th distinct miss found no entry, record or unpinned way, and an
       accepted request cannot be refused. A 4 KB-stride column walk pins
       all four ways of a set.
     - high
     - ``req_hold`` with a reserve derived from the hold loop (6, see R2-1);
       a miss in a fully pinned set takes an entry with no victim and waits
       for a way.
     - bench ``cold``; bank assertions on allocation; Murphi bank model
   * - DR-3
     - The L1 could not see a closed slot, and a ready that checks the bank
       is a pin-to-pin path; a registered ready without the check accepts a
       request for the wrong bank.
     - high
     - ``smK_req_open`` announces each slot one slot ahead; the station
       checks the bank bits in the first cycle and registers ready for the
       second.
     - bench ``rules``; no SM-input to SM-output path in the timing report
   * - DR-4
     - A core reset alone left L2 requests in flight whose returns landed in
       reused entries, and restarted the credits out of step with the
       partners.
     - high
     - ``rst_n`` also resets the L1 interfaces and the cluster's L2 port;
       every credit counter starts at its agreed depth on both sides; slots
       stay closed until the reset has reached every station.
     - bench ``reset_core``
   * - DR-5
     - Throughput depends on the L2 round trip, which the plan never stated.
     - medium
     - The Interface states 150 cycles; the bench's L2 model uses it; the
       slot model sweeps it from 100 to 400 cycles.
     - slot model sweep (Throughput); bench ``workload``
   * - DR-6
     - One decoder beside 84 um macros in a 91 um bank forced about 540
       wires through a 7 um band.
     - medium
     - Data macros face each other in pairs across two pin channels, each
       with half of the decoder and half of the beat mux.
     - bank floorplan, congestion after global route (runs)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A reserve of 3 misses the announcement: slots already announced
       when the hold arrives bring 5 or more requests against 3 entries.
     - high
     - The reserve is derived from the whole loop, announcement included:
       6 slots (Plan, Hold reserve).
     - bench ``cold``; bank assertion; Murphi bank model with the reserve
       one smaller fails
   * - R2-2
     - Invalidate cleared only the valid bits. A fetch in flight then served
       requests made after the invalidate and wrote its old line as valid.
     - high
     - An invalidate marks every active entry; a marked entry takes no new
       waiter and leaves its line invalid.
     - bench ``invalidate``; Murphi message model
   * - R2-3
     - Fill returns in unused slots took no return credit, so two blocks
       could arrive for one place in the L1's buffer.
     - high
     - Every opened or forced slot reserves a credit and carries
       ``slot_permit`` to the bank; a fill needs it; an empty return
       position gives the credit back.
     - bench ``starve``; bank assertion
   * - R2-4
     - Eight L2 credits over a cross-chip credit loop sustain only 0.2
       returns a cycle.
     - high
     - 16 return-buffer entries and credits against an agreed loop of at
       most 40 cycles (Interface, L2 request and return).
     - slot model credit sweep; bench L2 model with 16-cycle flights
   * - R2-5
     - A request to a filled line whose waiters still drain was both a hit
       and a merge, and the merge took well over 14 cycles.
     - high
     - A tag hit wins over a miss-table match; an entry takes no waiter
       once its tag is written.
     - bench ``merge``; Murphi bank model
   * - R2-6
     - Spending the spare latency cycles lowers throughput at a fixed L1
       depth, below 3.2 lines a cycle at 16 pending requests.
     - medium
     - The L1 depth is set from the slot model at the 14-cycle hit: 24
       pending requests.
     - slot model latency sweep (Throughput)

Changes after the review
------------------------

Three faults were found by the models and the testbench after the plan
was fixed. Each changed the architecture, so each is reviewed here in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - A bank on hold sees only slots closed without a return credit. Its
       fill returns can never leave, its entries never free and the hold
       never falls: a cold start deadlocks.
     - high
     - A slot closed for the hold still takes a credit when one is free,
       and a fill return that has waited through two slots of its pair,
       open or closed, takes the next one.
     - slot model (no deadlock); Murphi models, the variant without the
       permit fails; bench ``cold``
   * - C-2
     - With a hold reserve of 6, only 10 of the 16 miss entries are usable,
       and each was held until its last fill return had left, about 200
       cycles: the texture walk gave 3.05 to 3.17 lines a cycle.
     - high
     - An entry is freed once its last waiter is in a fill buffer; the line
       stays pinned by the buffers and by fill returns in flight.
     - bench ``workload`` on the texture walk of the throughput note
       (3.310 lines a cycle, mean of six walks, commit 5cd32ef); bench
       ``replacement`` (pinning by waiting fills); bank assertion that no
       fill reads a line chosen as a victim after its push
   * - C-3
     - An SM with one credit handed it to the same unused slot in every
       rotation, because the credit loop is as long as the rotation; its
       waiting fill returns never left.
     - medium
     - A station keeps one credit for every bank with a fill return waiting
       for its SM, and opens slots only with credits beyond those.
     - bench ``starve`` (every SM that holds its credits must fill all 12
       places)

Clock entry, supply grid and outline
------------------------------------

Five more cases concern the physical plan after the top's first sign-off
run and the clock trials. None of them changes the RTL. Where no run
covers a case yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - With ``clk`` at the middle of the north edge, the route to the
       farthest bank's ``clk`` pin is about 560 um, not 420 um, which puts
       the top's registers near 520 ps. The L2 inputs already land in
       registers at their pins, yet at 667 ps in run clock-trial-2 the L2
       ready input missed setup by 48 ps with six hold buffers on it. A minimum
       input delay of 0 needs those buffers at any latency, and the window
       in which both setup and hold are met opens only at about 450 ps.
     - high
     - The window is derived in the plan, with its hold side, for the L2
       inputs as well as the SM inputs, and the latency target of 450 ps
       is set from the narrowest window (Plan, Clock latency).
     - open: the top's registers lie near 500 ps (slow), over the 450 ps
       target. The L2 return inputs are the ends whose hold the routed ECO
       cannot raise without their setup, as the window foretold. The ECO
       buffers the bank inputs and register inputs left under their hold
       margins, and top run 16 passes sign-off's slack (setup +6.2 ps,
       hold +4.5 ps) and flat timing (+6.1 and +4.0 ps) at that latency;
       run 19 passes both with +1.9 (+1.8 flat) and +1.0 ps
       (runs/top-closure.rst)
   * - CR-2
     - Sign-off gives the static drop as a share of the typical 0.70 V
       (34.6 mV reads as 4.94%), while the limits hold at 0.63 V. A bank at
       1% and a top grid at 2% of 0.70 V add up to 21 mV, which is 3.3% of
       0.63 V. The top's own cells at the west edge drop 2.35% as well.
     - high
     - The own IR-split check judges
       millivolts, against 6.3 mV in the bank, 12.6 mV in the top grid and
       18.9 mV in all (``make check-ir-split``, seen to fail on four
       planted reports). The plan sizes the grid over the whole die (Power
       grid), and the integration notes give the current of each M9 strap.
     - closed on top run 16: the grid is completed after placement with
       wider M6 straps and M7 every 3.6 um across each bank's middle band,
       and VSS straps at the spine's south edge and the east edge.
       Sign-off reads 11.2 mV (VDD) and 10.3 mV (VSS) in the top grid,
       and the own IR split passes with sums of 15.9 and 15.1 mV against
       18.9 mV (runs/top-closure.rst; Plan, Power grid)
   * - CR-3
     - The plan would have stated that the ``clk`` pin is agreed with the
       cluster's clock owner. No such agreement exists, and the pin order
       itself is not yet accepted by its owners.
     - high
     - The north-edge pin is proposed with the pin order, which is issued
       for agreement. The figures with ``clk`` on the east edge stay
       recorded.
     - open: the Pin order document shows ``clk`` in the middle of the
       north edge with the owners' checks, and the integration notes say
       that it is issued for agreement; no owner has accepted it
   * - CR-4
     - The SLVT bank tree cost the bank's ECO 7.5 ps in run clock-trial-1
       (+5.5 to -2.0 ps), so the +9.6 ps of the bank's sign-off at commit
       27c7a9a would fall to about +2 ps. The
       two levels' trees also scale differently between corners (fast over
       slow 0.67 in the bank and 0.73 at the top), so padding that balances
       them at the slow corner leaves 12.6 ps between them at the fast
       corner, against hold.
     - low
     - One SLVT cell family at both levels. The trees are balanced at the
       fast corner for hold and setup is checked at the slow one, and the
       bank's ECO wins back its margin. The flow scripts now build the
       trees this way.
     - closed for the bank: with the flow's estimates read from the
       extraction rules (commit a78b36e) the bank's ECO ends at +6.1 ps in
       its own extraction, and its whole sign-off gives SIGNOFF PASS at
       +11.1 ps setup and +7.1 ps hold (runs/top-closure.rst, Bank with
       the rules' estimates); flat timing on these trees is in the same
       record
   * - CR-5
     - Widening the bank inside the die is limited to about 9 um by the pin
       groups of SM1 and SM2 above the hub. Reaching 63% on the routed bank
       would take 16.6 um and put SM1's request pins over a bank.
     - low
     - The bank's outline stays frozen. The utilization miss is worked
       down by reducing the growth from synthesis to routing, or stays
       listed.
     - closed on run 19 (commit 34b1fd9): with the SRAMs' clocks fed
       higher up the bank's tree, the kit's hold buffers, the chains
       regrouped by clock leaf and slack given back for area, the routed
       ECO layout of the bank is at 66.7% in the own target check, in the
       frozen outline, and the bank's whole sign-off gives SIGNOFF PASS
       (runs/bank-utilization.rst; runs/top-closure.rst, Run 19)
