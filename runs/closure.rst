Closure of both levels (runs p8 to p10, t10 to t14)
===================================================

Run t9 routed the top with five classes of misses: the descriptor inputs'
setup, hold at FF, test-mode timing, slew, and the clock structure. The
partition signed off in run p6 but carried a clock slew miss of its own and,
like the top, far more hold buffers than its logic needs. This record follows
the rounds that took both levels from there.

Hold buffers
------------

``make hold-buffers`` (``flow/scripts/hold_buffers.py``) traces every buffer
that hold repair inserted (cells named ``hold<n>``) from its driver to its
loads and sorts it by the path that it delays. A buffer that delays several
loads is shared among them. Before this round:

.. list-table::
   :header-rows: 1

   * - class
     - p6 (partition)
     - t9 (top)
   * - scan hops
     - 2,426
     - 5,938
   * - SRAM inputs
     - 446
     - 485
   * - paths across gated branches
     - 929
     - 680
   * - crossings
     - 0
     - 0
   * - ports
     - 748
     - 513
   * - other
     - 9
     - 350
   * - all hold buffers, share of the level's cells
     - 4,557 of 20,317 (22%)
     - 7,965 of 29,353 (27%)

The logs' RSZ-0032 lines count fewer (1,723 and 890 in p6), because repair
restarts its count when it backs out a trial buffer, so the traced figures
above stand. Scan hops were the largest class at both levels, for two
causes. In the partition the clock skew between scan neighbours was near zero
(median 0 ps at FF), but a bare hop from QN to SI has only 10 to 25 ps of hold
slack, and repair at global routing kept 25 ps of margin on every endpoint. At
the top, the stitcher had taken flops in placement order within each group,
so a chain stepped from one functional clock gate's subtree to another's at
nearly every second hop, and the tree builder balances those subtrees only
coarsely (up to 70 ps apart at FF).

Both causes were fixed at the source. The stitcher now takes each leaf clock
gate's flops in a row before it moves on, and repair keeps 5 ps of margin at
the tree and 10 ps at global routing in the partition (5 ps at the top). The
endpoints that needed more get it from the flow constraints alone: 30 ps of
hold uncertainty at the SRAMs' clock pins and at the top's partition and event
SRAM clock pins, and 15 ps at the partition's input ports, which flat timing
reads a few ps worse than the partition alone.

.. list-table::
   :header-rows: 1

   * - class
     - p6
     - p8
     - p9
     - p10
   * - scan hops
     - 2,426
     - 102
     - 152
     - 166
   * - SRAM inputs
     - 446
     - 573
     - 631
     - 601
   * - paths across gated branches
     - 929
     - 150
     - 281
     - 83
   * - ports
     - 748
     - 602
     - 681
     - 786
   * - other
     - 9
     - 4
     - 3
     - 5
   * - all, share of the partition's cells
     - 4,557 of 20,317
     - 1,430 of 17,204
     - 1,747 of 17,528
     - 1,641 of 17,424

Run p8 repaired with 5 ps at global routing and signed off with +3.3 ps of
hold at FF, less than the 4 to 6 ps that flat timing takes off a block's own
paths, so p9 went to 10 ps. The chains got longer (9.0 mm of chain wire in the
partition against 4.7 mm), which costs nothing in shift at 100 MHz.

Partition runs p8 to p10
------------------------

Run p8 took the partition from its scan stage with the stitcher, the margins,
ICGx2 clock gates at the gated subtrees' roots and a 20% slew margin in
repair. A sign-off run of its slack, clocks and electrical checks passed
(setup +3.9 ps, hold +3.3 ps). Its placement stage had run a tie fanout repair
that named masters the netlist does not hold and did nothing, so run p9 went
again from placement with that fixed and the 10 ps margin. Global routing of
p9 ended at -0.5 ps and +10.0 ps hold, and the flow's routed report at
+4.4 ps and +1.2 ps.

Sign-off of p9 passed every check but one::

   FAIL  sdc          26 of 29 items passed
           fail driver/func: clk: driven by ICGx4_ASAP7_75t_SL, and the specification has BUFx2_ASAP7_75t_R
   figures: power_mw=15.007 setup_slack_ns=0.00417 hold_slack_ns=0.005581

Its constraints had named the top's ICGx4 group gate as the clk driver, which
had cleared the port net's slew in run p6 (26 ps against 60.5). The
specification drives every port from a BUFx2, so the constraints went back to
it, and run p10 puts the tree's root buffer beside the pin instead, as run p7
had tried. p7 had failed on the weak ICGx1 gates at the gated subtrees'
roots, which are ICGx2 now.

Run p10 went again from global placement with those constraints and the
port buffer. Its sign-off passed in full and was recorded::

   SIGNOFF PASS rl_partition: 28 passed
   figures: power_mw=15.022 setup_slack_ns=0.010564 hold_slack_ns=0.005727

