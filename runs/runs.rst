Runs
====

One row per run that decided something. Timing is at the slow corner with 5% OCV and the
specification's uncertainty; hold before the clock tree is shown for reference only.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - fe place 1, 580 um
     - rsu_fe
     - detailed placement
     - +0.36
     - 0.00
     - -0.60
     - 0
     - not run
     - 198,131
     - ``rsu_fe_place_1.rst``
   * - fe place 1, 730 um
     - rsu_fe
     - detailed placement
     - +0.36
     - 0.00
     - -0.58
     - 0
     - not run
     - 198,270
     - ``rsu_fe_place_1.rst``
   * - fe place 2
     - rsu_fe
     - detailed placement
     - +0.29
     - 0.00
     - -0.58
     - not run
     - not run
     - 181,681
     - ``rsu_fe_place_2.rst``
   * - fe route 1
     - rsu_fe
     - GDS, sign-off timing
     - +0.56
     - -0.03 (hold)
     - -0.022 (fast)
     - 0
     - not run
     - 206,203
     - ``rsu_fe_route_1.rst``
   * - fe route 2
     - rsu_fe
     - GDS, whole sign-off (open: record)
     - +0.48
     - 0.00
     - +0.041 (fast)
     - 0
     - 0
     - 207,433
     - ``rsu_fe_route_2.rst``
   * - fe route 3
     - rsu_fe
     - GDS, whole sign-off (pass, recorded)
     - +0.43
     - 0.00
     - +0.053
     - 0
     - 0
     - 207,426
     - ``rsu_fe_route_3.rst``
   * - chip place 1, run C
     - rsu_chip
     - detailed placement
     - +0.04
     - -58.6
     - -0.53
     - 0
     - not run
     - 569,817
     - ``rsu_chip_place_1.rst``
   * - chip place 2
     - rsu_chip
     - detailed placement
     - +0.37
     - 0.00
     - -0.56
     - not run
     - not run
     - see record
     - ``rsu_chip_place_2.rst``
   * - chip route 1
     - rsu_chip
     - GDS, whole sign-off (fail)
     - -0.398
     - -1.84
     - +0.027 (fast)
     - 0
     - 11 rules
     - 668,330
     - ``rsu_chip_route_1.rst``
   * - chip route 2
     - rsu_chip
     - routed; ECO's first round unfinished
     - -0.700 (ECO estimate)
     - -2.9
     - +0.050 (ECO estimate)
     - 0
     - not run
     - see record
     - ``rsu_chip_route_2.rst``
   * - chip route 2, no ECO
     - rsu_chip
     - GDS, full sign-off (the ECO left out)
     - -3.590
     - -454.8
     - -0.382
     - 0
     - fill over filler cells (LVS and DRC fail)
     - 695,461
     - ``rsu_chip_route_2.rst``
   * - chip route 3
     - rsu_chip
     - GDS, full sign-off
     - -0.146
     - -0.146
     - +0.051
     - 0
     - 5 coverage windows (M2 4, M3 1)
     - 717,090
     - ``rsu_chip_route_3.rst``
   * - chip route 4
     - rsu_chip
     - GDS, full sign-off (ECO's shift round run by hand)
     - -0.090
     - -0.090
     - -0.095 (shift, slow)
     - 0
     - 5 coverage windows (M2 4, M3 1)
     - 717,985
     - ``rsu_chip_route_4.rst``
   * - fe route 4
     - rsu_fe
     - GDS with its fill, SIGNOFF PASS, recorded
     - +0.319
     - 0.00
     - +0.080
     - 0
     - 0
     - 208,390
     - ``rsu_fe_route_4.rst``
   * - chip route 5
     - rsu_chip
     - GDS, full sign-off (ECO's shift round run again by hand after the session's end)
     - -0.0998
     - -0.155
     - +0.036
     - 0
     - clean (coverage windows pass)
     - 748,240
     - ``rsu_chip_route_5.rst``
   * - chip route 6
     - rsu_chip
     - detailed routing (in progress at the record's commit)
     - -0.450 (global route, after repair)
     - -3.984
     - -0.027 (global route)
     - 0
     - not run
     - see record
     - ``rsu_chip_route_6.rst``
   * - fe route 5
     - rsu_fe
     - release run: GDS with its fill, SIGNOFF PASS, also with ``--release``
     - +0.319
     - 0.00
     - +0.080
     - 0
     - 0
     - 208,387
     - ``rsu_chip_route_7.rst``
   * - chip route 7
     - rsu_chip
     - release run: GDS, full sign-off, SIGNOFF FAIL (25 checks pass)
     - -0.0757
     - -0.212
     - +0.035
     - 0
     - clean (coverage windows pass)
     - 729,265
     - ``rsu_chip_route_7.rst``
   * - chip t2, t3
     - rsu_chip
     - global route (trials of the fourth and fifth insertion attempts)
     - -0.714 (t2, global route, after repair)
     - -8.728
     - -0.036 (t2, global route)
     - 0
     - not run
     - see record
     - ``rsu_chip_route_7.rst``
   * - chip t4, t6
     - rsu_chip
     - ECO rounds on route 7's layout (trials)
     - -0.054 (t4), -0.056 (t6), own extraction
     - -0.101, -0.056
     - +0.051 (t4), +0.050 (t6), fast
     - 0
     - not run
     - see record
     - ``rsu_chip_route_7.rst``
   * - chip route 8
     - rsu_chip
     - GDS, full sign-off, SIGNOFF OPEN (27 checks pass)
     - +0.0133
     - 0.000
     - +0.0416 (removal in shift -0.0202)
     - 0
     - clean (coverage windows pass)
     - 688,284
     - ``rsu_chip_route_8.rst``
   * - chip t8, t9
     - rsu_chip
     - ECO on route 7's layout, GDS, full sign-off (trials)
     - +0.1350 (t8), +0.1386 (t9)
     - 0.000
     - -0.0141 (t8), +0.0499 (t9)
     - 0
     - clean
     - 730,485 (t9)
     - ``rsu_chip_route_8.rst``
   * - chip t10
     - rsu_chip
     - ECO functional round on route 8 (trial, stopped)
     - -0.006, own extraction
     - -0.006
     - +0.019 slow, -0.007 fast
     - 0
     - not run
     - see record
     - ``rsu_chip_route_8.rst``
   * - chip t11
     - rsu_chip
     - a third ECO round (shift) on route 8, cells held (trial)
     - not judged (shift only)
     - not judged
     - +0.123 slow, +0.051 fast, shift, own extraction
     - 0
     - not run
     - see record
     - ``rsu_chip_route_8.rst``
   * - chip t12
     - rsu_chip
     - four ECO rounds on route 8's routed database, GDS, full sign-off (trial)
     - +0.1182
     - 0.000
     - +0.0511
     - 0
     - clean
     - 688,917
     - ``rsu_chip_route_9.rst``
   * - chip route 9
     - rsu_chip
     - ``make signoff`` from a clean clone, SIGNOFF OPEN (29 checks pass, routing tool row open)
     - +0.1182
     - 0.000
     - +0.0511
     - 0
     - clean (coverage windows pass)
     - 688,917
     - ``rsu_chip_route_9.rst``
   * - chip t13
     - rsu_chip
     - the ECO with the antenna margin step on route 9's routed database, GDS, strict antenna check,
       full sign-off (trial)
     - +0.1033
     - 0.000
     - +0.0500
     - 0
     - clean
     - 689,060
     - ``rsu_chip_route_10.rst``
   * - fe route 6
     - rsu_fe
     - ``make signoff`` from a clean clone (route 10), antenna margin step in the block's ECO,
       SIGNOFF PASS
     - +0.305
     - 0.00
     - +0.077
     - 0
     - clean
     - 208,447
     - ``rsu_chip_route_10.rst``
   * - chip route 10
     - rsu_chip
     - ``make signoff`` from a clean clone, SIGNOFF FAIL (29 checks pass; record fails against
       route 9's row, routing tool row open)
     - +0.1260
     - 0.000
     - +0.0396
     - 0
     - clean (coverage windows pass)
     - 697,110
     - ``rsu_chip_route_10.rst``
   * - chip t14
     - rsu_chip
     - placement of route 10's inputs with the snapshot read multiplexer moved into the central
       channel (trial)
     - -0.426 (ideal clocks)
     - -3.4
     - not run
     - not run
     - not run
     - 601,085 (placed)
     - ``rsu_chip_route_11.rst``
   * - chip t15
     - rsu_chip
     - t14 with the timing-driven placer keeping no buffers, to the tree stage (trial, not taken)
     - -1.000 (after the tree)
     - -36.7
     - not run
     - not run
     - not run
     - 680,699 (after the tree)
     - ``rsu_chip_route_11.rst``
   * - chip route 11
     - rsu_chip
     - ``make signoff`` in a clean clone, SIGNOFF OPEN (29 checks pass; routing tool row and record
       against route 9's row open), then ``--record``
     - +0.1151
     - 0.000
     - +0.0179
     - 0
     - clean (coverage windows pass)
     - 695,525
     - ``rsu_chip_route_11.rst``
   * - chip t16
     - rsu_chip
     - route 12's inputs without the host link region, to GDS and sign-off (trial, not taken: flat
       skew 1.75 ns, misses at the fast corner); SIGNOFF FAIL on the record only, routing tool row
       open
     - +0.171
     - 0.000
     - +0.050
     - 0
     - clean (coverage windows pass)
     - 655,517
     - ``rsu_chip_route_12.rst``
   * - chip route 12
     - rsu_chip
     - ``make signoff`` from a clean clone of 8f860bb, the same layout as route 11; SIGNOFF OPEN (30
       checks pass; routing tool row open), record passes against route 11's row
     - +0.1151
     - 0.000
     - +0.0179
     - 0
     - clean (coverage windows pass)
     - 695,525
     - ``rsu_chip_route_12.rst``
   * - fe route 7
     - rsu_fe
     - GDS with its fill, clock trees built by script, SIGNOFF PASS, recorded
     - +0.530
     - 0.00
     - +0.042
     - 0
     - 0
     - 196,530
     - ``rsu_fe_route_7.rst``
   * - chip tree 1 (t17j)
     - rsu_chip
     - global route; clock targets met on the route's parasitics with rsu_fe route 7's views
     - +0.051
     - 0.000
     - +0.020
     - 0
     - not run
     - see record
     - ``rsu_chip_tree_1.rst``
   * - chip route 13 (t18)
     - rsu_chip
     - GDS at 27c520e on rsu_fe route 7, SIGNOFF FAIL on record only (29 checks pass, routing tool
       row open); flat clocks pass at both corners and in both modes
     - +0.326
     - 0.000
     - +0.050
     - 0
     - clean (coverage windows pass)
     - 652,590
     - ``rsu_chip_route_13.rst``
   * - chip route 14
     - rsu_chip
     - GDS at dc8f718 on rsu_fe route 7, after the four RTL repairs; SIGNOFF FAIL on two items (removal in shift, one synchronizer), recorded; flat clocks pass
       at both corners and in both modes, strict antenna deck clean
     - +0.1808
     - 0.000
     - -0.037 (removal, shift)
     - 0
     - clean (coverage windows pass)
     - 694,797
     - ``rsu_chip_route_14.rst``
   * - chip route 15
     - rsu_chip
     - GDS at 0ab9ee4 on rsu_fe route 7, after the ``search_en`` repair; SIGNOFF FAIL only on the two
       pending rows that route 14's misses left (both cleared), recorded; flat clocks miss insertion
       and skew at the slow corner (core_clk 3.939 ns, 0.704 ns)
     - +0.2401
     - 0.000
     - +0.0478
     - 0
     - clean (coverage windows pass)
     - 704,673
     - ``rsu_chip_route_15.rst``
   * - chip trials t20 to t22
     - rsu_chip
     - tree stage on route 15's placement (t20 also global route): tree buffers on their driver's
       side of a macro, clock cells locked through the repair
     - see record
     - see record
     - see record
     - 0 (t20)
     - not run
     - see record
     - ``rsu_chip_route_15.rst``
   * - chip trials t23 to t28
     - rsu_chip
     - tree stage on the placements of the ``acq`` and ``demod`` repairs: latest sinks before the
       balance, buffers above them sized up, second balancing pass at 0.15 ns a step
     - see record
     - see record
     - see record
     - not run
     - not run
     - see record
     - ``rsu_chip_route_16.rst``
   * - chip route 16
     - rsu_chip
     - global route at d62c1b5 on rsu_fe route 7, after the ``acq`` and ``demod`` repairs; core_clk
       2.951 to 3.362 ns (skew 0.411 ns) at the global route; detailed route without violations;
       stopped in its ECO rounds and not finished
     - -0.110 (global route)
     - -0.310
     - -0.052 (global route)
     - 0
     - not run
     - not run
     - ``rsu_chip_route_16.rst``
   * - chip route 17
     - rsu_chip
     - GDS at e216a75 on rsu_fe route 7, after the ``acq`` repairs for tones and saturated squares,
       with fine gates moved to their registers and a front-end delay buffer taken back in the ECO;
       SIGNOFF OPEN on the two pending rows (routing tool row, mutants), recorded; flat clocks meet
       the targets at both corners and in both modes (core_clk 3.434 ns, skew 0.497 ns)
     - +0.1336
     - 0.000
     - +0.0503
     - 0
     - clean (coverage windows pass)
     - 701,915
     - ``rsu_chip_route_17.rst``
   * - chip route 18
     - rsu_chip
     - GDS at 3502c17 on rsu_fe route 7, route 17's RTL with the core ring's rings 11 um wide and 5 um
       apart (TM2.bR); no TM2.bR marker by the own check (route 17's ring: 2); SIGNOFF OPEN on the two
       pending rows (routing tool row, mutants), recorded; flat clocks meet the targets at both
       corners and in both modes (core_clk 3.443 ns, skew 0.460 ns)
     - +0.1971
     - 0.000
     - +0.0506
     - 0
     - clean (coverage windows pass)
     - 702,211
     - ``rsu_chip_route_18.rst``
   * - chip route 19
     - rsu_chip
     - ECO at 0b17868 and 6718233 on rsu_fe route 7, the block test's turn balance; stopped twice
       in the ECO: the front-end delay rule took back two buffers in series (core_clk skew
       0.630 ns), then Icarus refused the RTL's forward reference (fixed in 821e013, a new
       synthesis); no final database
     - +0.447 (ECO func)
     - 0.000
     - +0.011 (fast, ECO func)
     - 0
     - detailed route 0
     - not read
     - ``rsu_chip_route_19.rst``
   * - chip route 20
     - rsu_chip
     - GDS at 821e013 on rsu_fe route 7, the block test's turn balance; SIGNOFF FAIL, recorded:
       crossings (a scan segment ends on the first stage that takes u_fe1's write count bit 8),
       with routing (tool row) and mutants open; flat core_clk insertion 3.515 ns against 3.5 ns
       (skew 0.522 ns), both mended in the ECO at dd90b8c
     - +0.4651
     - 0.000
     - +0.0505
     - 0
     - clean (coverage windows pass)
     - 729,383
     - ``rsu_chip_route_20.rst``
   * - chip route 21
     - rsu_chip
     - GDS at dd90b8c, route 20's routed database through the mended ECO (scan segment end traded,
       delay buffer ahead of all four front ends taken back); SIGNOFF FAIL, recorded, only on the stale crossings row; crossings pass with the
       stale pending row removed; flat clocks meet the targets at both corners and in both modes
       (core_clk 3.416 ns, skew 0.482 ns)
     - +0.4394
     - 0.000
     - +0.0501
     - 0
     - clean (coverage windows pass)
     - 729,264
     - ``rsu_chip_route_21.rst``
