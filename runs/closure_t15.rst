Top clock network, test-mode hold and shift slots (runs t15, t16 and p11)
=========================================================================

Run t13 left the top with misses in slack, electrical and clocks, a clock
slew of 199 ps at SS in the project's own check, and the shift-slot IR
bounded at 2.26% against 1.9%. This record follows the round that took those
on: the shift slots asked of sign-off again, the clock network rebuilt after
the tree builder, hold repaired under the test modes' clocking, and the top
run t15 that carries them.

Shift slots asked of sign-off again
-----------------------------------

The pending row for the shift slot read that sign-off averages power over
whole clock cycles. ``signoff`` 1.6d was asked again at both levels:

- At the partition, a window of group 0's 2 ns slot in the 10 ns shift run
  is refused::

     error run: the workload's window, 25968.8 to 25970.8 ns, holds no whole cycle

- A partition bench at 2 ns under the 10 ns shift mode reports the same
  2.842 mW as the 10 ns run (2.841 mW) and fails ``period/clk`` ("runs clk
  at 2 ns, and the mode shift signs it off at 10 ns"). Sign-off ties power
  to whole cycles of the mode's clock, so the partition's slot stays with
  ``checks/shift_ir.py`` (five times the phase's drop, 0.304% of 0.5% on
  run p10), and its row keeps the reason ``tool:``.

- The top's clock port runs the 2 ns test clock in shift, so a group's slot
  there is one whole cycle, and sign-off takes it. Two configurations now
  judge the top's slots. ``powassan_rl_shift`` windows group 4's slot (the
  top's own registers), with the partitions at their static power
  (0.96 mW: leakage and nine SRAMs at 0.1 mW, from run p10's shift run,
  since their group gates are shut in that slot). ``powassan_rl_shift_partition``
  windows group 0's slot with all four partitions at the power of their own
  slot, 10.36 mW (static power and five times the shift phase's dynamic
  power), although only one partition's gate opens in any slot, so it
  bounds the slots of groups 0 to 3 together.

On run t13's database::

   powassan_rl_shift             PASS ir  drop/VSS 1.5903 % (at most 1.9), 11.1 mV   power_mw=21.643
   powassan_rl_shift_partition   PASS ir  drop/VDD 0.54257 % (at most 1.9), 3.8 mV   power_mw=42.001

The old bound for the top, five times the whole phase's drop, read 2.26%.
The top's own slot is the worst, at the spine's centre beside the event
SRAMs (``_23706_``), and its margin (0.31 points) is small: every clock buffer
that the top adds draws in that slot.

The tree's wires
----------------

The project's clock slew check on run t13 (sign-off's extraction, SS) found
105 of 6,840 clock pins over 60 ps. The worst was the root of group 4's gated
branches, 134 um of bare wire from the group gate (199.0 ps); most others were
leaf buffers' inputs on the last level of the builder's trunks, 100 to 135 um
from the buffer that drives them (up to 158.6 ps), and event ring registers on
leaves 60 to 73 um wide (120.3 ps). The tree stage had estimated clock wires
at M5's figures (19 ohm/um). At the platform's clock figures (51 ohm/um) the
same tree estimates 201.4 ps at the gated root, against sign-off's 199.0 ps,
and 285 ps at the worst leaf buffer, against 158.6 ps (0.56 times): the
builder never saw the wires that the router built.

Trials of the tree stage on run t13's placement, each judged by the clock
slew check at the platform's figures (SS) and by the mean clock arrival of
the top's register groups at SS:

.. list-table::
   :header-rows: 1

   * - trial
     - pins over 60 ps, worst
     - ingress, egress, counters (mean, ps)
     - buffers added
   * - t13's tree (M5 figures)
     - 84, 285 ps
     - 732, 699, 685
     - none
   * - platform figures, builder at 45 ps, trunks every 35 um
     - 109, 267 ps
     - 810, 796, 800
     - none
   * - as above, repeaters every 35 um to each load by its own distance
       (registers beyond 55 um)
     - 162, 245 ps (the pclk port's net)
     - 933, 840, 829
     - 181 repeaters
   * - as above, the same number of repeaters to every load of a net
     - 9, 70 ps
     - 1,020, 952, 896
     - 356 repeaters
   * - branch points buffered, repeaters every 50 um, balance restored to
       the 90th percentile of the leaves' gains
     - 59, 86 ps
     - 958, 936, 937
     - 175 repeaters, 285 delay buffers
   * - as above to the 98th percentile, far registers on copies of their
       leaf buffer, without the builder's long-net repair
     - 22, 72 ps
     - 1,140, 1,127, 1,126
     - 213 repeaters, 886 delay buffers
   * - kept: far registers on copies of their leaf buffer, one copy for each
       side, BUFx4 delay buffers to the 95th percentile
     - 30, 72 ps
     - 963, 954, 949
     - 179 repeaters, 474 delay buffers, 4 leaf copies

Repeaters fix the slew but change each leaf's arrival by its own amount,
since the far leaves take more stages; restoring the builder's balance costs
delay buffers in proportion to how far the percentile reaches. The kept
version leaves 13 of 262 leaves over the target, by up to 100 ps: chains of
the builder's own long-net buffers (``wire*``, ``max_length*``), which the
repeaters lengthened, and the copies' long input wires. The egress registers
behind one such chain stand 53 ps after the ingress registers' mean. The tree is 250 ps
deeper than t13's at these figures.

Test-mode hold in the flow
--------------------------

Sign-off of run t13 found hold misses at FF in shift and capture on 159 and
163 endpoints. Read from sign-off's own endpoint table (``sta.tsv``) they are
of five kinds: APB-side registers into the core (``profile_word`` to
``prof_wr_data``, ``target_request`` to ``tick_divider``, ``event_enable``
and ``prof_wr_class``: 69), core registers into the APB side's
synchronizers (``u_write_pointer_sync``, ``u_acknowledge_sync``: 17), the
APB side's Gray pointer into the core's synchronizer (13), lane counters'
paths (58, also up to 9.7 ps short in function mode), and two APB inputs.
Function mode times the first three as crossings, with no hold check, so the
flow had never repaired them.

The top's global routing stage now defines group 4's clock at the clock
mux's output too (``APB_TEST_CLOCK``, in ``constraints/powassan_rl.flow.sdc``),
for hold alone. On t13's database with sign-off's parasitics, the flow's
timer then gives ``target_request[3]`` to ``event_enable[3]`` -82.4 ps at FF,
where sign-off gives -58.5 ps with 23.4 ps of reconvergence credit; the
launch latency through the mux matches sign-off's within 1 ps. With both
corners in one session, the generated clock's late latency takes the slow
corner's delays up to the mux, about 210 ps more than at FF, so paths into
the APB side read up to 250 ps short at FF. They are captured 150 ps earlier
in the flow (a negative inter-clock hold uncertainty), which leaves 21
endpoints short by 914 ps in all on t13, against 54 endpoints and 8.0 ns
without it.

``scan_in``'s hold counts from the register nearest the mean clock arrival,
which sign-off picks at each corner alone (at FF on t13 a descriptor
register on group 4's ungated branch, 89 ps ahead of the lane counters'
registers that the chains from ``scan_in[85]`` and ``[86]`` start in). The
flow, which picks one register for both corners, had a counters' register and
saw no miss; it now repairs ``scan_in``'s hold 60 ps ahead of its reference.
The top's hold margin at global routing rose from 5 to 12 ps for the
counters' paths and the partitions' outputs (flat timing -3.0 ps), and its
slew margin from 20% to 35% (29 pins were up to 24% over the limit after
routing in t13).

Flat timing in capture
----------------------

Flat timing asked for the paths across a partition from every register to
every register through the partition's pins, and in capture at FF on t13 it
had not finished after 36 minutes. Through the pins alone (ports' paths
included) it takes 4 s a partition. Capture at FF on t13 now reads hold
-58.5 ps on all paths (the APB side into the core) and -0.3 and -3.0 ps
across partitions 1 and 2, the same classes as function mode.

Global routing of run t15
-------------------------

Run t15 took the new tree through global routing with no overflow after 18
extra rounds, as t13 had, but setup repair began at -1,958.0 ps on 189
endpoints and gave up at -1,410 ps with 21 left, the symptom of run t14. A
copy of the stage that stopped before repair read -1,958.0 ps with the global
routes' parasitics and -48.2 ps with the placement's, on the same netlist.
The worst path ran from ``u_event_ring.rr[0]`` to
``u_event_ring.ram_write_data[50]``, and 1,102 ps of it was one wire: net
``_10850_``, from ``_27366_`` at (330.3, 44.6) to ``_27367_`` at (266.1,
44.0), 64.7 um apart, routed over 817 um, west along the spine to x = 151,
north through the channel to the die's north edge, east above the partitions
to x = 445 and back down::

   _27366_/Y (OA222x2)   140.2 fF   649.0 ps slew
   _27367_/C             1102.4 ps of wire

After the electrical repair, 143 nets were routed over three times their pins' span plus 60 um, the
longest 2-pin ones all in the band between the event SRAMs' tops (y = 42.24
um) and the partitions (47.52 um). Routing the whole design again from that
state, rather than incrementally, made it worse (-6,149.8 ps, 523 s).

The event SRAMs block M1 to M4 over 33.6 um of the spine's height, so
everything that crosses them runs on M6 or on M2 and M4 in the bands above
and below. The guides that crossed x = 282 um (over SRAM 0) counted 86, 89 and
59 nets on M2, M4 and M6 in the upper band, 130, 147 and 100 in the lower
one, and 372 on M6 over the SRAM; the derated capacity of M4 in the upper
band is about 92 tracks. The placer had filled both bands with logic: between
x = 240 and 390 um the upper band held 449 registers, 441 hold buffers and
1,031 other cells, 45% of its area, whose pins took the same tracks. Three floorplans
were tried from the same netlist and scripts, each taken to the same point:

.. list-table::
   :header-rows: 1

   * - trial
     - extra rounds
     - setup before repair (ps), routes / placement
     - longest detour
   * - t15 as run
     - 18
     - -1,958.0 / -48.2
     - 817 um (2-pin, 64.7 um span)
   * - SRAMs at the spine's south edge, one band of 10.7 um above them
     - over 60, stopped
     - not reached
     - not reached
   * - bands over each SRAM's width kept free of cells
     - 12
     - -92.8 / -18.9
     - 274 um (a multi-pin net)
   * - both
     - 11
     - -105.2 / -83.8
     - 225 um (a multi-pin net)

The third is in the floorplan now (``flow/scripts/floorplan_top.py``): a
placement blockage over each event SRAM's width and its halo, from the core's
south edge to the partitions, so that the bands carry the crossing traffic
alone. Its worst path before repair is the core reset's fanout into clock
gate enables, which setup repair buffers. Run t16 carries it.

Run t16
-------

Run t16 took the floorplan with the SRAMs' columns free through the same
scripts. Its tree stage matched the trial (setup -8.4 ps, hold -185.7 ps
after repair), but the clock network needed 403 repeaters and 501 delay
buffers (174 and 689 in t15), since the placer spread the spine's logic
wider. Hold repair at the tree reported 2,301 buffers (RSZ-0032; 566 in
t15), but its database holds 6,005 cells named as hold buffers, none from an
earlier stage, so the repair's own count falls short of what it inserts.

The flow's timer read group 4's registers' clock at SS, below group 4's gate
through buffers alone (725 registers) and behind a clock gate (3,371), as::

   ungated   868.9 to 1,102.1 ps, median 962.4
   gated     875.8 to 1,165.0 ps, median 987.0

The two means agree (a check added to the tree stage for this measured 1,070.9
and 1,070.5 ps before repair, and was left out again since it had nothing to
do), but each set spreads over about 250 ps, and hold repair delays every
path from an early register into a late one: at global routing with its
routes' parasitics the worst at FF were the chains from ``scan_in[75]`` into
the lane counters (-174.4 ps), the egress FIFOs' inputs (-162.9 ps) and the
event ring's ``event_lost`` into the counters' chains (-101.5 ps, launched
at 549.1 ps and captured at 732.5 ps). The spread is the builder's own. A
copy of the tree stage that stopped right after the builder, before any
repeater or delay buffer, read at SS::

   ungated   864.8 to 1,156.5 ps, median 990.6
   gated     909.4 to 1,081.8 ps, median 964.0
   leaves    813.5 to 1,024.3 ps from the 10th to the 90th percentile (255)

The repeaters and delay buffers after it move each leaf by 105.0 to 163.1 ps,
within 58 ps of one another, so they neither make nor mend the spread. The
builder's ungated registers reach from the descriptor registers at the west
edge, 316 um from group 4's gate, to the egress registers at the east edge.

Global routing then ran twice from the same tree:

- With the APB side's test clock defined for hold repair (as in t15), repair
  started at -600.5 ps on ``target_request[14]`` to ``tick_divider[14]``. The
  clock mux takes group 4's clock from a leaf net of the gated tree at 384.8
  ps at FF, 200 ps ahead of the core registers that the APB registers drive
  in test mode (-195.8 ps of hold at FF before repair). At SS the flow
  times the tap with the fast corner's delays up to the mux and the slow
  corner's below it, against the slow corner's capture (-499.1 ps), a
  figure of neither corner. Repair added 4,364 cells, and the incremental
  global route after it had not ended after an hour; the run was stopped.
- Without it, repair added 3,007 cells and stopped at -120.8 ps on 107
  endpoints (``u_egress.gen_lane[0].u_fifo.write_pointer[0]``), which it
  cannot delay further without breaking their setup (RSZ-0064), and the
  incremental route after it had not ended after 45 minutes either.
- A copy that routed again from the start after hold repair, instead of
  incrementally, ended after 23 minutes with 389 gcells over capacity
  (GRT-0116), every one within 20 um of the west edge, where the
  descriptor registers and the hold buffers of the descriptor ports stand.
  Run t11 had overflowed there for the registers alone, before they took a
  column each.

The flow's global routing stage no longer defines the APB side's test clock
(``flow/flow.mk``); that hold goes to the hold ECO, which reads sign-off's
slacks at each corner. Run t16 stopped at global routing, and no top after
t13 has been routed. What stops it is the number of hold buffers, which
comes from the spread of group 4's tree, not the routing of the spine.

The hold buffers of t16's tree stage, by ``make hold-buffers``'s classes
(``flow/scripts/hold_buffers.py`` on its database; those named ``hold`` by
every repair up to the tree, 6,005 of its 29,184 cells)::

   class             buffers   share  paths
   scan hops          1505.1   25.1%    741   same root 593, from scan ports 501, different roots 411
   SRAM inputs         646.0   10.8%    257
   gated branches     1637.7   27.3%   1421   different roots 1638
   crossings            18.0    0.3%     16
   ports              1897.5   31.6%   1098   from input ports 1548, to block inputs 322
   other               300.7    5.0%    290

Run t13 had 4,978 after global routing. Global routing of t16 adds about
3,000 more.

A trial of the tree stage on t16's placement brought each of group 4's 326
leaf buffers up to the 90th percentile of their arrivals with BUFx4 delay
buffers after the repeaters (1,315 of them). The leaves then stood within
1,135.5 to 1,195.3 ps at SS (918.5 to 1,195.3 before), and hold repair at the
tree reported 527 buffers instead of 2,301 (by the same count). But group 4's registers moved about
150 ps later against the partitions' ``clk`` pins and the ports' reference,
which the trunk had balanced before: input setup fell to -83.6 ps
(``desc_valid[3]`` to the ingress credits), hold before repair to -282.9 ps
on 2,910 endpoints, and repair stopped at -154.5 ps. Leaf balance has to come
with the trunk balanced again to group 4's new arrival, so the trial was not
kept. The ports' class (the descriptor inputs and the inputs of the
partitions) and the gated branches' are the tree's spread seen from each
side; the next round balances the leaves to a common arrival, not only to the
builder's, and hangs the clock mux's group 4 input, like the SRAM clock pins,
on the net whose arrival brings the APB registers level with the core's.

