Top clock gates, mixed nets, row-end supply and a setup ECO (run t20)
=====================================================================

Run t19 (t17's route with the clock and hold ECOs) ended ``SIGNOFF OPEN``
with setup -55.5 ps and hold -34.7 ps at FF on the ``verdict_ready`` inputs,
-49.3 ps of setup into the event ring's clock gate enables, one clock pin and
one data pin over their slew limits and IR 2.025% on VDD. The project's own
clock slew check failed on 203 pins at SS. This record reads the causes of
those misses in t19's sign-off reports and follows run t20, which took a
fix for each from the floorplan on, with p11's views. Figures are
sign-off's at SS unless marked; "flow" marks the flow's own timer.

Causes read in run t19
----------------------

- The egress registers of lanes 2 to 7 reached their clock 36 to 56 ps
  before the median of all registers at SS, and 0 to 7 ps after it at FF
  (lane 0: 6 ps and 31 ps after). Setup of the ``verdict_ready`` inputs
  at SS wants the capturing register late, hold at FF wants it early, so
  both failed on the same endpoints. Lane 7's pointers hung on a leaf buffer
  that the clock ECO had split off a mixed clock net after routing, and
  balanced with no extracted wires for the new net; they stood 55 ps early.
  The ports count from a reference register whose whole clock path takes
  OCV (no clock reconvergence credit: 0.0 ps in the report although the two
  paths share about 0.43 ns), so the budget shrinks by about 10% of the tree's
  depth at each corner.
- The event ring's gate ``_34802_`` took its clock at 578 ps at SS (early
  derate) against its registers' 950 ps: the gate stood where placement
  left it beside its enable logic, 6 to 40 um from the root of its own
  subtree, and the subtree's builder tree and balance chains came below it.
  Its enable arrived through 11 cells with 148 ps of slew on a long net.
- The same placement left group 4's ICGx1 gates driving 30 to 40 um of wire
  to their subtrees' roots: 174.1 ps of slew at SS at ``clkbuf_0__19193_/A``
  in the own check.
- The data pin ``_23754_/A`` (386.5 ps) is the end of a 114 um net of the
  west-east traffic (``send_arrival[66]``), driven by a BUFx3 (LVT) that
  placement's repair left; the flow's estimate had kept it under its margin.
- The IR peak (2.025% on VDD at ``clkrep_360_26``, 288.6 um, 11.1 um) stands
  at the first sites of the rows that start at event SRAM 0's halo. The
  regular M5 pair nearest that row end lies in the halo, over no row, so the
  rows' first 5 um hang from the next pair on M1 and M2 alone, where the
  clock ECO's BUFx4 chains and repeaters stand; 9 um into the rows the drop
  is 1.0%. The second peak (VSS, 1.922% at ``clkrep_403_27``, 301.2 um,
  95.0 um) is the end of the channel rows at partition 2's halo.

What run t20 changes
--------------------

- ``flow/scripts/pdn_top.tcl``: every row end beside an SRAM or partition
  takes an M5 pair over its last sites, unless a regular pair lies within a
  micron (10 row ends, 8 pairs added).
- ``flow/scripts/clock_tree_top.tcl``: the 103 functional clock gates take
  ICGx2, as the partition's do; ``rehang_clock_gates`` first moves each of
  group 4's 97 gates beside the loads of its output (the root of its own
  subtree), and the feed from the register tree covers the distance with
  buffers; ``split_mixed_clock_nets`` moves the registers of mixed clock
  nets to leaf buffers of their own before the balance (100 nets), where
  the clock ECO alone had done it after routing; repair after the tree
  repeats data nets over 90 um (``max_wire_length``, 1,844 buffers on 1,434
  nets).
- ``flow/scripts/global_route_top.tcl``: the shared global routing script
  without its hold repair at the top. The first attempt of run t20 kept it:
  legalisation after hold repair moved cells 13,430 um in all (HPWL up 3%),
  and the incremental route that follows had not ended after 50 minutes, as
  in run t16 (23,430 um, 5%); it was stopped. A second attempt routed that
  legalised placement again whole instead, and ended with 155 gcells over
  capacity, all within 10 um of the west edge among the descriptor ports'
  registers and hold buffers. The top's hold is now left to the tree
  stage's repair and to the hold ECO, which places its buffers without
  moving other cells.
