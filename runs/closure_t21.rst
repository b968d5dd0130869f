Clock feeds at both corners, the reset synchroniser ahead and hold on shortest paths (run t21)
==============================================================================================

Run t20 ended with hold -41.3 ps at FF on 88 ``verdict_ready`` inputs into
the egress FIFOs, setup -12.8 ps at SS on 28 ``send_*`` registers from the
core reset's synchroniser and 103.9 ps of clock slew at TT on the 8 registers
of one leaf. This record reads the causes in run t20's databases and
sign-off reports and follows run t21, which keeps run t20's route
(``6_final``) and replaces its three ECOs. Figures are sign-off's unless
marked; "flow" marks the flow's own timer on sign-off's parasitics.

Causes read in run t20
----------------------

- The hold misses and the setup of the same inputs. The shortest path of
  ``verdict_ready[2]`` into ``u_egress.gen_lane[2].u_fifo.taken_toggle``
  ran through an OR3 and took 64.8 ps at FF; the longest ran through an
  OAI21 and three hold buffers of the tree stage and took 215.4 ps at SS,
  26.4 ps short of the endpoint's limit. The hold ECO put its chains in
  front of the endpoint, on both paths at once, where the OR3 branch alone
  had 88 ps of setup room by the flow's timer. The capturing register stood
  8 ps after the reference register at SS and 27 ps after it at FF: per
  stage the egress clock path fell from SS to FF by 1.45 to 1.6 times, the
  reference path's RVT clock gate by 1.95, and one 97 um wire of the egress
  path by 1.28.