The SRAM clock taps
-------------------

A check written for the tree trials above first found 11 of group 4's
registers where there are over 4,000: it matched the registers that the
timer lists against the database's names, and the database keeps the escaped
brackets of names such as ``apb_prdata\[0\]$_SDFF_PN0_`` that the timer
drops. ``register_mean_arrival`` in ``flow/scripts/macro_clock.tcl``, which
places each SRAM's clock tap at its registers' mean arrival, matches the same
way: on the tree stages' databases it counts 98 of the partition's 2,478
registers (run p10) and 26 of the top's 4,355 (run t16). Its taps therefore
aim at the mean of a few registers.

The mean now takes every sequential cell on the SRAM's tree from the
database and asks the timer for its pin by the database's name, which the
timer accepts. Partition run p11 is p10's scripts with that alone. Its
registers' mean at the tree stage is 234.5 ps at SS where p10's few
registers gave 240.8 ps, and the SRAMs' taps move by up to 15.6 ps::

   run   sign-off   setup (SS)   hold (FF)   power (func)   shift slot IR   clock slew SS / FF
   p10   PASS       +10.6 ps     +5.7 ps     15.02 mW       0.30%           52.0 / 31.2 ps
   p11   PASS       +19.8 ps     +6.9 ps     15.00 mW       0.33%           49.4 / 31.2 ps

Its timing view agrees with the routed partition within 3 ps at SS and FF
(``make boundary-timing``), and it has 17,424 cells after global routing,
as p10 has. The top has not been built again with p11's views.
