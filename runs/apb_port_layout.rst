The APB port's mends laid out (runs f3, p13, t34 and t35)
=========================================================

Two faults of the APB port were mended in the top's RTL (``rl_apb_regs``,
``rl_sync`` and their instances in ``powassan_rl``): a read of
``PROF_WRITE`` or ``SNAP_CTRL`` went to the core and was answered OKAY, and
for two ``pclk`` edges after an APB reset alone the APB side saw the core in
reset and refused every core-domain access. The partition's RTL is
unchanged. These runs lay the top out again with the mends, on main's flow
(the top's own clock tree of the runs t31 to t33 and two hold ECO passes),
from an empty build folder at 8 threads.

Function (run f3)
-----------------

The testbench is the locked one, whose run ``apb`` reads both write-only
registers and reads ``STATUS``, ``CTRL`` and ``TICK`` in the first cycle
after an APB reset alone. On the RTL before the mends the run ``apb``
failed with 7 mismatches; after them every run of ``tb/run.sh`` passes, and
so does the four-state check. Sign-off's function groups at the top
(``--only lock,design,bench,mutants,coverage``) pass: 13 of 13 bench items,
and the mutant draw leaves the same three survivors as runs f1 and f2
(group gate 3's enable stuck at 1, ``!test_mode`` stuck at 1 in the group
enables, and the event SRAM's write clock inverted), for the reasons given
in "Testbench, mutants and coverage".

The partition (run p13)
-----------------------

The partition's netlist does not change, and its flow from an empty build
gave release 1.1's figures: ``signoff run`` with ``--record`` wrote the
same 28 figures to ``runs/signoff.csv`` (no line changed), ending in
``SIGNOFF PASS rl_partition: 28 passed``, and its shift run passes power
and IR at 2.84 mW.

The top on main's flow (run t34)
--------------------------------

Commit ``8ef7e58`` (the mends), ``make powassan_rl-gds NUM_CORES=8`` from
an empty build folder. The stages in minutes: synthesis to detailed
placement 8, the tree stage 5.7, global routing 6.3, detailed routing 12.7
(0 violations), sign-off's timing of each routed database 1.5 to 2, the
first hold pass 11, the second 10.

The tree stage gave the figures of run t33's tree on its own global routes
(record "The new top tree balanced on its global routes")::

  [INFO FLW-0048] 192 delay buffers; 342 ends at SS 426.7 to 460.6 ps (10% 437.3, median 445.6, 90% 456.0); FF 270.7 to 291.7 ps (...)
  [INFO FLW-0152] on global routes: 343 ends at SS 210.0 to 504.6 ps (10% 461.3, median 480.4, 90% 490.1); FF 150.1 to 322.1 ps (...); target 456.1 ps at SS, 305.1 ps at FF
  [INFO FLW-0154] on global routes after the balance: 343 ends at SS 207.0 to 488.2 ps (10% 459.8, median 472.2, 90% 484.0); FF 147.8 to 309.3 ps (10% 288.9, median 297.0, 90% 304.5)

Global routing ended with no overflow. Sign-off's slack check
(``--only slack``, each database in a folder of its own):

.. list-table::
   :header-rows: 1

   * - database
     - setup (ps)
     - hold (ps)
     - worst endpoint
   * - route (``6_final``)
     - -15.4
     - -19.1
     - setup: the core reset's synchronizer into the lane counters'
       snapshot registers, 16 endpoints
   * - first hold pass (``6_eco``): 302 buffers, 2 data nets split
     - -7.9
     - +6.4
     - setup: ``verdict_ready`` into the egress FIFO pointers, 12 endpoints
   * - second pass (``6_eco2``): 26 cells to SLVT, 9 buffers
     - +9.4
     - +6.8
     - sign-off's slack and clock checks pass

The own clock slew check on ``6_eco2`` with that run's extraction failed::

  clock_slew: FAIL, 8 of 5772 clock pins over 60.0 ps, worst 68.3 ps at clkbal1_11/A   (SS)
  clock_slew: FAIL, 1 of 5772 clock pins over 60.0 ps, worst 60.4 ps at clkbal1_11/A   (FF)

The 8 pins stand on three nets of group 4's tree, read on the route's
extraction at SS:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - its own output (ps)
     - worst load (ps)
     - wire
   * - ``clknet_clkbranch_r1_23``
     - BUFx12
     - 38.6
     - 69.3
     - 112 um to 6 loads over 22 by 42 um, 2.46 kOhm
   * - ``core_clk``
     - group 4's gate, ICGx8DC
     - 42.0
     - 67.7
     - 131 um to 3 loads 24 um either side
   * - ``clknet_clkbranch_r1_30``
     - BUFx12
     - 35.8
     - 67.4
     - 114 um to 6 loads

The branch nets' BUFx12 drivers were sized on the tree's global routes
before the routed balance, which then took delay stages out below them (64
and 6 in its two rounds), so that their loads hung on the branch nets
themselves. A clock ECO on the routed database is what the flow had given
up in run t33; the tree stage was tried first.

Tree-stage trials (t35a to t35c)
--------------------------------

Each trial ran the tree stage alone (``CLOCK_TREE_ONLY=1``, 4 threads) on
run t34's scan database. After the routed balance, the cells were sized
again on the global routes, each clock net whose largest driver still
read over 40 ps there was split by a new trunk buffer, and one more round
balanced the ends:

- t35a: 11 nets split, new buffers a third of the way from the driver. The
  tree stage's own global routes then read 60.8 ps at ``apb_prdata[16]``,
  behind a new buffer that drove 7 registers and the event SRAM's read
  clock from a third of the way;
- t35b: the buffer at the centre of a group of several loads; the same
  60.9 ps, since the median cut kept the SRAM's clock pin in that group;
- t35c: groups cut at their widest gap within a leaf's span; 15 nets split,
  and the same 60.9 ps on the stage's routes.

A fresh global route of t35c's tree then read that pin at 46.8 ps, and
82.8 ps at a pin that the stage's routes read under 45; a fresh global
route of run t34's own tree read ``clkregion_1``'s worst load at 79.3 ps,
which the extraction of the route put at 57.4 ps, and ``clkbranch_r1_23``'s
at 49.7 ps against 69.3. Global routes estimate a clock net's slew to
within about 20 ps either way, and the placement's estimate read the same
three nets at 19 to 36 ps, so no estimate before routing can pick the nets
to mend. The trials were not kept, and the mend moved to the hold passes,
which read sign-off's extraction.

The mend on sign-off's extraction (run t35)
-------------------------------------------

Commit ``ded72d5``: each hold pass judges every clock net on the
extraction it reads, the first at 50 ps and the last at 54 ps at SS (the
check's limit is 60 ps). A net counts when a load reads over the target
and its driver's input reads under it. Its driver takes the next size
where it has one, each slow load that is a buffer moves to a third of its
distance from the driver and takes the largest buffer (the stage count
stays), and where the driver is of the largest size, its other slow loads
go behind one new buffer at their centre. Run t35 is run t34's route
(``6_final``) with the new passes, at 8 threads. The first pass::

  [INFO FLW-0158] _19498_: 52.6 ps at its loads, and its input already 66.7 ps, left to the net before it
  [INFO FLW-0159] clknet_clkregion_1: 57.4 ps at 2 loads; clkbal0_13 moved towards it; clkbranch_r1_31 moved towards it
  [INFO FLW-0159] _19410_: 61.2 ps at 3 loads; clkbal0_27 moved towards it; clkbal0_25 moved towards it; clkbranch_g92_0 moved towards it
  [INFO FLW-0159] _19501_: 55.5 ps at 4 loads; clkbranch_g1_0 moved towards it; clkbranch_g1_1 moved towards it; clkbranch_g1_2 moved towards it; clkbranch_g1_3 moved towards it
  [INFO FLW-0159] core_clk: 67.7 ps at 2 loads; clkbal0_14 moved towards it; clkrep_0 moved towards it
  [INFO FLW-0159] clknet_clkbranch_r1_30: 67.4 ps at 2 loads; driver to BUFx16f_ASAP7_75t_SL; clkbal0_89 moved towards it
  [INFO FLW-0159] clknet_clkbranch_r1_23: 69.3 ps at 5 loads; driver to BUFx16f_ASAP7_75t_SL; clkbal1_11 moved towards it; clkbal1_2 moved towards it
  [INFO FLW-0160] clock nets over 50.0 ps at SS: worst 69.3 ps; 6 mended: 2 drivers sized up, 14 buffers moved towards their drivers, 0 buffers added
  [INFO FLW-0063] 302 delay buffers at 219 pins (302 in front of endpoints, 0 on paths ahead of them, 0 of them SLVT), 0 paths short of setup room

The pass took 19 minutes, and its routing ended with no violation.
Sign-off's timing of ``6_eco``: setup -13.4 ps (``verdict_ready`` into the
egress FIFO pointers, 10 endpoints), hold -8.4 ps (``apb_pwdata[22]`` into
``profile_word[22]`` in capture at SS; 15 endpoints at FF in capture); the own clock slew check on its extraction passed at 52.1
ps at SS (``clkleaf_g4_1/A``) and 41.0 ps at FF. The last pass found no
clock net over 54 ps, put 22 cells to SLVT on 12 paths under 8 ps of setup
and 33 delay buffers in. On ``6_eco2``:

- sign-off's slack check passes: setup +9.0 ps, hold +3.6 ps;
- the own clock slew check passes: 52.1 ps at SS, 41.1 ps at FF;
- ``make hold-buffers``: 2,864 hold buffers in 27,112 cells (tree stage
  2,529, first pass 302, last pass 33); by class, ports 1,386, scan hops
  772.5, SRAM inputs 486.5, crossings 112, other 97, gated branches 10.

Sign-off of run t35
-------------------

The steps of ``make signoff`` were run by hand on run t35's databases:
the partition's level and shift runs of run p13, then the top's level run
and its two shift runs, each at 6 threads, then the own checks with
``CHECK_DB=final``. The top's run was not recorded, so its record check
compared it with release 1.1's figures and failed on the four that moved
(cell area 3,930.1 against 4,501.2 um2, power 69.3 against 75.6 mW, wire
length, and excepted endpoints 8,506 against 8,518). Every other group
passed::

  SIGNOFF FAIL powassan_rl (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +9.0 ps, hold +3.6 ps (FF), power 69.3 mW, of which the
top's clock 1.84 mW, IR 0.82% on VDD and 1.04% on VSS, the clock's mean
arrival 400.9 ps at SS, port skew 37.3 ps, clock slew at TT 44.1 ps, 27,112
cells. The top's own group's shift slot drew 20.1 mW for 0.84% of drop,
the partitions' slot 42.0 mW for 0.54%.

Every own check passed but flat timing: chains, the shift simulation (88 of
88 chains, and its catches), the targets (5 of 5, SLVT 15.1% of 96,808
cells), clock slew at SS and FF at both levels (top 52.1 and 41.1 ps), the
partition's shift-slot IR and its timing view at the boundary. Flat
timing::

  flat_timing: func     slow  all paths                            -6.3       22.3
  flat_timing: func     fast  all paths                           158.2        3.6

The 5 paths under zero run from ``verdict_ready`` into the egress FIFO
pointers, which sign-off reads at +9.0 ps on the same path. The port
delays count from the register nearest the clock's mean arrival. With the
partitions as views that register's clock arrives at 430.5 ps; with their
netlists flat, the partitions' registers join the mean and it arrives at
445.8 ps. The egress registers' clock arrives at 340.1 ps in both. Between
runs t34 and t35 the clock mend had moved it from 372.0 ps and the top's
mean from 428.6 ps, since several of the buffers that it moved and made
the largest were the balance's delay buffers. Raising the last pass's
setup target from 8 to 24 ps was tried on run t35's first pass and put the
same two swaps on nearly every ``verdict_ready`` path, since the flow's
timer counts about 37 ps for them, so it was stopped before routing and
not kept.