- The trunk to the east edge. From ``wire7588`` at the spine's centre the
  chain that feeds the egress registers (``clkrep_53_2`` onward) stood at
  x = 300.8 um at y = 99.9, 80.7, 61.3, 104.5, 123.1, 104.0 and 84.8 um,
  seven BUFx12 (SLVT) climbing up and down the spine's centre column, and
  then ran 97 um east in one wire. Every one of its 96 registers stood 10
  to 27 ps after the median at FF (sign-off's extraction of ``6_setup``).
- The reset setup. The synchroniser's last stage took its clock through
  twelve delay buffers of the tree stage's balance, 25 ps after the median;
  its fanout to the ``send_*`` registers runs through seven buffers of
  placement's repair and took 921 ps at SS.
- The clock slew. ``clkbuf_leaf_9__19141_`` (BUFx8) reached its registers
  48 um west and 34 um east at 117.2 ps of slew at SS; in the own check,
  ``clknet_2_2__leaf__19108_`` drove eleven BUFx12 repeaters and a leaf at
  175.6 ps.

What run t21 changes
--------------------

Run t21 keeps run t20's tree stage, global and detailed routing; group 4's
gate stands where that tree stage put it ("[INFO FLW-0037] group 4 gate at
321.2 32.7 um, 0.0 um from the centre of its 823 clock pins", its log).

``flow/scripts/clock_repair.tcl``, called by the clock ECO
(``eco_clock.tcl``) on sign-off's extraction of the route:

- ``split_slow_clock_nets``: a leaf net whose registers see more than 50
  ps of slew at SS takes a copy of its buffer for each group of registers
  (2 leaves); a slower net above the leaves keeps its loads and takes a
  stronger buffer (11 nets, BUFx12 to BUFx16f or BUFx24). A first trial
  split those nets too, and the subtrees below them, on new nets that the
  balance could not time, came out 22 ps later at SS at the median. New and
  changed nets now take a lumped wire load of 0.29 fF a micron until they
  are extracted (28.0 fF on the 97 um net above).
- ``straighten_late_subtrees``, after the balance: for each highest buffer
  whose ends all stand more than 8 ps after the median at FF, the chain of
  single-load buffers below it is made straight (each kept buffer feeds the
  farthest one within 50 um), and RVT delay buffers (BUFx4) ahead of the
  subtree give back the time this saves at SS: 39 subtrees, 174 chain
  buffers out, 110 delay buffers in. The egress trunk (9 leaves) lost five
  of its nine chain buffers and took four RVT buffers: by the flow's
  estimate, SS 806.3 ps before and 804.1 ps after, FF 477.1 ps before and
  454.8 ps after, against a median of 456.5 ps.
- ``refine_fast_corner``: the remaining leaves late at FF take RVT cells in
  their own part of the path, for the balance's delay buffers there; a leaf
  whose FF arrival does not come 2 ps earlier keeps its SLVT cells (47
  leaves looked at, 37 cells kept as RVT, 14 delay buffers out).
- ``advance_registers``: the two registers of ``u_core_reset_sync`` take a
  leaf of their own fed from their clock path 60 ps before the target at SS
  (``clknet_clkbal_708``); they are no scan flops and take the asynchronous
  ``rst_n``, so only their own fanout sees the earlier edge.

``flow/scripts/eco_hold.tcl``:

- Sign-off's endpoint tables still choose the endpoints and the size of each
  miss; the flow's timer on sign-off's parasitics now finds up to eight
  shortest paths to each, and each path that sign-off's offset makes short
  takes its own share of delay at the input pins with the most setup room
  (the worst over every path through the pin), the room counting the delay
  already on that path.
- A miss counts in stages of its own corner (9 ps at FF, 14 at TT, 24 at
  SS). The room ahead of an endpoint is capped by its setup slack in shift
  and capture, whose clocks and port budgets the flow's timer lacks. Where
  the flow's shortest path is not the one that sign-off failed (the
  synchronisers' first hop, timed only in the test modes), the chain stands
  in front of the endpoint.
- Data nets driven by a buffer whose loads see more than 230 ps of slew at
  SS are split into copies of the driver before the chains go in.

Sign-off's timing at each step
------------------------------

``--only slack`` (and ``clocks,electrical`` for the hold ECO's passes), SS
setup and FF hold in function mode unless marked::

   clock ECO (6_clk)     setup -25.6 ps on 12 (verdict_ready[1]), hold -47.6 ps on 571,
                         capture hold -129.8 ps at SS (apb_pwdata[22] to profile_word[22])
   setup ECO (6_setup)   setup +10.9 ps, every mode; hold as above
   hold ECO, pass 1      (run t21a) hold -28.1 ps on 182 (verdict_ready); capture setup
                         -98.0 ps at SS (apb_paddr[3] to apb_prdata[3]) and shift and capture
                         hold -67.8 ps at SS on 15 synchroniser hops (u_write_pointer_sync)
   hold ECO, pass 2      (run t21b) hold -26.5 ps on 175; shift hold -14.7 ps at FF on 110
                         lane counter snapshots (the second path into each); 35 pins over
                         320 ps of slew (339.1 ps, loads of the reset tree's place5314)
   hold ECO, pass 3      (run t21c) setup +7.7 ps; hold -21.1 ps at FF on 67 (verdict_ready),
                         -5.9 ps at TT on 10, -8.6 ps at FF in shift on 4 (event ring
                         hold_record into ram_write_data); clocks and electrical pass

The first pass counted every miss at 9 ps a stage and put about 16 stages
in front of APB inputs that missed hold by 129 ps at SS in capture, which
cost their capture setup 425 ps; where the flow's path was not sign-off's,
nothing was mended. The second left the next path into each lane counter
snapshot short, and its routing left the loads of one net of the reset
tree over the slew limit, where the first pass, routed otherwise, had
passed. The third pass put 3,039 BUFx2 (RVT) at 1,195 pins, 936 in front of
endpoints and 2,103 ahead of them, split three data nets of the reset tree
(``net5314`` at 286.2 ps, ``net6618``, ``net5316``) and routed with no
violation.

The clock arrivals of sign-off's extraction of ``6_clk`` against the median
of all core registers, 5th to 95th percentile of each group (run t20's
figures from its record, on ``6_setup``)::

   group            registers   SS (ps)        FF (ps)        t20 SS       t20 FF
   lane counters       2,696    -14.6 to 35.6   -9.5 to 28.3   -13 to 21    -12 to 12
   egress                168    -14.6 to 11.9    0.0 to 15.0   -18 to 8       6 to 27
   ingress                58      2.0 to 28.5    8.8 to 17.2    -9 to 6       8 to 16
   send_* registers      368    -18.1 to 5.8   -26.7 to -9.2  -16 to 10    -20 to -3
   reset synchroniser      2    -64.5          -46.4          -9.2         -10.8

The egress registers came 12 to 14 ps earlier at FF against SS, less than
the flow's estimate promised; the lane counters spread wider at the top
(more than 20 ps late at SS: 450 registers, t20 78). The synchroniser
stands 64.5 ps ahead at SS.

Run t21's sign-off
------------------

``make signoff`` on that database (partition p11, top t21) ended with
``SIGNOFF PASS`` at ``rl_partition`` again and ``SIGNOFF OPEN`` at
``powassan_rl``, open in slack and in its record row only; every other check
passes, DRC and LVS among them::

   setup/func/SS     +7.7 ps (every mode passes; t20: -12.8 ps on 28 reset paths)
   hold/func/FF      -21.1 ps   verdict_ready[6] to the egress FIFO's write_pointer[2], 67 endpoints
                                (t20: -41.3 ps on 88)
   hold/func/TT      -5.9 ps    the same inputs, 10 endpoints (t20: -22.2 ps on 23)
   hold/capture/FF   -20.5 ps   the same inputs, 68 endpoints (t20: -40.6 ps)
   hold/shift/FF     -8.6 ps    u_event_ring.hold_record[254] to ram_write_data[9], 4 endpoints
   clocks            pass: clock slew 52.4 ps (t20: 103.9 ps at TT on 8 pins), port skew 67.6 ps
   electrical        pass
   IR                1.53% on VDD (clkbal_450, 274.9 um, 2.4 um) and 1.28% on VSS at 75.5 mW
                     (clock 7.9 mW; t20: 1.54%, 1.29%, 76.1 mW, clock 8.4 mW)
   shift slots       the top's own group 1.47% on VDD and 1.11% on VSS at 27.0 mW; the
                     partitions' slot 0.54% and 0.50% at 42.1 mW

The top holds 33,569 cells (t20: 32,586) and the block 103,265 against about
101,000: the hold ECO's 3,039 buffers (t20: 2,008) come on top of the tree
stage's 4,852 (``flow/scripts/hold_buffers.py`` on the final database, by
class: scan hops 1,413, SRAM inputs 661, gated branches 980, ports 1,520,
other 279, as in run t20, whose tree stage this run keeps).

Counted on the final databases: SLVT cells are 17.4% of the partition's
17,424 (3,030, run p11) and 11.3% of the top's 33,569 (3,785); the
partition holds 1,642 hold buffers (``hold_buffers.py``, run p11). The
partition's own sign-off in this ``make signoff`` drew 15.00 mW and 0.35%
of drop on VDD and VSS for the attack workload, and 2.84 mW and 0.067% over
its shift phase.

The own checks of ``make signoff``:

- chains (88, longest 185), the shift simulation on the final netlists (88
  of 88 chains intact; it still fails on a broken chain and on an open
  group gate), the targets (5 of 5), the partition's clock slew (49.4 ps at
  SS, 31.2 ps at FF), its shift-slot IR (0.334% of 0.5%) and its timing view
  at the boundary (within 3 ps at SS and FF, and the check failing on a view
  of the wrong corner): pass;
- clock slew at the top: 77 of 9,708 clock pins over 60 ps at SS and 66 at
  FF (t20: 99 and 76), worst 102.2 ps at SS and 96.8 ps at FF at
  ``clkrep_17_1/A`` (t20: 168.2 ps at ``clkleafm_3/A``), then
  ``clkrep_359_2/A`` (82.9 ps, the 97 um wire of the east trunk) and the
  clock ECO's delay buffers ``clkeco_22``, ``clkeco_102`` and others (74 to
  78 ps): buffer inputs at the end of single-load nets, which the slew
  repair of the clock ECO leaves alone; every register clock pin is under
  the limit (worst 59.9 ps) and the clock gates reach 41.5 ps;
- flat timing (flow constraints in function mode, both netlists): function
  hold -32.6 ps at FF (the ``verdict_ready`` inputs, counted from the mean
  arrival of all registers of both levels), setup -1.1 ps at SS on the
  ``rst_n`` bound into clock gate ``_34814_``, shift hold -8.6 ps at FF (the
  event ring), capture hold -32.6 ps at FF; across every partition's
  boundary setup and hold pass (hold at least +2.6 ps at FF, t20: +2.7 ps).

The flat timing's clock insertion of each group (mean of its registers, in
ps from the ``clk`` pin, run t21)::

   group        gate SS   registers SS (min to max)     gate FF   registers FF (min to max)
   0            570.2     816.5 (772.7 to 846.3)         346.0     500.5 (479.3 to 526.6)
   1            580.5     823.9 (780.0 to 853.6)         347.0     499.6 (478.4 to 525.7)
   2            556.7     799.9 (756.0 to 829.6)         361.8     514.3 (493.1 to 540.4)
   3            571.2     817.2 (773.3 to 846.9)         376.3     530.6 (509.5 to 556.8)
   4 (top)      110.4     827.8 (754.7 to 912.1)          63.3     529.9 (478.6 to 602.6)