- ``flow/scripts/eco_setup.tcl`` (stage ``powassan_rl-setup-eco``, 6_setup):
  on sign-off's parasitics of the clock ECO's database, the resizer repairs
  setup by sizing and threshold swaps alone, with the clock network's cells
  untouched and no pin swapped, so every net keeps its pins; the changed
  cells are legalised alone and their nets routed again. Sign-off's timing
  of 6_setup feeds the hold ECO. On run t19's clock ECO database (a trial)
  it resized 409 cells (174 up, 235 threshold swaps), took the flow's worst
  setup from -66.6 ps to -47.7 ps (group 4's enable from its select
  register, a path that function mode turns off) and routed 515 nets again
  with no violation.
- ``flow/scripts/eco_common.tcl``: the three ECOs share their start, routing
  checks, fill and output.

The tree stage
--------------

.. list-table:: Tree stage, run t17 against run t20
   :header-rows: 1

   * - figure
     - t17
     - t20
   * - clock ends at SS (ps)
     - 892.0 to 937.7
     - 799.6 to 938.8 (10% 806.2, 90% 833.0)
   * - target (ps)
     - 905.2
     - 811.1
   * - delay buffers
     - 953
     - 885
   * - hold buffers after the tree (``hold_buffers.py``)
     - 5,678
     - 4,858
   * - gated branches' share of them
     - 1,577
     - 983
   * - ports' share of them
     - 1,827
     - 1,520
   * - setup after the tree, flow (ps)
     - -31.2
     - -6.8

Global routing
--------------

Global routing of run t20 (``global_route_top.tcl``) took 7 minutes: no
overflow (476,207 um of wire, t17: 480k), electrical and setup repair, no
hold repair, and an incremental route after legalisation that moved cells
49.5 um in all. The flow's report: setup +0.7 ps (the ``verdict_ready``
inputs), hold -55.6 ps, 30,347 cells at the top.

Detailed routing and the ECOs
-----------------------------

Detailed routing ended with no violation in 13 minutes. Sign-off's timing
at each step (``--only slack``; SS setup and FF hold in function mode)::

   route (6_final)     setup -35.8 ps on 51 endpoints (the core reset's synchroniser
                       into the send_* registers), hold -53.8 ps on 574
   clock ECO (6_clk)   setup -29.5 ps on 14 (verdict_ready[1]), hold -47.5 ps on 423
   setup ECO (6_setup) setup -0.1 ps on 1 (the core reset's synchroniser into
                       send_class[39]), hold -47.5 ps on 424

The clock ECO split one mixed clock net (the tree stage had split 100) and
balanced 501 ends (577.5 to 900.7 ps at SS on the extraction, 10% 782.2,
90% 843.8 ps) to 843.8 ps with 230 delay buffers (t19: 91 nets split, 386
buffers). The setup ECO resized 29 cells (13 up, 16 threshold swaps) and
routed 66 nets again.

The clock arrivals of sign-off's extraction of 6_setup, against the median
of all core registers (853.5 ps at SS, 485.3 ps at FF; t19 941.9 and 528.4),
5th to 95th percentile of each group::

   group            registers   SS (ps)      FF (ps)      t19 SS       t19 FF
   lane counters       2,696    -13 to 21    -12 to 12    -50 to 16    -26 to 19
   egress                168    -18 to 8       6 to 27    -55 to 6      -7 to 31
   ingress                58     -9 to 6       8 to 16     -2 to 34     17 to 39
   send_* registers      368    -16 to 10    -20 to -3     0 to 34     -8 to 17

The egress registers at the east edge, at the end of long repeated wires,
still stand 6 to 27 ps after the median at FF where they meet it at SS:
the balance is made at SS, and their share of wire delay, which the fast
corner speeds less than cells, is larger than that of the ends near the
spine's centre.

