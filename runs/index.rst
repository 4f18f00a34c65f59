Runs
====

Each row is one run of the flow or of the bench that decided something. Runs
at placement have no routing figures yet. Timing is at the SS corner with
5% OCV, 30 ps setup uncertainty and ideal clocks, from the flow's own report
(``placed_report.txt``); hold before the clock tree is not meaningful and is
left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - S1
     - slice
     - synthesis, 32 profiles
     -
     -
     -
     -
     -
     - 24,764
     - `Slice size and POLICER_PROFILES <slice_size.rst>`_
   * - S2
     - slice
     - synthesis, 26 profiles
     -
     -
     -
     -
     -
     - 23,941
     - `Slice size and POLICER_PROFILES <slice_size.rst>`_
   * - P1
     - slice
     - detailed placement, 32 profiles
     - -159.9
     - -659
     -
     -
     -
     -
     - `First placements <first_placement.rst>`_
   * - P3
     - slice
     - detailed placement, 26 profiles
     - -143.1
     - -919
     -
     -
     -
     - 26,882
     - `First placements <first_placement.rst>`_
   * - P4
     - slice
     - detailed placement, 26 profiles, slot decision from S1
     - +7.5
     - 0
     -
     -
     -
     - 27,185
     - `First placements <first_placement.rst>`_
   * - P5
     - slice
     - detailed placement, flow of this commit
     - +17.3
     - 0
     -
     -
     -
     - 27,150
     - `First placements <first_placement.rst>`_
   * - T1
     - top
     - detailed placement
     - -2554.4
     - -2,489,434
     -
     -
     -
     - 44,541
     - `Top placement <top_placement.rst>`_
   * - T2
     - top
     - detailed placement, pins by row, port registers at their pins
     - -44.5
     - -73
     -
     -
     -
     - 31,858
     - `Top placement <top_placement.rst>`_
   * - B3
     - both
     - bench on the RTL, 10 of 10 runs pass
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - M1
     - top
     - mutants, 60% and 65%
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - M2
     - both
     - mutants, top 93% and 100%, slice 97% and 95%
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - M3
     - top
     - bench, coverage and mutants after the root-gate reset change: 93% and 100%, lines and branches 100%
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - T3
     - top
     - detailed placement, root gates on the registered reset, rst_n beside clk
     - +28.0
     - 0
     -
     -
     -
     - 30,738
     - `Top clock tree and routing <top_route.rst>`_
   * - C5
     - slice
     - clock tree, SRAM clock buffers, hold margin 6 ps
     - +11.3
     - 0
     - +6.0
     -
     -
     - 29,835
     - `Slice clock tree and routing <slice_route.rst>`_
   * - G2
     - slice
     - global route, M3 to M6 derated by a fifth
     - +8.0
     - 0
     - -17.2
     - 0
     -
     -
     - `Slice clock tree and routing <slice_route.rst>`_
   * - K5
     - top
     - clock tree on the slice views at global route
     - -55.0
     - -124
     - -164.2
     -
     -
     - 24,483
     - `Top clock tree and routing <top_route.rst>`_
   * - R1
     - slice
     - detailed route and final stage, GDS
     - -32.8
     - -87
     - -18.4
     - 0
     - 3
     - 49,831 with fill
     - `Slice clock tree and routing <slice_route.rst>`_
   * - V1
     - slice
     - sign-off run, 21 checks pass, 6 open
     - -32.8
     - -87
     - -18.4
     -
     - 3
     - 31,848
     - `Slice clock tree and routing <slice_route.rst>`_
   * - P-K5
     - both
     - power, selects and cell checks on R1 under K5
     -
     -
     -
     -
     -
     -
     - `Top clock tree and routing <top_route.rst>`_
   * - SC-K5
     - both
     - scan shift, 35 of 35 chains, on R1 under K5
     -
     -
     -
     -
     -
     -
     - `Top clock tree and routing <top_route.rst>`_
   * - V2
     - slice
     - sign-off run with the open items listed: SIGNOFF OPEN, 23 pass
     - -32.8
     - -87
     - -18.4
     -
     - 3
     - 31,848
     - `Slice clock tree and routing <slice_route.rst>`_
   * - R2
     - top
     - global and detailed route, final stage, GDS
     - -344.3
     - -7,587
     - -342.6
     - 0
     - 1
     - 171,085 with fill
     - `Top clock tree and routing <top_route.rst>`_
   * - V3
     - top
     - sign-off run: 16 checks pass, 9 fail, now in signoff/pending
     - -344.3
     -
     - -292.9
     -
     - 1
     -
     - `Top clock tree and routing <top_route.rst>`_
   * - V5
     - top
     - sign-off run with the open items listed; DRC and mutants unfinished, no verdict
     - -344.3
     -
     - -292.9
     -
     - 1
     -
     - `Top clock tree and routing <top_route.rst>`_
   * - V6
     - slice
     - sign-off run of R1 with SRAMs at their specified power (17.06 mW), recorded
     - -32.8
     - -87
     - -18.4
     -
     - 3
     - 31,848
     - `Top second pass <top_second_pass.rst>`_
   * - T4
     - top
     - detailed placement, edge strips fenced for global placement
     - -174.0
     -
     -
     -
     -
     - 29,276
     - `Top second pass <top_second_pass.rst>`_
   * - K6
     - top
     - clock tree and repair, hold repair at 5% of the cells
     - -257.3
     - -6,362
     - -182.5
     -
     -
     - 23,599
     - `Top second pass <top_second_pass.rst>`_
   * - K7
     - top
     - clock tree with early leaves trimmed, hold repair at 12%
     - -257.3
     - -6,623
     - -182.5
     -
     -
     - 25,838
     - `Top second pass <top_second_pass.rst>`_
   * - G3
     - top
     - global route, 60 congestion rounds, no repair
     - -846.6
     - -100,016
     - -324.3
     - 0
     -
     - 25,838
     - `Top second pass <top_second_pass.rst>`_
   * - R3
     - top
     - detailed route and final stage, GDS
     - -955.1
     - -100,966
     - -300.1
     - 0
     - 4
     - 172,376 with fill
     - `Top second pass <top_second_pass.rst>`_
   * - P-R3
     - both
     - power, selects and cell checks on R3 over R1
     -
     -
     -
     -
     -
     -
     - `Top second pass <top_second_pass.rst>`_
   * - SC-R3
     - both
     - scan shift, 35 of 35 chains, on R3 over R1
     -
     -
     -
     -
     -
     -
     - `Top second pass <top_second_pass.rst>`_
   * - FT-R3
     - both
     - flat timing of R3 over R1, both modes, slow and fast
     - -955.1
     - -148,480
     - -300.1
     -
     -
     -
     - `Top second pass <top_second_pass.rst>`_
   * - V7
     - top
     - sign-off run of R3, every check; FAIL on pending rows that no longer matched; recorded
     - -955.1
     -
     - -300.1
     -
     - 4
     -
     - `Top second pass <top_second_pass.rst>`_
   * - V8
     - top
     - sign-off run of R3 with the pending rows up to date: SIGNOFF OPEN, 24 pass
     - -955.1
     -
     - -300.1
     -
     - 4
     -
     - `Top second pass <top_second_pass.rst>`_
   * - S3
     - top
     - synthesis, SSID table in four row copies
     -
     -
     -
     -
     -
     - 15,245
     - `SSID table in row copies <ssid_table.rst>`_
   * - B4
     - both
     - bench on the RTL, 11 of 11 runs pass, run ``ssid`` added
     -
     -
     -
     -
     -
     -
     - `SSID table in row copies <ssid_table.rst>`_
   * - M4
     - top
     - mutants with the SSID table in row copies: 93% and 100%
     -
     -
     -
     -
     -
     -
     - `SSID table in row copies <ssid_table.rst>`_
   * - W-R3
     - both
     - power, selects and static IR of the three workloads and of 1.25 x full load on R3 over R1
     -
     -
     -
     -
     -
     -
     - `Workload power and static IR <workload_power.rst>`_
   * - H1
     - both
     - hand-off views of R3 over R1, read back in both modes at three corners
     - -955.1
     -
     - -300.1
     -
     -
     -
     - `Hand-off <handoff.rst>`_
   * - FH-R3
     - both
     - flat hold at FF, functional mode, against the abstract (V8), with V8's port reference: -244.7 ps
     -
     -
     -
     -
     -
     -
     - `Flat hold at the fast corner <flat_hold.rst>`_
   * - S4
     - slice
     - synthesis, configuration read registered
     -
     -
     -
     -
     -
     -
     - `Closure, first pass <closure.rst>`_
   * - K8
     - slice
     - five clock trees from one placement, K8-E kept
     - 11.2
     - 0
     - 6.0
     -
     -
     - 30,059
     - `Closure, first pass <closure.rst>`_
   * - G4
     - slice
     - global route
     - -5.7
     - -5.7
     - 5.5
     - 0
     -
     - 30,833
     - `Closure, first pass <closure.rst>`_
   * - R4
     - slice
     - detailed route to GDS
     - -34.1
     - -102.3
     - 0.1
     - 0
     - 0
     - 48,964
     - `Closure, first pass <closure.rst>`_
   * - T5-base, T5-A, T5-B
     - top
     - placement of the SSID table candidates
     - -174.0, -224.6, -92.2
     -
     -
     -
     -
     - 29,268, 29,703, 33,240
     - `SSID table in row copies <ssid_table.rst>`_
   * - G-R3
     - top
     - repair on the global routes of R3, stopped after 70 min
     -
     -
     -
     - 0
     -
     -
     - `Closure, first pass <closure.rst>`_
   * - T6
     - top
     - clock tree with the slice trunk; global route with 9 overflows
     - -262.7
     - -5,100
     - -160.3
     - 9
     -
     - 30,799
     - `Closure, first pass <closure.rst>`_
   * - GT-T6
     - top
     - clock gate taps on T6's tree, not kept
     - -251.7
     -
     - -143.4
     -
     -
     -
     - `Closure, first pass <closure.rst>`_
   * - T7
     - top
     - global route, outer edge straps 3.5 um from the slices
     - -583.8
     - -23,337
     - -282.3
     - 0
     -
     - 30,759
     - `Closure, first pass <closure.rst>`_
   * - T8
     - top
     - root gate enables on the trunk, taken back
     - -571.7
     - -7,159
     - -743.2
     -
     -
     - 30,755
     - `Closure, first pass <closure.rst>`_
   * - G5
     - slice
     - global route, two-cycle read, slew and hold margins
     - -1.6
     - -2.2
     - 14.6
     - 0
     -
     - 34,472
     - `Closure, second pass <closure_second.rst>`_
   * - T9
     - top
     - clock tree on G5's views; global route stopped with 5 overflows
     - -301.5
     - -4,985
     - -160.5
     - 5
     -
     - 30,947
     - `Closure, second pass <closure_second.rst>`_
   * - K10
     - slice
     - clock tree, SRAM taps one at a time, scan chains by clock branch
     - +15.7
     - 0
     - 15.0
     -
     -
     - 29,278
     - `Closure, third pass <closure_third.rst>`_
   * - G6
     - slice
     - global route with the flow's repair
     - +0.4
     - 0
     - 4.0
     - 0
     -
     - 30,793
     - `Closure, third pass <closure_third.rst>`_
   * - R5
     - slice
     - detailed route (25 minutes) and final stage, GDS
     - -18.1
     - -168
     - -5.3
     - 0
     - 0
     - 48,667 with fill
     - `Closure, third pass <closure_third.rst>`_
   * - E2
     - slice
     - ECO stage on R5, two rounds (E1 stopped on 14 shorts)
     - -24.5
     - -256
     - 10.0
     -
     - 0
     -
     - `Closure, third pass <closure_third.rst>`_
   * - T10
     - top
     - clock tree on G6's views, 4 threads; global route stopped
     - -246.4
     - -3,634
     - -59.7
     - 8
     -
     - 30,906
     - `Closure, third pass <closure_third.rst>`_
   * - T11
     - top
     - on R5's views from synthesis, bridge read in two cycles
     - -112.0
     - -1,440
     - -141.7
     -
     -
     - 31,702
     - `Closure, third pass <closure_third.rst>`_
   * - T12
     - top
     - T11 with the leaf split; global route without repair
     - -473.9
     - -16,186
     - -190.0
     - 0
     -
     - 31,644
     - `Closure, third pass <closure_third.rst>`_
   * - V11
     - slice
     - sign-off of E3, 24 checks pass, 4 fail (two on stale pending rows)
     - -24.5
     - -256
     - 10.0
     -
     - 0
     -
     - `Closure, third pass <closure_third.rst>`_
   * - V12
     - slice
     - sign-off of E3 with the pending rows of V11: SIGNOFF OPEN, 26 pass
     - -24.5
     - -256
     - 10.0
     -
     - 0
     -
     - `Closure, third pass <closure_third.rst>`_
   * - T12-R
     - top
     - T12's global route with the flow's repair, outside the committed flow; setup only (hold repair unfinished)
     - -119.9
     - -1,758
     -
     - 0
     -
     -
     - `Closure, third pass <closure_third.rst>`_
   * - T13
     - top
     - tree on R5's views, hold repair with delay cells
     - -111.4
     - -1,317
     - -51.9
     -
     -
     - 29,021
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T13-R
     - top
     - global route of T13 with the repair on the routes
     - -194.8
     - -1,762
     - -58.2
     - 0
     -
     - 30,687
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T14
     - top
     - tree on R6's views, delay cells and their trim
     - -115.3
     - -1,349
     - -54.1
     -
     -
     - 29,360
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T15
     - top
     - global route of T13 without repair, lowest clock layer M5
     - -629.9
     - -24,781
     - -251.5
     - 0
     -
     - 29,021
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T16
     - top
     - as T15 with the lowest clock layer M4 (same figures)
     - -629.9
     - -24,781
     - -251.5
     - 0
     -
     - 29,021
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - R6
     - slice
     - rebuild with the macro grid's halo at 0.5 um above and below; final
     - -28.6
     - -394
     - -0.0
     -
     - 0
     - 48,445
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - E4
     - slice
     - ECO of R5 with the threshold swap, stopped after round 1
     - -15.2
     - -169
     - 7.1
     -
     - 0
     -
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - E5
     - slice
     - ECO of R6, two rounds
     - -7.6
     - -17
     - 9.0
     -
     - 0
     -
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - E6
     - slice
     - ECO of R6, three rounds to 25 ps; stopped on DRT-1231 in round 2
     - -19.4
     - -86
     - 9.2
     -
     -
     -
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - R7
     - slice
     - rebuild with no macro halo above and below; final
     - -33.8
     - -435
     - 0.5
     -
     - 0
     - 48,363
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - E7
     - slice
     - ECO of R7, two rounds, clean
     - 5.2
     - 0
     - 0.3
     -
     - 0
     -
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - V13
     - slice
     - sign-off of E7: SIGNOFF PASS, 28 checks pass
     - 5.2
     - 0
     - 0.3
     -
     - 0
     -
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T17
     - top
     - global route of T13 on R7's views, clock nets on M5 to M7, no repair
     - -626.0
     - -24,134
     - -263.5
     - 0
     -
     - 29,021
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T18
     - top
     - as T17 with the clock layers of the floorplan (M4 and above)
     - -568.3
     - -25,807
     - -78.7
     - 0
     -
     - 29,021
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - T19
     - top
     - committed flow from synthesis on R7's views, to the tree
     - -139.8
     - -1,364
     - -76.1
     -
     -
     - 28,949
     - `Closure, fourth pass <closure_fourth.rst>`_
   * - X1
     - top
     - T19's placement, a clock head for each register region, to the tree
     - -156.4
     - -831
     - -14.3
     -
     -
     - 29,087
     - `Closure, fifth pass <closure_fifth.rst>`_
   * - X3
     - top
     - root gates and enable registers in fences of two cells: the placer stopped after one iteration
     - -3,193.5
     - -2,662,233
     - -41.6
     -
     -
     - 55,726
     - `Closure, fifth pass <closure_fifth.rst>`_
   * - X4
     - top
     - east-strip rule, root gates, enable and reset registers held through placement, regional heads, to the tree
     - -222.5
     - -3,084
     - 1.7
     -
     -
     - 29,045
     - `Closure, fifth pass <closure_fifth.rst>`_
   * - X5
     - top
     - T20's placement scripts with the hook that takes cells off the slices, to the tree
     - -104.8
     - -1,449
     - -34.5
     -
     -
     - 29,142
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - X6
     - top
     - a reset register of their own for the root gates, synthesis to the tree
     - -151.7
     - -498
     - -20.3
     -
     -
     - 29,098
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - X7
     - top
     - X6 with the gates' drain registers held beside them, to the tree
     - -92.6
     - -562
     - -8.9
     -
     -
     - 29,187
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - X8
     - top
     - X7 with a select in place of the drop-mark compare (taken back)
     - -256.8
     - -10,598
     - -66.4
     -
     -
     - 31,176
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - T22
     - top
     - X7's tree in the build folder, global route without repair
     - -655.4
     - -43,815
     - -105.7
     - 0
     -
     - 29,187
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - T23
     - top
     - T22's global route with repairs on placement estimates
     - -512.1
     - -9,605
     - 0.8
     - 0
     -
     - 30,498
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - X9
     - top
     - edge-strip cells out of the array before legalization, to the global route with repairs
     - -193.4
     - -1,806
     - 6.0
     - 0
     -
     - 29,864
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - X10
     - top
     - X9's tree, global route with up to three rounds of slew repair
     - -158.6
     - -1,672
     - 6.0
     - 0
     -
     - 29,865
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - R8
     - top
     - X9 in the build folder, detailed route and final (ECO not run)
     - -130.1
     - -1,881
     - -44.1
     - 0
     - 1
     - 29,864
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - S-R8
     - top
     - sign-off on R8's 6_final, routing, power, IR, slack, clocks and electrical only (partial)
     - -289.3
     - -2,091
     - -44.1
     -
     - 1
     -
     - `Closure, sixth pass <closure_sixth.rst>`_
   * - E8
     - top
     - ECO stage on R8's 6_final, one round, east clock head balanced (stopped on two routing violations left)
     - -130.1 before
     - -1,881 before
     - -44.1 before
     -
     - 2
     -
     - `Closure, seventh pass <closure_seventh.rst>`_
   * - S-E8
     - top
     - sign-off on E8's routed database, slack, clocks and electrical only (partial)
     - -302.8
     -
     - -59.2
     -
     -
     -
     - `Closure, seventh pass <closure_seventh.rst>`_
   * - X11
     - top
     - floorplan to global route (scratch), scan ends west, clock heads on the global routes
     - -304.9
     - -3,730
     - -1.8
     - 0
     -
     - 29,557
     - `Closure, seventh pass <closure_seventh.rst>`_
   * - R9
     - top
     - X11's detailed route, stopped with the session in round 53 of 64 (4 violations)
     -
     -
     -
     - 0
     - 4
     - 29,557
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - R10
     - top
     - X11's detailed route again, stopped in round 2 for X12
     -
     -
     -
     - 0
     -
     - 29,557
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - X12
     - top
     - synthesis to global route (scratch), blockages at the slices' west edges, slew limit on the slices' pins
     - -121.9
     - -2,080.8
     - -0.3
     - 0
     -
     - 30,684
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - R11
     - top
     - X12 routed, 40 rounds, and final (6_report on the extracted wires)
     - -147.1
     - -2,368.3
     - -86.5
     - 0
     - 5
     - 30,684
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - E11
     - top
     - ECO stage on R11 (make top-eco), crashed in the detailed router after a retry; nothing written
     - -147.1 before
     - -2,370.4 before
     - -86.5 before
     -
     -
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - S-R11
     - top
     - sign-off on R11's 6_final, layout and timing groups (partial)
     - -140.7
     -
     - -86.5
     -
     - 5
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - W-R8
     - both
     - workload power, selects and IR on R8 over E7 (make workload-summary)
     -
     -
     -
     -
     -
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - IR-V0 to IR-V5
     - top
     - grid trials on R8's placement, workload IR at 1.25 x full load
     -
     -
     -
     -
     -
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - S-IR13, S-IR14
     - slice
     - sign-off of E7, power and IR only, fed at the new grid's landings (partial)
     -
     -
     -
     -
     -
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - X13
     - top
     - floorplan to global route, M7 pairs of 0.288 um every 5.4 um at offset 1.0 (branch grid-m7)
     -
     -
     - -12.3 (tree)
     - 3
     -
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - X14
     - top
     - as X13 at offset 4.74, to global route and detailed route (40 rounds)
     - -58.3
     - -844.0
     - -5.9
     - 0
     - 1
     - 30,592
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - R12
     - top
     - X14 routed (40 rounds, 1 violation) and final (6_report on the extracted wires)
     - -54.7
     - -460.7
     - -27.4
     - 0
     - 1
     - 30,592
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - E12
     - top
     - ECO stage on R11 again (scratch), ECO_REROUTE_NETS=net16330; one round, 15 routing violations left
     - -105.4
     - -2,173.5
     - -54.3
     -
     - 15
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - S-E12
     - top
     - sign-off on E12's 7_eco, slack, clocks, electrical and routing (partial)
     - -105.4
     -
     - -61.6
     -
     - 15
     -
     - `Closure, eighth pass <closure_eighth.rst>`_
   * - W-R12
     - both
     - workload power and IR of R12 over E7 (``make workload-summary``): VDD 1.93% + 0.67% = 2.60%, VSS 2.22% + 0.70% = 2.92% at 1.25 x full load, PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - V14
     - slice
     - sign-off run of E7 with the merged grid's IR feed points (276 and 270): SIGNOFF PASS, 28 checks pass, IR 0.366% and 0.480%
     - 5.2
     - 0
     - 0.3
     -
     - 0
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - E13
     - top
     - ECO stage on R12 (stage of ``11ac6b4``, ECO_REROUTE_NETS=net16980); stopped by the out-of-memory handler in its route, nothing written
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - E14
     - top
     - ECO stage on R12 with hold taps and useful skew; one round, 3 routing violations, stopped at the netlist (STA-0341)
     - 0.4
     - 0
     - -51.4
     -
     - 3
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - S-E14
     - top
     - sign-off on E14's 7_eco, slack, clocks, electrical and routing (partial)
     - -3.9
     -
     - -50.7
     -
     - 3
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - E15
     - top
     - ECO stage of ``71de521`` on R12 (far-load buffers, M6 edge bands); one round, 10 routing violations; stopped at its summary
     - -34.2
     - -94.9
     - -24.9
     -
     - 10
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - S-E15
     - top
     - sign-off on E15's 7_eco, slack, clocks, electrical and routing (partial): 2 slew pins
     - -34.2
     -
     - -24.9
     -
     - 10
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - V15
     - top
     - sign-off run of E14 over E7, whole: SIGNOFF FAIL (routing rows of R11 stale, three M6 rules without a row); 25 checks pass, DRC, LVS, IR 1.150% and 1.088%
     - -3.9
     -
     - -50.7
     -
     - 3
     - 30,790
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - RH-N9
     - top
     - ``make read-hold``: 1,941 read loads and 2,988 bridge loads, no miss, PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - SC-E14
     - both
     - ``make scan-shift`` on E14 over E7: 35 of 35 chains, 2,782 shift cycles, PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - RX-N9
     - both
     - ``make reset-x`` on the RTL and the synthesized netlists: 1,042 cycles each, no unknown value, PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - FT-E14
     - both
     - ``make flat-timing FLAT_RUN=routed`` on E14 over E7: setup met, hold fails on the top's own paths (port budgets at the mean of all flops)
     - 5.1
     - 0
     - -103.9
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - C-E14
     - both
     - ``make cells-report`` on E14 over E7: SLVT 11.1% and 7.0%, 99.7% of flops gated, channels 8.208 and 11.868 um, PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - V16
     - top
     - sign-off run of E14 over E7, whole, with the rows written for it: SIGNOFF OPEN, 25 checks pass; open: routing, slack, clocks, electrical
     - -3.9
     -
     - -50.7
     -
     - 3
     - 30,790
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - P-E14
     - both
     - ``make power-report`` on E14 over E7: idle 3.8%, partial 27.4% of full-load cell power; selects PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - W-E14
     - both
     - ``make workload-summary`` on E14 over E7: VDD 2.60%, VSS 2.92% at 1.25 x full load, PASS
     -
     -
     -
     -
     -
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - H2
     - both
     - hand-off of E14 over E7 (``make handoff HANDOFF_STAGE=7_eco``), V16 and V14's parasitics, W-E14's reports; read-back PASS in both modes
     -
     -
     -
     -
     -
     -
     - `Hand-off <handoff.rst>`_
   * - E16
     - top
     - second ECO round on E14 (stage of ``708261b``), started again after an out-of-memory stop; 4 routing violations
     - 4.3
     - 0
     - -5.0
     -
     - 4
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - S-E16
     - top
     - sign-off on E16's 7_eco2, slack, clocks, electrical and routing (partial): hold met, 4 slew pins, port skew 80.0 ps
     - -1.4
     -
     - met
     -
     - 4
     -
     - `Closure, ninth pass <closure_ninth.rst>`_
   * - T24
     - top
     - R12's placement through the tree and global route with the ungated subtrees' chains shortened (scratch, commit ``db1b7c6``'s hook): no overflow
     - -71.1
     - -1,363.2
     - -4.5
     - 0
     -
     - 30,634
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - R7', E7'
     - slice
     - clean build folder: route and ECO of commit ``9af9ffc``'s slice files; every database R7's and E7's bit for bit
     - 5.2
     - 0
     - 0.3
     -
     - 0
     -
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - V17
     - slice
     - sign-off run of E7' on the clean build folder: SIGNOFF PASS, 28 checks pass, IR 0.366% and 0.480%; runs/signoff.csv unchanged
     - 5.2
     - 0
     - 0.3
     -
     - 0
     -
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - G13a
     - top
     - clean build: global route of commit ``db1b7c6`` (M7 blockages, shorter chains): the west head's 140 um trunk on M4, registers about 100 ps later
     - -400.2
     - -4,709.3
     - -19.1
     - 0
     -
     - 30,972
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - G13b
     - top
     - the same with ``MIN_CLK_ROUTING_LAYER = M5`` (commit ``ec6f560``), which the database's floorplan settings override: the same figures
     - -400.2
     - -4,709.3
     - -19.1
     - 0
     -
     - 30,972
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - G13c
     - top
     - global route with clock nets on M5 to M7 set in the global-route hook (commit ``a974277``)
     - -63.6
     - -680.9
     - -7.9
     - 0
     -
     - 30,459
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - R13
     - top
     - G13c routed (40 rounds, 62 minutes, 1 M3 violation in the west strip) and final (6_report on the extracted wires)
     - -41.1
     - -236.8
     - -12.2
     - 0
     - 1
     - 30,459
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - S-R13
     - top
     - sign-off on R13's 6_final, slack, clocks, electrical and routing (partial): port register skew 25.7 ps (met), 269 slew pins, 12 clock pins over 60 ps
     - -40.5
     -
     - -20.6
     -
     - 1
     -
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - E17a
     - top
     - R13's ECO in the build folder (commit ``96bf1f0``): round 1 routed to one violation, then Signal 11 in the router's access-point write-back; no output
     -
     -
     -
     -
     -
     -
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - E17b
     - top
     - the same on a copy of R13 with held wires (scratch): Signal 11 in pin_access before the route, which led to the decap cells
     -
     -
     -
     -
     -
     -
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - E17c
     - top
     - R13's ECO in the build folder after commit ``c68e2ac`` (0 decap cells left to take out): the same Signal 11 after its route; no output
     -
     -
     -
     -
     -
     -
     - `Closure, tenth pass <closure_tenth.rst>`_
   * - R14
     - slice
     - floorplan to final from an empty build folder, M6 straps at 5.4 um; its first global route stopped with 89 edges over capacity (86 on M5), the rerun with M5 derated by a tenth had none; route 34.8 minutes to 0 violations
     - -58.9
     - -1,330
     - -0.4
     - 0
     - 0
     - 48,550
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - E18
     - slice
     - ECO of R14, three rounds (round 2: -9.1 ps); 41 slew pins at FF after round 3
     - -26.0
     - -361.6
     - 12.4
     -
     - 0
     -
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - V18
     - slice
     - sign-off run of E18: SIGNOFF FAIL on slack, clocks and electrical (then rows of signoff/pending), 25 checks pass; IR 0.392% (VDD) and 0.438% (VSS) at the full-load window's 23.96 mW
     - -26.0
     - -361.6
     - -46.3
     -
     - 0
     -
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - V18b
     - slice
     - sign-off run of E18 again, with the rows of V18's misses in signoff/pending: SIGNOFF OPEN, 26 checks pass; open: slack, clocks, electrical
     - -26.0
     - -361.6
     - -46.3
     -
     - 0
     -
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - G15
     - top
     - global route over R14's views, the top's own scan ports on the north edge
     - -225.7
     - -2,493.5
     - -85.1
     - 0
     -
     - 30,463
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - SZ15
     - top
     - size check of the sign-off command alone, on this pass's synthesis: 19,805 cells buffers and ties aside (21,264 in all) against 21,000
     -
     -
     -
     -
     -
     - 21,264
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - R15
     - top
     - G15 routed (40 rounds, 2 hours 39 minutes, 14,407 violations after the first beside the slice's ECO, 0 at the end) and final (6_report on the extracted wires)
     - -142.0
     - -1,633.2
     - -58.2
     - 0
     - 0
     - 173,749
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - E19
     - top
     - ECO stage on R15 with no round (ECO_ROUNDS = 0): R15 judged and written as 7_eco; slow 29 setup endpoints, 273 slew pins, 2 capacitance pins; fast 58 hold endpoints; typical 5 clock pins
     - -142.0
     - -1,633.2
     - -47.5
     -
     - 0
     -
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - V19
     - top
     - sign-off run of E19 (R15): SIGNOFF FAIL on slack, clocks, electrical, the VSS drop (1.905% at the full-load window) three stale M6 routing rows of E14 and levels (the slice's V18); 23 checks pass, DRC and LVS among them
     - -141.2
     - -1,617
     - -47.5
     -
     - 0
     -
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - W-R15
     - both
     - make workload-summary on R15 over E18: levels added at 1.25 x full load 2.52% (VDD) and 2.67% (VSS); idle 3.8%, partial 27.5%
     -
     -
     -
     -
     -
     -
     - `Closure, eleventh pass <closure_eleventh.rst>`_
   * - IR-E18
     - slice
     - scratch: E18's routed slice with other M6 grids, full-load window power (23.6 mW), OpenROAD's solver: 10.8 um 0.53%/0.56%, 5.4 um 0.39%/0.43%, the committed grid 0.44%/0.44%
     -
     -
     -
     -
     -
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - T25
     - top
     - scratch: R15's placement through the tree with the clock gate copy (4 threads): the 53 command registers 912 to 968 ps on estimates, mean 954 ps
     - -63.9
     - -546.4
     - -72.5
     -
     -
     - 29,847
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - G15b
     - top
     - scratch: T25 on the global routes with the far-load and hold steps: 21 slew pins, no capacitance pin
     - -89.0
     - -1,046.1
     - -73.6
     - 0
     -
     - 30,289
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - PA-R15
     - top
     - scratch probe of the router's stop on a copy of R15: pin_access stops in odb::dbITerm::setAccessPoint, runs through with the stored access points destroyed
     -
     -
     -
     -
     -
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - R16
     - slice
     - floorplan to final with the new grid: global route +11.1 ps, route 49 minutes to 0 violations
     - -35.4
     - -388.2
     - 2.0
     - 0
     - 0
     - 48,036
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - E20
     - slice
     - ECO stage on R16, three rounds, round 2 kept (-9.4, -2.9, -11.3 ps)
     - -2.9
     - -11.9
     - 2.0
     -
     - 0
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - E20b
     - slice
     - ECO stage on R16 with useful skew: 62 clock buffers in round 1, clean after round 2; outputs lost to a later make
     - 1.0
     - 0.0
     - 13.1
     -
     - 0
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - G17
     - top
     - synthesis on the slice's placed views, tree and global route on its global-route views, gate copy, far-load and hold steps: 33 slew pins, no capacitance pin
     - -73.7
     - -782.5
     - 6.0
     - 0
     -
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - R17
     - top
     - G17 routed (40 iterations, 2 hours 28 minutes beside the slice's ECO, one M6 short left at u_slice3) and final
     - -45.2
     - -369.6
     - -13.8
     - 0
     - 1
     - 173,208
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - E20c
     - slice
     - make slice-eco slice-eco-views again on R16 (the settings of E20b): the same table round by round, clean after round 2
     - 1.0
     - 0.0
     - 13.1
     -
     - 0
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - V20
     - slice
     - sign-off run of E20c: SIGNOFF PASS, 28 checks; drop 0.464% (VDD) and 0.448% (VSS) at 23.52 mW; port register skew 43.9 ps
     - 1.0
     - 0.0
     - 13.1
     -
     - 0
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - E21
     - top
     - ECO stage on R17 with no round, on E20c's views: slow 13 setup endpoints and 44 slew pins, fast 38 hold endpoints
     - -35.4
     - -224.5
     - -13.8
     -
     -
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - E21r
     - top
     - scratch: the route repair on R17 (6 threads beside the slice's ECO), stopped after 57 minutes at 80% of its first iteration with 2 violations
     -
     -
     -
     -
     -
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - V21p
     - top
     - sign-off run of E21 with the timing, electrical, clock, routing, LVS, IR and power checks only: SIGNOFF FAIL on routing (the M6 short), IR (10.685%/11.797% at u_slice0, from the slice abstract's supply pins) and a stale clock row; slack and electrical open; LVS, power and the clock checks pass
     - -35.4
     - -224.5
     - -13.8
     -
     -
     -
     - `Closure, twelfth pass <closure_twelfth.rst>`_
   * - SK-R17
     - top
     - scratch: the ECO stage's useful skew on R17's routed database with its extracted wires, no route: 18 BUFx2 before the drop marks' clock pins; hold at SS from -9.0 to -17.4 ps
     - 0.05
     -
     - -17.4
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - GS1
     - top
     - scratch: global route of R17's tree (twelfth pass's ECO views, 4 threads) with a 20 ps hold margin on every endpoint: 3,395 hold buffers, 257 slew pins
     - -566.0
     -
     - -12.1
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - GS2
     - top
     - scratch: as GS1 with two repair rounds after the far loads, at 320 ps: 65 pins over a limit after the repairs
     -
     -
     -
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - GS3
     - top
     - scratch: as GS2 at 272 ps, delay cells on the axi_clk to clk endpoints under 26 ps (11), useful skew: 59 slew pins, no capacitance pin
     - -21.1
     - -90.0
     - -12.4
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - G19
     - top
     - synthesis, placement and tree as G17; global route with slew repaired to 272 ps, 137 useful-skew buffers and 13 cross-clock delay cells: 27 slew pins, no capacitance pin; hold -36.7 ps at SS on the drop marks
     - -48.4
     - -456.8
     - -36.7
     - 0
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - R18
     - slice
     - floorplan to route again with the trim script's fixed supply pin (45 minutes to 0 violations) and final
     - -29.7
     - -320.6
     - 2.6
     - 0
     - 0
     - 48,036
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - E22
     - slice
     - ECO stage on R18: 61 useful-skew buffers in round 1, 2 in round 2, clean after round 2
     - 0.9
     - 0.0
     - 12.9
     -
     - 0
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - V22
     - slice
     - sign-off run of E22: SIGNOFF PASS, 28 checks; drop 0.463% (VDD) and 0.448% (VSS) at 23.52 mW; port register skew 44.0 ps
     - 0.9
     - 0.0
     - 12.9
     -
     - 0
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - R19
     - top
     - G19 routed (40 iterations, 2 hours 17 minutes beside the slice's route, ECO and sign-off; the M6 short of R17 at u_slice3 left again) and final
     - 3.9
     - 0.0
     - -54.0
     - 0
     - 1
     - 173,852
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - E23
     - top
     - ECO stage on R19 with no round, on E22's views: setup met at every corner; slow 20 and fast 37 hold endpoints, 83 slew pins at SS
     - 18.3
     - 0.0
     - -66.3
     -
     - 1
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - V23
     - top
     - full sign-off run of E23: SIGNOFF FAIL, 24 checks passing (DRC on 360 of 1,800 windows, LVS, levels among them); clocks failed with no row for the port skew (91.3 ps); slack, electrical, IR (VSS 1.929%) and routing (1 M6 short) open
     - 18.3
     - 0.0
     - -66.3
     -
     - 1
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - V23c
     - top
     - sign-off run of E23's clock checks alone, with the port-skew row: clocks OPEN (91.3 ps at SS against 55.6 ps)
     -
     -
     -
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - W-E23
     - both
     - make workload-summary on E23 over E22: idle 3.6%, partial 27.3%, selects met, levels added at 1.25 x full load 2.56% (VDD) and 2.72% (VSS); estimates
     -
     -
     -
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - C-E23
     - both
     - make cells-report on E23 over E22: SLVT 11.1% and 6.7%, gated flops 99.7%, channels met
     -
     -
     -
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - SC-E23
     - both
     - ``make scan-shift`` on E23 over E22: 35 of 35 chains, 2,782 shift cycles, PASS (1,694 s)
     -
     -
     -
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - FT-E23
     - both
     - ``make flat-timing FLAT_RUN=routed`` on E23 over E22: setup -15.7 ps at SS on 2 top-to-slice endpoints; hold -130.9 ps (SS, 47) and -93.6 ps (FF, 801) on the top's own paths; inside the slices met; FAIL
     - -15.7
     - -19.0
     - -130.9
     -
     -
     -
     - `Closure, thirteenth pass <closure_thirteenth.rst>`_
   * - RX-C2
     - both
     - ``make reset-x-rtl`` with the bench that reads each slice with a core reset: 1,356 cycles, no unknown or failed value, one response at a first reset edge, PASS
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - RX-N1
     - both
     - ``make reset-x-netlist`` on the synthesized netlists at ``b199759``: 1,356 cycles, no unknown or failed value, PASS
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - RX-FF1
     - both
     - ``make reset-x-faults`` at ``b199759``: three planted faults caught (lost AXI reset, slices' response kept in a core reset, ``rst_n`` disconnected in the top netlist)
     -
     -
     -
     -
     -
     -
     - `Bench and mutants <bench.rst>`_
   * - G21a
     - top
     - synthesis, placement and tree as G19 (equal figures at every stage); global route with the heads balanced before the slew repairs, as G19: a BUFx6f far-load buffer on the trunk into the west head; stopped 22 minutes into its route
     - -80.2
     - -963.8
     - 6.1
     - 0
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - SW-G21a
     - top
     - scratch: the ECO stage's threshold-voltage swaps on G21a's global routes (written and read back as SPEF, 2 threads), the port skew pass first: no clock cell swap kept; slew pins from 19 to 1, 376 s
     - -63.9
     -
     - -10.3
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - G21
     - top
     - global route with the heads balanced after the slew repairs and no far-load buffer on a clock net: 2 pins over 320 ps left (G21a: 25), 26 useful-skew and 23 cross-clock delay cells; port registers at most 72.2 ps from the mean (G21a: 124.5 ps)
     - -73.6
     - -765.9
     - 6.0
     - 0
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - SW-G21
     - top
     - scratch: the swaps on G21's global routes, endpoints first: port registers from 72.2 to 41.8 ps of the mean, 99 endpoints bettered, 14 left, slew pins from 4 to 1, 392 s
     - -46.5
     -
     - -3.0
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - R20
     - slice
     - R18's stages built again from placement (45 minutes of route to 0 violations) and final: the same figures as R18
     - -29.7
     - -320.6
     - 2.6
     - 0
     - 0
     - 48,036
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - E24
     - slice
     - ECO stage on R20: the same table as E22 round by round, clean after round 2
     - 0.9
     - 0.0
     - 12.9
     -
     - 0
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - V24
     - slice
     - sign-off run of E24: SIGNOFF PASS, 28 checks; drop 0.463% (VDD) and 0.448% (VSS) at 23.52 mW; port register skew 44.0 ps; every recorded figure equal to V22's
     - 0.9
     - 0.0
     - 12.9
     -
     - 0
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - R21
     - top
     - G21 routed (40 iterations, 1 hour 32 minutes; the M6 short of R17 and R19 at u_slice3 left again) and final
     - -53.8
     - -503.8
     - -5.8
     - 0
     - 1
     - 173,331
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - E25
     - top
     - ECO stage on R21 with the threshold-voltage swaps and no round, on E24's views: port registers within 42.1 ps of the mean, slow 8 setup endpoints (the drop marks), slow 2 and fast 5 hold endpoints, 1 slew pin at SS
     - -25.1
     - -92.0
     - -6.6
     -
     - 1
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - IR-E25
     - top
     - scratch: sign-off's IR check alone on E25 (a copy of the configuration naming E25's database and GDS): VDD 0.999%, VSS 1.406% against 1.9% at the full-load window, 204 and 165 feed points
     -
     -
     -
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - E26
     - top
     - ECO stage on R21 with the swaps and one round (commit ``26096ca``): drop marks given clock buffers; the round's route stopped on DRT-1231 at an untouched pin, and again at 586 violations after 7 of its 10 iterations; stopped, not kept
     -
     -
     -
     -
     - 586
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - C-E25
     - both
     - ``make cells-report POWER_RUN=routed`` on E25 over E24: SLVT 11.1% (slice) and 6.8% (top), 99.7% of flops behind clock gates, widest channels 8.208 and 11.868 um
     -
     -
     -
     -
     -
     - 29,904
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - SC-E25
     - both
     - ``make scan-shift`` on E25's and E24's netlists: 35 of 35 chains, 2,782 shift cycles, 1,320 s
     -
     -
     -
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - FT-E25
     - both
     - ``make flat-timing FLAT_RUN=routed`` on E25 over E24, port budgets from the top's registers: the top's own figures equal sign-off's; setup -4.8 ps at SS on 29 endpoints into the slices (worst from the reset control's core_reset_n); FAIL
     - -27.1
     - -154.6
     - -6.6
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - FF-E25
     - both
     - ``make flat-faults FLAT_RUN=routed`` on E25 over E24: five planted faults caught, the budgets' register latencies keeping the slices' flops among them
     -
     -
     -
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - W-E25
     - both
     - ``make workload-summary`` on E25 over E24 (routed databases, the slices' ECO views): idle 3.5% and partial 27.3% of full-load standard-cell power; levels added at 1.25 x full load VDD 1.74%, VSS 2.17%; no SRAM selected in idle, neither masked bank under load
     -
     -
     -
     -
     -
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
   * - V25
     - top
     - full sign-off run of E25: SIGNOFF OPEN, 26 checks passing (DRC on 360 of 1,800 windows, LVS, clocks with port register skew 40.3 ps, IR with VDD 0.999% and VSS 1.406%, levels among them); slack (setup -27.1 ps at SS on the drop marks, hold -6.7 ps), electrical (1 slew pin) and routing (1 M6 short) open
     - -27.1
     - -108.3
     - -6.7
     -
     - 1
     -
     - `Closure, fourteenth pass <closure_fourteenth.rst>`_
