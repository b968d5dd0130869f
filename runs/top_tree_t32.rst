The new top tree routed (run t32)
=================================

Run t32 takes the tree of run t31 through repair, global and detailed
routing and sign-off's timing, with two changes to the tree stage from the
design review of the new clock structure (``doc/design_review.rst``, rows 23
and 25): the partitions are balanced at the mean clock arrival of their
boundary registers, which the partition's abstract stage now writes beside
each view, and a group 4 region of fewer loads than a buffer's fanout joins
its neighbour. The tree was balanced at SS alone, on the placement's
estimate with the platform's clock wire figures (51 ohm/um). It ran at 8
threads on release 1.1's placement (tree stage 232 s, global routing 841 s,
detailed routing 51 minutes, hold ECO on 6 threads).

Tree stage
----------

The partitions' boundary registers stand at 223.5 ps at SS behind the
``clk`` pin (270 registers, 203.7 to 252.6 ps), against the view's
``max_clock_tree_path`` of 240.9 ps, so the target fell from 493.9 to 476.5
ps. The two registers at x = 79 um joined the west region::

  [INFO FLW-0102] group 4 region 0 at 11.6 um: 17 loads, branch buffers by level [3, 3]
  [INFO FLW-0106] before the balance: 336 ends at 257.0 to 476.5 ps (10% 269.0, median 281.9, 90% 411.6); partitions 466.3 to 476.5 ps; target 476.5 ps
  [INFO FLW-0048] 174 delay buffers; 336 ends at 462.3 to 486.6 ps (10% 467.4, median 473.5, 90% 482.8)

The tree stage's hold repair found 796 endpoints and stopped at -26.3 ps
(RSZ-0064) on ``gen_counters[1].u_lane_counters.pkt_pass[23]``'s SI pin from
``scan_in[75]``, whose input delay counts from a register 39 ps earlier at
FF on another gate and which the flow constraints repair 60 ps ahead of its
reference. Why repair stopped there was not read. Its buffers by class
(``flow/scripts/hold_buffers.py`` on the tree stage's database):

.. list-table:: Hold buffers of the tree stage
   :header-rows: 1

   * - class
     - release 1.1 tree stage
     - run t32 tree stage
   * - ports
     - 1,520
     - 2,179 (all from input ports)
   * - scan hops
     - 1,413
     - 603 (499 from scan ports)
   * - SRAM inputs
     - 661
     - 483
   * - gated branches
     - 982
     - 1
   * - other
     - 276
     - 234
   * - all
     - 4,852
     - 3,500

Where the estimate went wrong
-----------------------------

Register clock arrivals were read with each corner loaded alone, on the
same tree, from four sources: the placement's estimate with the platform's
clock wire figures (what the tree stage balanced on), the estimate with M5's
figures (the ``clock_wire_layer`` setting, which the new script had left
out), the global routes' parasitics, and the routed database's extraction
(``extract_parasitics`` with the platform's rules, as the final stage runs
it). Spread is the 1st to 99th percentile of the top's 4,094 core-clock
registers; west is the ingress registers, centre the lane counters and the
event ring, east the egress.

.. list-table:: Register clock arrivals of run t32's tree (ps)
   :header-rows: 1

   * - source
     - SS spread
     - SS west / centre / east
     - SS partitions' ``clk`` pins
     - FF spread
     - FF west / centre / east
   * - estimate, platform figures
     - 464.7 to 486.5
     - 475.2 / 474.3 / 482.4
     - 246.9 to 264.0
     - 293.2 to 335.1
     - 328.0 / 300.3 / 334.6
   * - estimate, M5
     - 432.2 to 487.8
     - 435.0 / 474.2 / 442.3
     - 207.2 to 234.3
     - 281.4 to 301.2
     - 282.9 / 294.4 / 290.2
   * - global routes
     - 477.6 to 566.1
     - 480.8 / 521.4 / 486.1
     - 218.3 to 243.3
     - 314.3 to 354.9
     - 316.4 / 325.7 / 321.9
   * - extraction of the route
     - 453.5 to 558.7
     - 469.2 / 511.1 / 454.3
     - 208.8 to 232.3
     - 299.7 to 348.9
     - 307.6 / 318.4 / 300.1

The extraction puts the centre about 50 ps after the edges at SS, where the
tree stage saw them level. Two errors add up. The platform's figures make
the long repeater chains to the edge regions and to the partitions' gates
slow (36 to 39 ps a stage at SS and 28 at FF for BUFx16f every 55 um, which
also made the edges late at FF), so the balance gave the centre more delay
than the routed wires ask for; and the centre's own delay chains and short
branch nets, routed on M4 and above, take about 30 ps a stage at SS on the
global routes against 22 on the estimate. The global routes' parasitics
show the same shape as the extraction, within about 10 ps at the centre
and 30 at the east edge, so run t33 balances on them.

Sign-off's timing of the route
------------------------------

``signoff run signoff/powassan_rl.toml --only slack`` on the routed and
filled database (no ECO)::

  fail setup/func/SS: -0.016112 ns, verdict_ready[6] to u_egress.gen_lane[6].u_fifo.out_pass$_DFFE_PP_/D; 37 of 9571 endpoints miss
  fail hold/func/SS: -0.053509 ns, u_partition2/event_class[7] to u_event_ring.hold_record[273]$_DFF_P_/D; 47 of 9567 endpoints miss
  fail hold/func/FF: -0.035451 ns, same path; 141 of 9567 endpoints miss
  fail hold/shift/FF: -0.023002 ns, gen_counters[3]...snapshot_waiting[1] to gen_counters[1]...snapshot_events_lost[4]/SI; 73 of 9142 endpoints miss
  fail hold/capture/FF: -0.035451 ns; 190 of 9477 endpoints miss

The setup misses are the east edge's port inputs, whose registers the
extraction puts 50 ps ahead of the mean that the port delays count from;
the worst hold is a partition output into the centre, which the extraction
puts late. The hold ECO's first pass put 631 delay buffers at 362 pins on
that run's slacks. Its detailed routing still held 3 violations after 33
iterations and 2 hours 15 minutes, beside the other runs, and was stopped;
run t33 had by then replaced this tree, so its result was not timed.