The first hold ECO
------------------

The hold ECO put 2,062 BUFx2 in front of 860 endpoints, 98 of them short of
setup room by its estimate. Its detailed routing first stopped on
``gen_counters[0].u_lane_counters.pass_seen[0]/SE`` (DRT-1231, no access
point), on a scan enable net that the ECO had not touched, and again with a
free site kept beside each new buffer; with the access points of every
instance computed before routing (``pin_access``), it routed with no
violation. Sign-off of that database (``--out`` of its own, run t20a in the
table)::

   setup/func/SS     -30.9 ps   verdict_ready[5] to the egress FIFO's taken_toggle, 28 endpoints
   hold/func/FF      -38.3 ps   verdict_ready[0] to the egress FIFO's read_pointer[0], 78 endpoints
   clocks slew/TT    108.4 ps   gen_counters[1].u_lane_counters.snapshot_uncorrectable[10], 8 pins
   electrical        passes (t19: 386.5 ps on one pin)
   IR                1.54% on VDD, 1.29% on VSS (t19: 2.025% and 1.922%), passes

Every setup miss came from the ECO's own buffers: the 28 endpoints had 42
to 62 ps of setup at SS before it. The ECO took a buffer at 16 ps at SS and
9 ps at FF; the endpoints it delayed lost 2.0 ps of setup at SS for each ps
of hold gained at FF (median of 1,317 endpoints, 2.4 at the 90th
percentile), and up to 31 ps a stage at SS among the egress registers,
where the legaliser puts the buffers further from their pins. A stage now
counts 32 ps at SS.

The clock pins over 60 ps at TT hang on one leaf buffer,
``clkbuf_leaf_9__19141_`` (BUFx8, at 307.5 um), whose nine registers of
lane 1's counters stand from 259.1 to 340.8 um: 48 um west and 34 um east
of it, under the 55 um at which the tree stage gives a far register a leaf
buffer of its own (``clock_register_reach``).

Run t20's sign-off
------------------

With a buffer stage counted at 32 ps at SS, the hold ECO put 2,008 BUFx2 in
front of 837 endpoints, 99 of them short of setup room, and routed them with
no violation. ``make signoff`` on that database (run t20) ended ``SIGNOFF
FAIL``: the pending list still held its rows for electrical and IR, which
now pass, and a row under which nothing fails fails. Those rows are gone;
the rest::

   setup/func/SS     -12.8 ps   the core reset's synchroniser to send_class[39], 28 endpoints
   hold/func/FF      -41.3 ps   verdict_ready[2] to the egress FIFO's taken_toggle, 88 endpoints
   hold/func/TT      -22.2 ps   the same inputs, 23 endpoints
   hold/capture/FF   -40.6 ps   the same inputs, 88 endpoints
   clocks slew/TT    103.9 ps   the 8 pins of clkbuf_leaf_9__19141_'s registers
   electrical        passes
   IR                1.54% on VDD and 1.29% on VSS at 76.1 mW (clock 8.4 mW), passes
   port skew, DRC, LVS, routing, crossings, equivalence, function checks: pass

The setup misses are all ``send_*`` registers whose synchronous reset comes
from the core reset's synchroniser through a net of 118 loads; the setup ECO
had left them at -0.1 ps, and the hold ECO, which routed that net again
because one of its loads took a delay buffer, made its buffer 20 ps slower.
The hold misses are the ``verdict_ready`` inputs of the egress FIFOs, whose
setup path from the same port leaves no room for the buffers that hold at
FF would take (the clock arrivals above; the ECO's ratio of setup spent to
hold gained). Run t19's setup misses on those inputs (-55.5 ps) and on the
event ring's clock gate enables (-49.3 ps) are gone.

The hold buffers of the final database by ``flow/scripts/hold_buffers.py``
(the tree stage's repair; the hold ECO's 2,008 buffers come on top)::

   class             buffers   share  paths
   scan hops          1413.2   29.1%    733   different roots 585, from scan ports 497, same root 331
   SRAM inputs         661.0   13.6%    272
   gated branches      980.3   20.2%    876   different roots 980
   ports              1520.0   31.3%   1128   from input ports 1490, to block inputs 30
   other               277.5    5.7%    267