IR maps of run t21 from ``make ir-maps`` (bins of 2 um), the attack
workload (``ir_top_t21_func_vdd.png``, ``ir_top_t21_func_vss.png``) and
the shift phase: the top's own group's slot, a whole 2 ns cycle of its test
clock (``ir_top_t21_shift_vdd.png``, 1.47%), and the partitions' slot
(``ir_top_t21_shift_partitions_vdd.png``, 0.54%).

.. figure:: top_t21.png

   The top of run t21 after the clock, setup and hold ECOs, drawn by
   ``flow/scripts/picture_boxes.py`` and ``flow/scripts/picture.py`` from
   ``6_eco.odb``: the four partitions (grey) above the spine, the event ring
   (purple) and lane counters (olive) round the event SRAMs at the centre,
   the descriptor registers at the west edge (orange) and the egress
   registers at the east edge (cyan).

.. figure:: ir_top_t21_func_vdd.png

   Static drop on VDD of run t21 for the attack workload (worst 1.53%).

The hand-off views were built by ``make views`` from these databases and
sign-off runs (``build/views/manifest.csv`` names p11 and t21). The top's
sign-off read the partition's ``rl_partition.SS.lib``, ``.TT.lib``,
``.FF.lib`` and ``rl_partition.lef`` in ``build/rl_partition/``, the files
that ``make views`` copies (``signoff/powassan_rl.toml``); the partition's
boundary check compared those views with ``6_final.v`` and sign-off's
``SS.spef`` and ``FF.spef``, which ``make views`` copies too; the flat
timing read the same parasitics with a netlist written from the same
database (``checks/write_netlist.tcl``).

