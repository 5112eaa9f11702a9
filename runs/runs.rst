Runs
====

One row per run of the flow that decided something. Timing is at the slow
corner in ``func``. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - synth_1
     - 8d9f28d
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 7,660
     - synth_1_numregs.rst
   * - place_1
     - 65e5ef2
     - global placement (failed in legalisation)
     - -1.1 (placer's estimate)
     - not read
     - not timed
     - not routed
     - not routed
     - not read
     - place_2.rst
   * - place_2
     - 7ee24a7
     - detailed placement
     - +0.027
     - 0.0
     - not timed
     - not routed
     - not routed
     - 7,230 (synthesis)
     - place_2.rst
   * - place_3
     - 46ee00a
     - detailed placement
     - +0.003
     - 0.0
     - not timed
     - not routed
     - not routed
     - not read
     - place_3.rst
   * - cts_1
     - 46ee00a (trial stages not committed)
     - global route (not converged)
     - -0.026
     - not read
     - -0.008 (fast)
     - extra iterations, not finished
     - not routed
     - not read
     - cts_1.rst
   * - route_1
     - cbbc038
     - GDS, whole signoff run
     - -0.167 (signoff; -0.061 at global route)
     - -2.254
     - +0.001 (FF)
     - 0 (global route)
     - 2,257 router violations, 59 markers beyond stock
     - 7,766
     - route_1.rst
   * - place_4
     - bd0c806
     - detailed placement (runs A to E at global placement)
     - +0.041
     - 0.0
     - not timed
     - not routed
     - not routed
     - 7,660 with scan (floorplan)
     - place_4.rst
   * - route_2
     - bd0c806
     - detailed route (stopped at iteration 11)
     - -0.036 (global route)
     - not read
     - -0.003 (FF, global route)
     - 0 (global route)
     - 1,012 router violations (iteration 11)
     - not read
     - route_2.rst
   * - route_3
     - b807ba0 (ECO at 62c7e1b)
     - final layout, GDS, views; signoff stopped at 7 min (broken chain tails)
     - +0.014 (flow, extracted)
     - 0.0
     - +0.006 (FF, flow, extracted)
     - 0 (global route)
     - 0 router violations (iteration 19)
     - not read
     - route_3.rst
   * - route_4
     - e02afcf
     - GDS, views, whole signoff run: SIGNOFF OPEN (27 passed, clocks open)
     - +0.021 (signoff)
     - 0.0
     - +0.007 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 13), DRC and LVS pass
     - 8,327
     - route_4.rst
   * - route_5
     - 95f714c
     - final layout, GDS, views, whole signoff run: all 28 checks pass; the run failed only on the stale pending row for clocks
     - +0.008 (signoff)
     - 0.0
     - +0.005 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 14), DRC and LVS pass
     - 8,328
     - route_5.rst
   * - route_6
     - 364e5d2 (tree rule only)
     - final layout, GDS, whole signoff run: 28 passed, electrical failed (slew 327.0 ps against 320 ps on 12 pins)
     - +0.015 (signoff)
     - 0.0
     - +0.009 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 13), DRC and LVS pass
     - 8,296
     - route_6.rst
   * - release 1.0, attempt 1
     - 015be9c
     - clean checkout, make signoff (1 h 57 min): 28 passed, electrical failed (slew 321.5 ps against 320 ps on 8 pins)
     - +0.009 (signoff)
     - 0.0
     - +0.007 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 17), DRC and LVS pass
     - 8,328
     - release_1_0.rst
   * - route_7
     - 364e5d2
     - final layout, GDS, views, whole signoff run: SIGNOFF PASS (29 passed)
     - +0.035 (signoff)
     - 0.0
     - +0.007 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 15), DRC and LVS pass
     - 8,309
     - route_7.rst
   * - release 1.0, attempt 2
     - 364e5d2 (record at 1512e9d)
     - clean checkout, make signoff (1 h 49 min), record, then signoff run --release: SIGNOFF PASS (29 passed)
     - +0.038 (signoff)
     - 0.0
     - +0.008 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 12), DRC and LVS pass
     - 8,309
     - release_1_0.rst
   * - route_8
     - bfa294d
     - from route_7's placement: tree, global and detailed route, GDS, views, whole signoff run: SIGNOFF PASS (29 passed); own clock groups pass
     - +0.032 (signoff)
     - 0.0
     - +0.008 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 22), DRC and LVS pass
     - 8,301
     - route_8.rst
   * - release 1.1
     - bfa294d
     - clean checkout, make signoff (1 h 47 min), then signoff run --release: SIGNOFF PASS (29 passed)
     - +0.034 (signoff)
     - 0.0
     - +0.008 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 15), DRC and LVS pass
     - 8,301
     - release_1_1.rst
   * - place_5, trials t1 to t9
     - bfa294d with trial scripts (not committed)
     - global placement and legalisation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - place_5.rst
   * - place_5, first flow run
     - a966f39
     - tree stage (stopped, EST-0104)
     - -0.015 (placement)
     - -0.219 (placement)
     - not timed
     - not routed
     - not routed
     - not read
     - place_5.rst
   * - place_5, second flow run
     - 33ffa1b
     - tree stage (stopped, EST-0104)
     - +0.025 (placement)
     - 0.0
     - not timed
     - not routed
     - not routed
     - not read
     - place_5.rst
   * - place_5, third flow run
     - c3215b8
     - detailed route (stopped: no buffer ahead of the SRAM clocks)
     - +0.018 (global route)
     - 0.0
     - +0.011 (FF, global route)
     - 0 (global route)
     - not finished
     - not read
     - place_5.rst
   * - route_9
     - 22ee4e9 (placement from the clean run of c3215b8)
     - detailed route (stopped after iteration 5)
     - +0.018 (global route)
     - 0.0
     - +0.011 (FF, global route)
     - 0 (global route)
     - 11,096 router violations (iteration 5)
     - not read
     - place_5.rst
   * - place_6, G0 to G2
     - 22ee4e9 with trial scripts (not committed), from the tree stage of its clean run
     - global route (stopped, overflow left after 27 to 39 extra iterations)
     - not timed
     - not timed
     - not timed
     - overflow left (stopped)
     - not routed
     - not read
     - place_6.rst
   * - place_6, S1 and S2
     - 0d4276c with trial scripts (not committed)
     - S1 global placement (diverged), S2 repair after placement (stopped)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - place_6.rst
   * - place_6, T1
     - e90dc3e's floorplan and placement scripts, from the RTL
     - detailed route (stopped in iteration 7)
     - +0.027 (global route)
     - 0.0
     - +0.014 (FF, global route)
     - 0 (global route)
     - 1,541 router violations (iteration 6)
     - not read
     - place_6.rst
   * - release 1.2, third attempt
     - e90dc3e
     - clean checkout, make signoff: detailed route (stopped in iteration 15)
     - +0.027 (global route)
     - 0.0
     - +0.014 (FF, global route)
     - 0 (global route)
     - 520 router violations (iteration 14)
     - not read
     - place_6.rst
   * - place_6, T2
     - e90dc3e's tree stage with a trial global-route script (not committed)
     - detailed route (stopped in iteration 8)
     - +0.028 (global route)
     - 0.0
     - +0.015 (FF, global route)
     - 0 (global route)
     - 2,289 router violations (iteration 7)
     - not read
     - place_6.rst
   * - release 1.2, third attempt resumed
     - e90dc3e
     - the same clean checkout and build folder, make signoff again from detailed routing: detailed route (stopped in iteration 18)
     - +0.027 (global route)
     - 0.0
     - +0.014 (FF, global route)
     - 0 (global route)
     - 2,329 router violations (iteration 17; 456 after iteration 16)
     - not read
     - place_7.rst
   * - place_7, B1
     - e90dc3e with the register file's strips at 55% (trial commit, not merged), from the RTL
     - global route (stopped)
     - -0.043 (global route)
     - not read
     - +0.008 (FF, global route)
     - 0 (global route)
     - not routed
     - not read
     - place_7.rst
   * - place_7, B2
     - e90dc3e with the west strip at 50% (trial commit, not merged), from the RTL
     - detailed route (stopped in iteration 4; started again from global route: done)
     - -0.019 (global route)
     - not read
     - +0.013 (FF, global route)
     - 0 (global route)
     - 0 router violations (iteration 30)
     - not read
     - place_7.rst
   * - place_7, W
     - e90dc3e with the west strip stacked by unit (trial commit, not merged), from the RTL
     - detailed route (stopped in iteration 2)
     - +0.043 (global route)
     - not read
     - +0.015 (FF, global route)
     - 0 (global route)
     - 37,647 router violations (iteration 1)
     - not read
     - place_7.rst
   * - place_7, WE
     - e90dc3e with both side strips stacked by unit (trial commit, not merged), from the RTL
     - global route (stopped)
     - -0.006 (global route)
     - not read
     - +0.015 (FF, global route)
     - 0 (global route)
     - not routed
     - not read
     - place_7.rst
   * - place_7, P
     - release 1.2 third attempt's repaired placement, padded select cells (trial script, not committed)
     - detailed placement
     - +0.020 (placement)
     - 0.0
     - not timed
     - not routed
     - not routed
     - not read
     - place_7.rst
   * - release 1.2 (place_7, B2RU)
     - 4dbea14
     - clean checkout, make signoff (2 h 5 min), then signoff run --release: SIGNOFF PASS (29 passed)
     - +0.030 (signoff)
     - 0.0
     - +0.004 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 16), DRC and LVS pass
     - 8,343
     - release_1_2.rst
   * - place_7, B1RU
     - B1 with the same two changes (trial commit, not merged), clean checkout, make signoff
     - detailed route (stopped in iteration 3)
     - +0.031 (global route)
     - 0.0
     - +0.013 (FF, global route)
     - 0 (global route)
     - 12,822 router violations (iteration 2)
     - not read
     - place_7.rst
   * - release 1.3
     - 59d6019 (layout), 51f5340 (record and release)
     - clean checkout, make signoff (2 h 9 min), then make signoff with --record and signoff run --release: SIGNOFF PASS (29 passed)
     - +0.019 (signoff)
     - 0.0
     - +0.003 (FF, signoff)
     - 0 (global route)
     - 0 router violations (iteration 32), DRC and LVS pass
     - 8,333
     - release_1_3.rst

Bench runs
----------

- bench_1.rst: the check of the AHB wait states of core-range accesses
  (``a0277b1``), its counts in each run, and the inputs it was seen to fail on.
