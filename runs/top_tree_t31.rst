Top clock tree built to a budget (run t31, tree stage)
======================================================

Release 1.1's top tree put every branch's registers at 786 to 809 ps
after the ``clk`` pin at SS: the tool's tree builder buffered group 4's
trunks every 35 um (about 12 stages, 360 ps), repeaters and balance buffers
came on top, and the partitions' gates were delayed to meet it. Run t31
replaces that stage with the project's own script
(``flow/scripts/clock_tree_top.py``), which builds the trunk as an H,
group 4's tree by regions from the leaves up, and the APB clock's tree the
same way, then balances every end to the latest partition. The rounds below
were judged at the tree stage alone (the tree built and balanced, before
repair), on release 1.1's placement, at SS on the placement's estimate
with the platform's clock wire figures. Each round ran in about 2.5
minutes at 8 threads.

.. list-table:: Tree-stage rounds (SS, placement estimate)
   :header-rows: 1

   * - round
     - change
     - partitions' ends
     - group 4's ends before balance
     - ends after balance
     - delay buffers
   * - 1
     - levels from the leaves up over all of group 4, BUFx4 trunk repeaters every 45 um
     - 541.7 to 549.6 ps
     - 285.6 to 416.9 ps (90%)
     - 303.7 to 583.6 ps
     - 249
   * - 2
     - group 4 split into regions at gaps over 40 um, BUFx16f trunk every 70 um, repeaters one chain per group of far loads
     - 478.9 to 488.6 ps
     - 262.3 to 403.0 ps (90%)
     - 480.3 to 510.4 ps
     - 255
   * - 3
     - gates join the tree one level lower (gate delay 30 ps, was 40)
     - 478.9 to 488.6 ps
     - 262.1 to 404.3 ps (90%)
     - 479.6 to 512.7 ps
     - 105
   * - 4
     - APB tree with its gates and a root buffer at the multiplexer, ``pclk`` root buffer, cells kept off SRAMs by their nearest side, delay step 24 ps with the first round rounded down
     - 479.0 to 489.0 ps
     - 262.6 to 404.3 ps (90%)
     - 472.4 to 500.8 ps
     - 191
   * - 5
     - trunk and region chains every 55 um (release candidate)
     - 483.8 to 493.9 ps
     - 257.6 to 419.7 ps (90%)
     - 476.4 to 505.1 ps
     - 192

Round 1 left the partitions as the latest branch and group 4 nearly 200
ps early, and its trunk took about 40 ps a stage with BUFx4 repeaters 31
um apart (root to gate 0 in 259 ps). Since no region of group 4 was a
subtree of its own, the balance could not put the delay at a region's
root, and the centre took chains at most of its subtrees. Region roots
(round 2) let the centre take one chain of six buffers. Round 3's gates
drove their registers about 15 ps ahead of leaf buffers at the same level,
and joining one level lower cut the delay buffers from 255 to 105, but a
20 ps step overshot the target by 12 ps (median 500.1). In round 4 the
project's clock slew figure showed the APB clock's branch buffers at 144
ps (a logic cell, the multiplexer, drove them) and registers at 113 ps
behind a leaf that the SRAM keep-out had moved 34 um away. The trunk at 70
um read up to 79.7 ps on the estimate, so round 5 repeats it every 55 um,
for 5 ps more on the partitions.

Round 5's log::

  [INFO FLW-0102] group 4 region 2 at 300.6 um: 132 loads, branch buffers by level [16, 15, 4, 2]
  [INFO FLW-0106] before the balance: 336 ends at 257.6 to 493.9 ps (10% 271.1, median 284.1, 90% 419.7); partitions 483.8 to 493.9 ps; target 493.9 ps
  [INFO FLW-0048] 192 delay buffers; 336 ends at 476.4 to 505.1 ps (10% 484.8, median 493.5, 90% 501.4)
  [INFO FLW-0111] clock slew at SS on the placement's estimate: 5212 clock pins, clktrunkrep_2/A 54.4 ps, clkbranch_apb_0/A 48.5 ps, ...

Clock power was compared on one estimate (``report_power`` at TT with the
function constraints, default activity, placement parasitics) on release
1.1's tree stage and on round 3's tree: 9.32 mW against 2.29 mW for the
clock group. Release 1.1's tree stage signed off at 8.02 mW, so the new
tree is expected near 2 to 2.5 mW against the limit of 6.0 mW.

.. list-table:: Before and after, SS, tree stage
   :header-rows: 1

   * - figure
     - release 1.1 (t30)
     - t31 round 5
   * - partitions' ``clk`` pins
     - 577 to 585 ps
     - 247.0 to 264.3 ps
   * - clock ends (registers' mean, partitions with their view)
     - about 817 ps (group 4)
     - 476.4 to 505.1 ps
   * - clock cells of the top
     - about 2,700
     - 548 buffers and gates and 192 delay buffers
   * - clock power estimate (TT)
     - 9.32 mW
     - 2.29 mW (round 3)

The whole tree stage (``make powassan_rl-cts`` at 8 threads, from the
placement rebuilt for the changed settings) built the same tree, with the
same slew line, and then repaired it. Its hold repair found 821 endpoints
under the margin, against 1,797 at release 1.1's tree stage, and left the
worst at -32.0 ps (from -121.7 ps, ``gen_counters[1].u_lane_counters.pkt_pass[23]``'s
scan input)::

  [INFO RSZ-0046] Found 821 endpoints with hold violations.
      final |       0 |       1 |            0 |    +0.4% | -32.006 | -290.192 | gen_counters[1].u_lane_counters.pkt_pass[23]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Why the repair stopped there, and how many buffers it placed by class
(``make hold-buffers``), was not read in this run.

Not done in this run: global routing, detailed routing, sign-off's extraction and the ECO stages of
release 1.1 on the new tree. The stage's hold buffer count, the mean
arrival on sign-off's parasitics, the own clock slew check and the clock
power in sign-off's report are therefore still open, and the ECO stages'
procedures were written for release 1.1's tree.