What stays open
---------------

- The top's own clock slew check: the inputs of buffers at the end of long
  single-load clock nets (102.2 ps at ``clkrep_17_1/A``); a repeater on such
  a wire in the clock ECO was not tried.
- Flat timing's setup of -1.1 ps at SS on the ``rst_n`` bound, through the
  flow constraints that keep ``test_mode`` free; sign-off's modes pass.

- Hold at FF on the ``verdict_ready`` inputs: with the egress registers
  still 0 to 15 ps late at FF, their shortest paths have no setup room at
  SS for the delay that hold needs; a second straightening on the
  extraction of the first, or a feed for the egress leaves alone, was not
  tried. Read on the final database (sign-off's extraction, the worst path
  into ``u_egress.gen_lane[6].u_fifo.write_pointer[2]``): the capturing
  clock runs through the ``clkbuf_3_5_0`` subtree, not the one that was made
  straight, and its stages ``clkrep_338_1``, ``clkbuf_3_5_2`` and
  ``clkrep_340_0`` fall only 1.40 to 1.43 times from SS to FF (40.7, 42.2
  and 37.8 ps at SS: long wires); the RVT delay buffer the straightening put
  ahead of one of its subtrees (``clkeco_straight_50``, BUFx4) took 45.3 ps
  at SS and 30.1 ps at FF with its input wire, 1.50 times, against 1.96 in
  the library at its load, since the legaliser put it away from its net.
- Hold in shift on the 4 event ring registers (``hold_record`` into
  ``ram_write_data``): a trial of the same hold ECO with up to 32 paths an
  endpoint in place of 8 (on a copy of ``6_setup``, script not committed)
  put 3,041 buffers and gave, by sign-off's ``--only slack``, -7.8 ps on 3
  of them and -22.7 ps at FF on 72 ``verdict_ready`` inputs, so the path
  count is not what leaves them; their cause was not traced.
- The hold ECO now takes 3,039 buffers (t20: 2,008), since the clock ECO
  left more short paths (571 at FF against 423) and every short path to an
  endpoint now takes its own share.
- The lane counters' wider spread at SS after the clock ECO was not traced
  to a cause.