The project's clock slew check, on sign-off's extraction of p10, now passes
in every mode, at 52.0 ps worst at SS (a gated subtree's first buffer) and
31.2 ps at FF, against p6's 60.5 ps on the port net. The shift phase draws
2.84 mW and drops 0.061%, at most 0.30% in a slot by the five-times bound.
p10 has 17,424 cells after global routing, against p6's 20,317.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - worst hold (ps)
     - cells
   * - p8
     - sign-off (slack, clocks, electrical)
     - +3.9
     - +3.3 (FF)
     - 17,204
   * - p9
     - sign-off, failed on the clk driver
     - +4.2
     - +5.6 (FF)
     - 17,528
   * - p10
     - sign-off
     - +10.6
     - +5.7 (FF)
     - 17,424

Top runs t10 and t11
--------------------

Run t10 was the first with the new clock structure: the partitions' group
gates (ICGx4) fixed below their partitions' clk pins, group 4's gate at the
centre of its 823 clock pins, and the ingress, ``desc_ready`` and
``desc_time_now`` registers fixed at the west edge. At its tree stage the
descriptor inputs no longer bound setup (worst -2.8 ps, on ``verdict_ready``)
and the trunk came out as::

   [INFO FLW-0038] u_test_clocks.u_group_gate0.u_cell/CLK at 438.6 ps
   [INFO FLW-0038] u_test_clocks.u_group_gate4.u_cell/CLK at 145.3 ps

Group 4's tree is deeper than a partition's, so the builder holds the
partitions' gates about 300 ps back. With each select register on its own
gate's trunk net, as t10 had them, the rotation from register 4 to register 0
would need that much hold delay. All five registers now take the latest
gate's trunk net (specification, section Clocking).

Run t11 took that into its tree (+2.9 ps setup, -0.3 ps hold after repair)
but overflowed in global routing beyond 58 extra rounds. A separate global
route of its tree stage found 600 of the 833 overflowing gcells within 6 um of
the west edge, on M2 and M4, where the ingress registers stood packed side by
side::

   M2              882533        214996           24.36%             7 /  0 / 517
   M4              970748        186265           19.19%             2 /  0 / 228

Each ingress register now has a column of its own, 3.24 um wide, with odd rows
offset by half a column. The same probe on run t12's tree stage found 265
overflowing gcells, none at the west edge, and the rest at the spine's centre
beside the event SRAMs, where run t9 had them too and global routing cleared
them in five rounds.

Top runs t12 to t14
-------------------

Run t12 took the spread ingress columns through its tree with p9's views. The
partitions' ``clk`` pins now see 22.6 to 25.9 ps of slew after global routing
(401.7 ps in t9), but group 4's gate, an ICGx4 driving the root of a tree of
823 clock pins, showed 102.6 ps at its output. It became ICGx8DC. At global
routing the egress paths came out 16.6 ps short although they had met timing
at the tree, because global routing put group 4's gated branches about 150 ps
behind its ungated one, which the egress registers hang on::

   reference (mean arrival)  740.7 ps  gen_counters[3].u_lane_counters.pkt_pass[48]/CLK
   egress register           572.6 ps  u_egress.gen_lane[5].u_fifo.read_pointer[3]/CLK

Run t13 took p10's views and the ICGx8DC gate from its tree, and routed with
no violation after 40 minutes on 4 threads (441 mm of global routes, 18 extra
rounds of global routing against the spine's centre). The flow's report at
global routing and after extraction::

   5_1_grt   wns -30.8 ps   worst hold -19.5 ps   cells 27,437
   6_final   wns -19.2 ps   worst hold -39.2 ps
   -19.2    12  u_event_ring.rr[2]$_DFF_P_/QN -> u_event_ring.ram_write_data[33]$_DFF_P_/D
    13.7     8  verdict_ready[5] -> u_egress.gen_lane[5].u_fifo.read_pointer[3]$_DFFE_PP_/D

The egress paths gained 44 ps from global routing to extraction, as run t9's
setup had, so the global route's estimate of the gated branches was the
pessimistic one.

Run t14 tried to pull the egress registers' clock 60 ps later with three
BUFx4 on each of their 16 leaf nets. Its global routing ended at -1,593 ps,
on spine paths into partition 2 where setup repair had taken out repeaters
and left an INVx1 to drive a long wire (2.0 ns of delay), and hold repair
stopped after one buffer (RSZ-0064). The cause was not found in the time
left, t13's routed result showed that the egress needed no skew, and the
script went back to t13's.

The hold buffers of t13, traced as above:

.. list-table::
   :header-rows: 1

   * - class
     - t9
     - t13
   * - scan hops
     - 5,938
     - 549
   * - SRAM inputs
     - 485
     - 1,120
   * - paths across gated branches
     - 680
     - 1,189
   * - ports
     - 513
     - 1,692
   * - other
     - 350
     - 429
   * - all, share of the top's cells
     - 7,965 of 29,353 (27%)
     - 4,978 of 27,437 (18%)

The block now holds 4 x 17,424 + 27,437 = 97,133 cells after global routing,
against 110,453 before and the estimate of about 101,000. The scan hops, the
largest class before, fell by more than nine tenths at both levels. The
input ports are the largest class now at both levels: at the top, 1,684 of
the buffers delay inputs from the ports, whose registers take the clock about
150 ps ahead of the mean arrival that the inputs' hold counts from.

Sign-off of run t13
-------------------

``signoff run`` of the top (commit ``2c43752``, p10's views) ended with 23
checks passed, DRC, LVS, routing, IR, crossings, equivalence and mutants
among them::

   SIGNOFF FAIL powassan_rl (not signed off): 23 passed; failed: gatesim, sdc, constrained; open: slack, clocks, electrical, record
   figures: power_mw=70.389 ir_drop_pct=1.270 setup_slack_ns=-0.18153 hold_slack_ns=-0.05851

Three of the failures came from the constraints and the bench list of that
commit and are fixed since:

- ``gatesim``: the testbench run ``stagger`` assumes flops that load D in
  shift, and on the scan netlists it fails (214 mismatches). It left sign-off's
  bench list and stays in the testbench's own list and in
  ``stagger-catches``.
- ``constrained`` refused 511 ports timed for setup with their hold cut in
  shift and capture, and ``sdc`` refused capture inputs referred to the test
  clock's falling edge, outside the specification's 0 to 40% budget from the
  mean arrival. That reference had also made ``rst_n`` 181 ps late at a clock
  gate's enable. The held inputs are now untimed in the mode that holds them,
  and the capture inputs keep the budget.

A second run of ``slack``, ``sdc``, ``constrained`` and ``exceptions`` with
the constraints of the head passed the last three. The slack that stays open,
against t9:

.. list-table::
   :header-rows: 1

   * - item
     - t9
     - t13
   * - setup, func, SS
     - -36.2 ps, 50 endpoints (descriptor inputs)
     - -19.2 ps, 1 endpoint (event ring)
   * - hold, func, FF
     - -9.5 ps, 2 endpoints
     - -37.6 ps, 72 endpoints (``scan_in`` into the counters' chains)
   * - hold, shift and capture, FF
     - -391 ps, 691 endpoints (functional inputs)
     - -58.5 ps, 159 and 163 endpoints (``target_request`` to
       ``event_enable``)
   * - data slew over 320 ps, SS
     - 103 pins, worst 1.2 ns
     - 29 pins, worst 395.7 ps
   * - clock slew, TT
     - 162.9 ps, 10 pins
     - 114.8 ps, 8 pins
   * - port skew, SS
     - 82.0 ps
     - 56.7 ps (limit 56)

The new hold misses have causes of their own. ``scan_in`` is timed in
function mode at 0 to 40% of the core clock from the mean arrival, and the
counters' gated branches take the clock later than that. The
``target_request`` registers are on the APB side and take group 4's clock
through the clock multiplexer in test mode, later than the core's registers;
function mode times these paths as a crossing, so no repair of the flow sees
them. Both need hold repair under the modes that time them.

The shift phase draws 15.4 mW and drops 0.453% over it, so the five-times
bound gives 2.26% in a 2 ns slot against 1.9% (t9: 0.377% and 1.885%). The
bound puts all five groups' switching into one slot and is the weak part of
this figure; a bound per group, or a stronger grid where the shift map shows
the drop, is the next step.

The project's own checks on the final databases of p10 and t13, each on
sign-off's parasitics, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chains
     - 88 chains, longest 185, each in its group
   * - shift simulation
     - 88 of 88 chains intact with the stagger timing; fails on a broken
       chain and on group gate 3 held open
   * - targets
     - 5 of 5
   * - clock slew
     - partition passes (52.0 ps at SS, 31.2 ps at FF); top 105 of 6,840 pins
       over at SS, worst 199.0 ps at the root of group 4's tree
   * - flat timing, func
     - setup -19.2 ps at SS (the event ring path), hold -43.3 ps at SS and
       -66.8 ps at FF on all paths; across the boundaries setup +45.2 ps
       worst, hold -0.3 ps (partition 1) and -3.0 ps (partition 2) at FF
   * - flat timing, shift
     - across the boundaries +925 ps setup and +2,013 ps hold or more; all
       paths hold -39.1 ps at SS and -58.5 ps at FF (the APB-side paths)
   * - flat timing, capture
     - SS: across the boundaries +925 ps setup and +61 ps hold or more, all
       paths hold -54.3 ps; FF did not finish in 36 minutes and was stopped,
       so it is unjudged
   * - shift-slot IR
     - partition 0.304% in a slot (limit 0.5%); top 2.263% (limit 1.9%)
   * - boundary timing of p10's view
     - every judged figure within 3 ps at SS and FF

A repair of the routed top on its own extraction was tried as a trial script
(not kept): it fixed 123 slew violations and added 178 hold buffers, but its
setup repair left -37.0 ps at the egress, and detailed routing of the 2,394
touched nets still had 7,863 violations after 14 minutes, when it was
stopped.
