Runs
====

One row a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) in function mode with 5% OCV and 34 ps setup uncertainty.
Until the clock tree is built, clocks are ideal, so hold figures are
estimates. Cells are standard cells without taps and fill. The records beside
this table give each run's cause and fix, and `The top's clock branches from
run t13 to run t29 <top_clock_history.rst>`__ gathers the top's branch
tables across those runs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - s1
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,882 and 20,167
     - 2,060 and 2,720
     - `Trial synthesis and sizing <trial_synthesis.rst>`__
   * - p1
     - rl_partition
     - detailed placement
     - +0.1
     - 0
     - -9.3
     - not run
     - not run
     - 15,841
     - 2,319
     - `Partition placement <partition_placement.rst>`__
   * - p2
     - rl_partition
     - detailed placement
     - +70.1
     - 0
     - -9.3
     - not run
     - not run
     - 14,868
     - 2,283
     - `Partition placement <partition_placement.rst>`__
   * - t1
     - powassan_rl
     - detailed placement
     - -3,260.4
     - -475,902
     - -469.3
     - not run
     - not run
     - 20,942
     - 3,265
     - `Top placement <top_placement.rst>`__
   * - t2
     - powassan_rl
     - detailed placement
     - +1.3
     - 0
     - +21.0
     - not run
     - not run
     - 20,149
     - 3,175
     - `Top placement <top_placement.rst>`__
   * - f1
     - both
     - testbench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Testbench, mutants and coverage <function_checks.rst>`__
   * - p3
     - rl_partition
     - global route
     - +0.1
     - 0
     - +10.0
     - 0
     - not run
     - 17,957
     - 2,573
     - `Partition back end <partition_backend.rst>`__
   * - p4
     - rl_partition
     - final, extracted
     - +38.6
     - 0
     - -5.9
     - 0
     - 0
     - 17,957
     - 2,573
     - `Partition back end <partition_backend.rst>`__
   * - p5
     - rl_partition
     - post-route hold round, stopped in detailed route
     - n/a
     - n/a
     - +10.0 (before routing again)
     - 0
     - 747 open nets
     - 17,977
     - n/a
     - `Partition back end <partition_backend.rst>`__
   * - t3
     - powassan_rl
     - clock tree
     - -142.2
     - -7,254
     - +6.4
     - not run
     - not run
     - 24,576
     - 3,642
     - `Top clock tree <top_clock_tree.rst>`__
   * - g1
     - both
     - floorplan, grid-only drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Grid-only IR estimates <grid_ir.rst>`__
   * - p6
     - rl_partition
     - final, signed off
     - +33.6
     - 0
     - +8.2
     - 0
     - 0
     - 20,317
     - 2,747
     - `Partition back end <partition_backend.rst>`__
   * - t4
     - powassan_rl
     - clock tree (scratch, stopped in hold repair)
     - -35.8
     - -8,706
     - -14.7
     - not run
     - not run
     - n/a
     - n/a
     - `Top clock tree <top_clock_tree.rst>`__
   * - t5
     - powassan_rl
     - clock tree (scratch)
     - -26.2
     - -75.0
     - +0.4
     - not run
     - not run
     - 25,605
     - 3,703
     - `Top clock tree <top_clock_tree.rst>`__
   * - t6
     - powassan_rl
     - clock tree, global route stopped on overflow
     - -10.7
     - -31.3
     - +7.4
     - 979 (five rounds)
     - not run
     - 25,266
     - 3,676
     - `Top clock tree <top_clock_tree.rst>`__
   * - p7
     - rl_partition
     - final (not kept: clock slew worse)
     - +26.7
     - 0
     - +14.6
     - 0
     - 0
     - 20,573
     - n/a
     - `Partition back end <partition_backend.rst>`__
   * - t7
     - powassan_rl
     - global route (scratch, from t6's tree)
     - -64.7
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - n/a
     - `Top clock tree <top_clock_tree.rst>`__
   * - t8
     - powassan_rl
     - clock tree
     - -25.5
     - -266.5
     - -77.2
     - not run
     - not run
     - 25,482
     - 3,619
     - `Top clock tree <top_clock_tree.rst>`__
   * - t9 (clock tree)
     - powassan_rl
     - clock tree
     - +2.8
     - 0
     - -33.2
     - not run
     - not run
     - 25,100
     - 3,592
     - `Top clock tree <top_clock_tree.rst>`__
   * - t9
     - powassan_rl
     - final, sign-off run
     - -36.2
     - -414.5
     - -9.5 (FF)
     - 0
     - 0
     - 29,185
     - n/a
     - `Top back end <top_backend.rst>`__
   * - f2
     - powassan_rl
     - function sign-off (bench, mutants, coverage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Testbench, mutants and coverage <function_checks.rst>`__
   * - p8
     - rl_partition
     - sign-off (slack, clocks, electrical)
     - +3.9
     - 0
     - +3.3 (FF)
     - 0
     - not run
     - 17,204
     - 2,521
     - `Closure of both levels <closure.rst>`__
   * - p9
     - rl_partition
     - sign-off, failed on the clk driver
     - +4.2
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 17,528
     - 2,545
     - `Closure of both levels <closure.rst>`__
   * - p10
     - rl_partition
     - sign-off, SIGNOFF PASS
     - +10.6
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 17,424
     - 2,537
     - `Closure of both levels <closure.rst>`__
   * - t10
     - powassan_rl
     - clock tree
     - -2.8
     - -3.3
     - -31.2
     - not run
     - not run
     - 27,183
     - 3,719
     - `Closure of both levels <closure.rst>`__
   * - t11
     - powassan_rl
     - global route, stopped (833 gcells over)
     - n/a
     - n/a
     - n/a
     - 833
     - not run
     - 25,399
     - 3,645
     - `Closure of both levels <closure.rst>`__
   * - t12
     - powassan_rl
     - global route
     - -16.6
     - -35.1
     - -1.7
     - 0
     - not run
     - 27,051
     - 3,789
     - `Closure of both levels <closure.rst>`__
   * - t13
     - powassan_rl
     - final, flow report
     - -19.2
     - -19.2
     - -39.2 (FF)
     - 0
     - 0
     - 27,437
     - 3,819
     - `Closure of both levels <closure.rst>`__
   * - t14
     - powassan_rl
     - global route, stopped
     - -1,593.4
     - -17,754
     - -18.9
     - 0
     - not run
     - 27,125
     - 3,794
     - `Closure of both levels <closure.rst>`__
   * - t15
     - powassan_rl
     - global route, stopped (setup repair on nets detoured around the
       spine's SRAM bands)
     - -1,410.5
     - -42,119.6
     - not reached
     - 0 (18 rounds)
     - not run
     - 28,493
     - n/a
     - `Top clock network, test-mode hold and shift slots <closure_t15.rst>`__
   * - t16
     - powassan_rl
     - global route, stopped (389 gcells over at the west edge after hold repair)
     - +1.2
     - 0
     - -120.8 (flow, after repair)
     - 0 before repair (13 rounds), 389 after hold repair
     - not run
     - 31,991
     - n/a
     - `Top clock network, test-mode hold and shift slots <closure_t15.rst>`__
   * - p11
     - rl_partition
     - sign-off, SIGNOFF PASS
     - +19.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 17,424
     - 2,537
     - `Top clock network, test-mode hold and shift slots <closure_t15.rst>`__
   * - t17
     - powassan_rl
     - sign-off of the hold ECO, SIGNOFF FAIL (slack, clocks, electrical, IR by 0.02 points; crossings in capture mended after)
     - -53.5
     - -2,226
     - -51.5 (FF)
     - 0 (11 rounds)
     - 0
     - 33,376
     - 4,365
     - `Top clock tree balanced at its ends <closure_t17.rst>`__
   * - t18
     - powassan_rl
     - global route, failed (781 gcells over after 67 rounds)
     - -15.0 (tree stage)
     - -35.4 (tree stage)
     - -111.9 (tree stage, after repair)
     - 781
     - not run
     - 29,623 (tree stage)
     - n/a
     - `Top clock tree balanced at its ends <closure_t17.rst>`__
   * - t19
     - powassan_rl
     - sign-off of t17's route after the clock ECO and the hold ECO, SIGNOFF OPEN (slack, clocks, electrical, IR listed)
     - -55.5
     - -1,036
     - -34.7 (FF)
     - 0
     - 0
     - 34,485
     - 4,460
     - `Top clock tree balanced at its ends <closure_t17.rst>`__
   * - t20 (first global route)
     - powassan_rl
     - global route with hold repair, stopped: the incremental route after legalisation (13,430 um of moves) had not ended after 50 minutes; a whole route of that placement ended with 155 gcells over at the west edge
     - -6.8 (tree stage)
     - -6.8 (tree stage)
     - -98.1 (tree stage)
     - 155 (whole route)
     - not run
     - 30,130 (tree stage)
     - n/a
     - `Top clock gates, mixed nets, row-end supply and a setup ECO <closure_t20.rst>`__
   * - t20a
     - powassan_rl
     - sign-off of run t20's first hold ECO (a stage of 16 ps at SS), SIGNOFF FAIL (slack, clocks open; the electrical and IR rows of the pending list, which pass, fail)
     - -30.9
     - -274
     - -38.3 (FF)
     - 0
     - 0
     - 32,640
     - 4,424
     - `Top clock gates, mixed nets, row-end supply and a setup ECO <closure_t20.rst>`__
   * - t20
     - powassan_rl
     - ``make signoff`` after the clock, setup and hold ECOs: SIGNOFF FAIL as run, because the pending list still held rows for electrical and IR, which now pass; slack and clocks open, each listed
     - -12.8
     - -171
     - -41.3 (FF)
     - 0
     - 0
     - 32,586
     - 4,420
     - `Top clock gates, mixed nets, row-end supply and a setup ECO <closure_t20.rst>`__
   * - t21a
     - powassan_rl
     - run t20's route with the new clock ECO (straight RVT feeds, split leaves, stronger trunk drivers, reset synchroniser ahead), the setup ECO and a first hold ECO on shortest paths (every miss at 9 ps a stage); ``--only slack,clocks,electrical``
     - +13.0
     - 0
     - -28.1 (FF); capture setup -98.0, shift hold -67.8 (SS)
     - 0
     - 0
     - n/a
     - n/a
     - `Clock feeds at both corners, the reset synchroniser ahead and hold on shortest paths <closure_t21.rst>`__
   * - t21b
     - powassan_rl
     - second hold ECO (stages by corner, room capped by test-mode setup, endpoint chains where the flow's path is not sign-off's)
     - +1.5
     - 0
     - -26.5 (FF); shift -14.7 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - `Clock feeds at both corners, the reset synchroniser ahead and hold on shortest paths <closure_t21.rst>`__
   * - t21c
     - powassan_rl
     - third hold ECO (every short path to an endpoint, slow data nets split); clocks and electrical pass
     - +7.7
     - 0
     - -21.1 (FF); shift -8.6 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - `Clock feeds at both corners, the reset synchroniser ahead and hold on shortest paths <closure_t21.rst>`__
   * - t21
     - powassan_rl
     - ``make signoff`` on run t21c's database: SIGNOFF OPEN (slack and the record row open; clocks, electrical, IR, DRC and LVS pass); the partition (p11) SIGNOFF PASS again
     - +7.7
     - 0
     - -21.1 (FF)
     - 0
     - 0
     - 33,569
     - 4,488
     - `Clock feeds at both corners, the reset synchroniser ahead and hold on shortest paths <closure_t21.rst>`__
   * - t22a
     - powassan_rl
     - run t21's setup ECO with a new hold ECO (the whole chain at the pin nearest the endpoint where several short paths meet, BUFx4 SLVT stages where RVT ones don't fit); ``--only slack,clocks,electrical``
     - +5.6
     - 0
     - -22.3 (FF, capture); shift -8.9 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - `Shared hold chains, the egress inputs' timing window and the release run <closure_t22.rst>`__
   * - t22b
     - powassan_rl
     - hold ECO with every chain at the pin nearest its endpoint that has room; the event ring's shift misses gone
     - +5.6
     - 0
     - -22.6 (FF, capture); shift -0.8 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - `Shared hold chains, the egress inputs' timing window and the release run <closure_t22.rst>`__
   * - t22
     - powassan_rl
     - ``make signoff`` on run t22b's database: SIGNOFF OPEN (slack and the record row); the partition (p11) SIGNOFF PASS
     - +5.6
     - 0
     - -22.6 (FF, capture)
     - 0
     - 0
     - 33,117
     - 4,457
     - `Shared hold chains, the egress inputs' timing window and the release run <closure_t22.rst>`__
   * - t23
     - powassan_rl
     - clock ECO whose straight feeds keep no RVT delay past the median at FF, setup ECO, hold ECO; ``make signoff``, the release run of 1.0: SIGNOFF OPEN (slack and the record row; TT and shift hold, clocks, electrical, IR, DRC and LVS pass); the partition (p11) SIGNOFF PASS
     - +4.3
     - 0
     - -16.4 (FF)
     - 0
     - 0
     - 33,098
     - 4,455
     - `Shared hold chains, the egress inputs' timing window and the release run <closure_t22.rst>`__
   * - t24a
     - powassan_rl
     - trial on run t23's setup ECO: BUFx2 SLVT stages where BUFx4 ones don't fit (script not committed); ``--only slack``; not taken
     - +1.4
     - 0
     - -13.6 (FF, capture); shift -1.1 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - `Shared hold chains, the egress inputs' timing window and the release run <closure_t22.rst>`__
   * - t25
     - powassan_rl
     - clock ECO with the egress registers' own chains from group 4's gate, setup ECO with the chains' thresholds set on sign-off's extraction, hold ECO in two passes; ``make signoff``: SIGNOFF PASS at both levels (the partition p11); own clock slew and flat timing fail
     - +7.4
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 33,387
     - 4,476
     - `The egress registers' own clock feed and a second hold pass <closure_t25.rst>`__
   * - t26a
     - powassan_rl
     - trial on run t25's scripts: the clock ECO also splits wide trunk nets and repeats long single-load nets; own clock slew 7 pins over on its clock ECO's extraction (t25: 96); setup after the setup ECO -13.3; not taken
     - -13.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The egress registers' own clock feed and a second hold pass <closure_t25.rst>`__
   * - t26b
     - powassan_rl
     - trial: the same repairs in a first clock ECO pass, the balance in a second on the first's extraction; balance target 848.7 ps (t25: 828.5); setup after the setup ECO -41.9; stopped, not taken
     - -41.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The egress registers' own clock feed and a second hold pass <closure_t25.rst>`__
   * - t27
     - powassan_rl
     - run t25 with the hold ECO's second pass keeping 10 ps more hold from the partitions' pins; ``make signoff``: SIGNOFF PASS at both levels (the partition p11); flat timing passes, own clock slew fails
     - +8.0
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 33,396
     - 4,477
     - `The egress registers' own clock feed and a second hold pass <closure_t25.rst>`__
   * - t28
     - powassan_rl
     - trial on run t27's first hold pass: clock slew ECO at 54 ps without a new balance (15 nets: root buffer beside the port, stronger near drivers, repeaters, driver copies); own clock slew passes at SS (58.6 ps); setup -5.7 at a gate enable, hold -19.5 at FF; one hold pass at 3 ps with threshold swaps: setup +1.0, hold -1.0 on two scan hops, clock slew 59.5 ps; not taken as is
     - -5.7
     - n/a
     - -19.5 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - `The clock slew ECO <closure_t28.rst>`__
   * - t29
     - powassan_rl
     - clock slew ECO at 48 ps after the first hold pass (22 nets), hold ECO in three passes with threshold swaps for setup; ``make signoff``: SIGNOFF PASS at both levels (the partition p11) and every own check passes, the top's clock slew at 58.1 ps at SS
     - +21.8
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 33,669
     - 4,501
     - `The clock slew ECO <closure_t28.rst>`__
   * - p12
     - rl_partition
     - release 1.1: rebuilt from an empty build in run t30's ``make signoff``; SIGNOFF PASS, and with ``--release``; the same figures as p11
     - +19.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 17,424
     - 2,537
     - `Release 1.1 from an empty build <release_1_1.rst>`__
   * - t30
     - powassan_rl
     - release 1.1 at 5d5e45d: one ``make signoff`` from an empty build; SIGNOFF PASS at both levels, and with ``--release``, every own check passes; the same figures as t29 but the power (75.61 mW, the partitions at 15.00 mW)
     - +21.8
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 33,669
     - 4,501
     - `Release 1.1 from an empty build <release_1_1.rst>`__
   * - t31
     - powassan_rl
     - tree stage only: the project's own tree (H trunk, group 4 by regions, one balance to the latest partition); ends 476.4 to 505.1 ps at SS on the estimate, 192 delay buffers; not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Top clock tree built to a budget <top_tree_t31.rst>`__
   * - t32
     - powassan_rl
     - route; its hold ECO's routing was stopped at 3 violations: run t31's tree with the partitions at their boundary registers' mean, balanced at SS on the placement's estimate; the extraction put group 4's centre 50 ps after its edges; sign-off on the route: setup -16.1 ps (east ports), hold -53.5 ps, 3,500 tree-stage hold buffers, 631 from the ECO
     - -16.1
     - n/a
     - -53.5
     - 0
     - 0
     - 27,017 (tree stage)
     - n/a
     - `The new top tree routed <top_tree_t32.rst>`__
   * - t33
     - powassan_rl
     - hold ECO (second pass): balanced at SS and FF, on M5's wire figures and again on the tree's own global routes; sign-off on the route: setup +3.3 ps, hold -42.7 ps, clock check passes (mean arrival 439 ps at SS, port skew 36.2 ps); after the first hold pass setup +5.2 ps, hold -15.6 ps on 4 endpoints; after the second, sign-off's slack check passes (setup +7.9 ps, hold +3.4 ps), 3,381 hold buffers; own clock slew check fails (74.0 ps)
     - +7.9
     - 0
     - +3.4
     - 0
     - 0
     - 27,003
     - n/a
     - `The new top tree balanced on its global routes <top_tree_t33.rst>`__
   * - f3
     - powassan_rl
     - function sign-off (bench, mutants, coverage) after the APB port's mends; the locked testbench's run ``apb`` failed with 7 mismatches before them and passes after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The APB port's mends laid out <apb_port_layout.rst>`__
   * - p13
     - rl_partition
     - sign-off from an empty build: release 1.1's figures, SIGNOFF PASS
     - +19.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 17,424
     - n/a
     - `The APB port's mends laid out <apb_port_layout.rst>`__
   * - t34
     - powassan_rl
     - second hold ECO pass, from an empty build with the APB port's mends: sign-off's slack check passes (setup +9.4 ps, hold +6.8 ps); own clock slew check fails (68.3 ps at SS on 8 pins of 3 nets)
     - +9.4
     - 0
     - +6.8
     - 0
     - 0
     - n/a
     - n/a
     - `The APB port's mends laid out <apb_port_layout.rst>`__
   * - t35a to t35c
     - powassan_rl
     - tree stage only: clock nets split on the tree's global routes; up to 60.9 ps there, and global routes read a clock net's slew 20 ps apart either way; not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The APB port's mends laid out <apb_port_layout.rst>`__
   * - t35
     - powassan_rl
     - second hold ECO pass from run t34's route, each pass mending clock nets on sign-off's extraction: own clock slew check 52.1 ps at SS; sign-off's slack check passes (setup +9.0 ps, hold +3.6 ps); 2,864 hold buffers
     - +9.0
     - 0
     - +3.6
     - 0
     - 0
     - 27,112
     - n/a
     - `The APB port's mends laid out <apb_port_layout.rst>`__
   * - p14
     - rl_partition
     - release 1.2 from an empty build: SIGNOFF PASS, ``--release`` passes; the DEF equals run p13's
     - +19.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 17,424
     - 2,537
     - `Release 1.2 from an empty build <release_1_2.rst>`__
   * - t36
     - powassan_rl
     - release 1.2 from an empty build: SIGNOFF PASS; the DEF equals run t35's; every own check passes but flat timing (-6.3 ps on 5 ``verdict_ready`` paths at SS)
     - +9.0
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 27,112
     - 3,930
     - `Release 1.2 from an empty build <release_1_2.rst>`__