The top holds 32,586 cells (t19: 34,485), the block 102,282 against about
101,000.

What stays open
---------------

- Hold at FF on the ``verdict_ready`` inputs: the balance at SS alone leaves
  the east edge's wire-heavy clock paths late at FF. Balancing on both
  corners, or a tree for the egress registers whose wire share matches the
  rest, was not tried.
- Setup on the ``send_*`` registers' reset: a setup pass after the hold ECO,
  or a reset net that the hold ECO does not route again, was not tried.
- Clock slew at TT on one leaf: a shorter reach for a far register's own
  leaf at the tree stage was not tried.
- The repair of data nets over 90 um costs 1,844 buffers; a longer reach was
  not tried.
- The own clock slew check at the top: a leaf whose far registers each take
  a repeater from one driver; one leaf buffer for the far registers together,
  and the mixed-net split before the repeaters rather than after, were not
  tried.

.. figure:: top_t20.png

   The top of run t20 after the clock, setup and hold ECOs: the four
   partitions (grey) above the spine, the event SRAMs' columns at its centre
   kept free of cells, the event ring (purple) and lane counters (olive)
   round them, the descriptor registers at the west edge (orange) and the
   egress registers at the east edge (cyan). Written by
   ``flow/scripts/picture_boxes.py`` and ``flow/scripts/picture.py`` from
   ``6_eco.odb``.

The own checks of ``make signoff`` on run t20:

- chains, the targets (5 of 5), the shift simulation on the final netlists
  (88 of 88 chains intact; it fails on a broken chain and on an open group
  gate), the partition's shift-slot IR (0.334% of 0.5%) and its timing view
  at the boundary (and that check failing on a view of the wrong corner):
  pass;
- the top's shift slots by sign-off: 1.47% on VDD and 1.14% on VSS (its own
  group, t19: 1.63%) and 0.54% and 0.50% (the partitions'), pass;
- clock slew at the top: 99 of 9,810 pins over 60 ps at SS and 76 at FF,
  worst 168.2 ps at SS at ``clkleafm_3/A``. The leaf net
  ``clknet_2_2__leaf__19108_`` of the event ring's gated subtree drives
  eleven BUFx12 repeaters, one for each register over 55 um from its driver
  (``repeat_far_clock_loads``), and the leaf buffer ``clkleafm_3`` that the
  mixed-net split made for its near registers; their inputs reach 161.6 to
  168.2 ps. The clock gates' outputs now reach 41.7 ps (t19: 173.5 ps);
- flat timing: function hold -41.7 ps at FF (the ``verdict_ready`` inputs)
  and -7.0 ps at SS (``u_partition3/verdict_length[2]`` into the top's lane
  counters, through the flow constraints that flat timing reads), setup
  -12.8 ps (the reset paths); every partition's boundary passes, hold at
  least +2.7 ps at FF (t19: -0.7 ps); shift passes.

IR maps of run t20, drawn by ``flow/scripts/ir_map.py`` (``make ir-maps``)
from the sign-off runs of ``make signoff``, in bins of 2 um:

- ``ir_top_t20_func_vdd.png`` and ``ir_top_t20_func_vss.png``: the attack
  workload, worst 1.54% on VDD (at 275.0 um, 2.4 um, below event SRAM 0,
  among the tree stage's delay buffers) and 1.29% on VSS (at 4.7 um, 5.9 um,
  among the descriptor registers at the west edge);
- ``ir_top_t20_shift_vdd.png``: the top's own group's shift slot, a whole
  2 ns cycle of its test clock (1.47%);
- ``ir_top_t20_shift_partitions_vdd.png``: the partitions' shift slot
  (0.54%).

.. figure:: ir_top_t20_func_vdd.png

   Static drop on VDD of run t20 for the attack workload (worst 1.54%),
   from ``make ir-maps``.
