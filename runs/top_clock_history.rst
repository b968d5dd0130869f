The top's clock branches from run t13 to run t29
================================================

The top's clock tree grew by one repair at a time from run t13 to run t29.
This record keeps the branch tables and what each run changed, in the order
of the runs. The specification describes the tree as it is built now. The
first table gives the arrivals of run t13 in function mode, in ps from the
``clk`` pin, on the final netlists with sign-off's parasitics, as the flat
timing check prints them.

.. list-table:: Clock branches of the top (run t13)
   :header-rows: 1

   * - branch
     - gate clock pin, SS
     - registers, SS (mean, min to max)
     - gate clock pin, FF
     - registers, FF (mean, min to max)
   * - group 0 (``u_partition0``)
     - 363.0
     - 619.7 (586.2 to 641.6)
     - 245.9
     - 406.7 (392.3 to 427.1)
   * - group 1 (``u_partition1``)
     - 362.5
     - 606.4 (572.9 to 628.3)
     - 230.5
     - 383.2 (368.8 to 403.6)
   * - group 2 (``u_partition2``)
     - 391.6
     - 636.1 (602.6 to 658.1)
     - 248.2
     - 401.2 (386.8 to 421.6)
   * - group 3 (``u_partition3``)
     - 359.9
     - 614.8 (581.3 to 636.8)
     - 240.0
     - 399.9 (385.5 to 420.3)
   * - group 4 (top, core clock)
     - 145.8
     - 665.5 (579.7 to 750.1)
     - 93.3
     - 446.7 (377.0 to 502.1)

In run t13 the branches met within 60 ps at SS but drifted apart at FF,
where the top's registers took the edge 40 to 60 ps after the partitions', since the top's
deeper tree has more wire in it. Hold from partitions 1 and 2 into the top
then missed by 0.3 and 3.0 ps in flat timing at FF in run t13; every
partition's boundary passes in runs t21 and t23 (hold at least +2.6 and
+0.5 ps at FF). In run t25, hold from partition 2 into the event ring missed
by 2.3 ps in flat timing at FF, where sign-off on the partition's views read
+5.8 ps. From run t27 on, the top's last hold ECO pass keeps 10 ps more hold
on every path from a partition's pin, and every boundary passes in flat
timing (at least +6.4 ps of hold at FF); from run t29 on both passes after
the clock slew ECO keep it (at least +10.2 ps at FF in run t29).

From run t15 on, the tree stage mends the builder's network before any
repair: each leaf buffer moves to the centre of its registers, registers
beyond 55 um of their leaf buffer take a copy of it, every clock net whose
buffers, gates or blocks stand beyond 50 um of its driver gets the same
number of repeaters to each of them, and the leaves that gained less than
the 95th percentile from the repeaters get BUFx4 delay buffers, so that the
builder's balance stands. The arrivals at the tree stage of run t16, at SS
with the flow's estimate of the wires, in ps from the ``clk`` pin:

.. list-table:: Clock branches of the top at the tree stage (run t16, SS, flow estimate)
   :header-rows: 1

   * - branch
     - gate clock pin
     - partition ``clk`` pin or registers
   * - group 0 (``u_partition0``)
     - 786.6
     - 894.4
   * - group 1 (``u_partition1``)
     - 865.0
     - 930.1
   * - group 2 (``u_partition2``)
     - 913.3
     - 957.1
   * - group 3 (``u_partition3``)
     - 830.8
     - 916.5
   * - group 4 (top), ungated registers
     - 299.0
     - 868.9 to 1,102.1 (median 962.4)
   * - group 4 (top), gated registers
     - 299.0
     - 875.8 to 1,165.0 (median 987.0)

The partitions add their insertion (177.6 to 234.2 ps at SS, run p10). The
branches' means meet, but group 4's registers spread over about 250 ps, and
the hold buffers that the spread costs were the open item of run t16 (record
"Top clock network, test-mode hold and shift slots").

From run t17 on, group 4's gate takes the clock from the ``clk`` port's first
buffer, group 4's clock gates hang on its register tree instead of a tree of
their own, the builder's delay buffers go, and every clock end (a leaf buffer
at its registers' mean arrival, a partition's ``clk`` pin plus its view's
insertion delay) comes to one target by BUFx4 delay buffers put as high in
the tree as its ends allow, after subtrees whose every end is late have
taken an earlier net (record "Top clock tree balanced at its ends"). The
clock mux's test input hangs where the APB registers meet the target. At the
tree stage of run t17, at SS with the flow's estimate of the wires, in ps
from the ``clk`` pin:

.. list-table:: Clock branches of the top at the tree stage (run t17, SS, flow estimate)
   :header-rows: 1

   * - branch
     - gate clock pin
     - partition ``clk`` pin or leaves
   * - group 0 (``u_partition0``)
     - 651.3
     - 672.1 (with the view's 240.9: 913.0)
   * - group 1 (``u_partition1``)
     - 675.8
     - 694.0 (934.9)
   * - group 2 (``u_partition2``)
     - 668.6
     - 686.2 (927.1)
   * - group 3 (``u_partition3``)
     - 665.1
     - 685.7 (926.6)
   * - group 4 (top), every leaf
     - 105.5
     - 892.0 to 937.7 (median 907.9; at FF 573.4 to 662.1)

The tree stage balances on the placement's estimate of the wires, which put
the leaves at the east and west edges up to 74 ps later than sign-off's
extraction of the routed top, and repeater chains at the spine's centre up
to 48 ps earlier (run t17). From run t19 on, a clock ECO on the routed top
balances the ends again on sign-off's own parasitics, after moving the
registers of every clock net that also drives buffers or gates onto a leaf
buffer of their own (record "Top clock tree balanced at its ends").

From run t20 on, the top's 103 functional clock gates are ICGx2, group 4's
97 stand beside the roots of their own subtrees before they take the clock
from its register tree, and the registers of every clock net that also
drives buffers, gates or partitions move onto a leaf buffer of their own at
the tree stage, before the balance (record "Top clock gates, mixed nets,
row-end supply and a setup ECO"). At the tree stage of run t20, at SS with
the flow's estimate of the wires, in ps from the ``clk`` pin:

.. list-table:: Clock branches of the top at the tree stage (run t20, SS, flow estimate)
   :header-rows: 1

   * - branch
     - gate clock pin
     - partition ``clk`` pin or leaves
   * - group 0 (``u_partition0``)
     - 563.8
     - 584.6 (with the view's 240.9: 825.5)
   * - group 1 (``u_partition1``)
     - 566.3
     - 584.5 (825.4)
   * - group 2 (``u_partition2``)
     - 559.2
     - 576.8 (817.7)
   * - group 3 (``u_partition3``)
     - 555.7
     - 576.3 (817.2)
   * - group 4 (top), every leaf
     - 104.9
     - 799.6 to 938.8 (10% 806.2, median 818.1, 90% 833.0; target 811.1)

After routing and the clock and setup ECOs, sign-off's extraction puts the core's
registers at a median of 853.5 ps at SS and 485.3 ps at FF (run t20).

From run t21 on, the clock ECO on the routed top also makes straight the
chains of subtrees whose every register stands late at FF (the trunk to
the east edge had climbed up and down the spine's centre through seven
buffers), gives back the time that saves at SS as RVT delay buffers, whose
delay falls more from SS to FF, takes the core reset's synchroniser 60 ps
ahead of the target, splits slow leaves and gives slow trunk nets stronger
drivers (record "Clock feeds at both corners, the reset synchroniser ahead
and hold on shortest paths"). From run t23 on, no RVT delay buffer stays
ahead of a straightened subtree that takes its FF arrival past the median,
so that the egress registers keep the FF time that straightening saves
(record "Shared hold chains, the egress inputs' timing window and the
release run").

From run t25 on, the egress FIFO registers no longer take their clock
through group 4's register tree, whose trunk climbs the spine's centre before
it turns east. Their subtrees hang on two chains of their own from group 4's
gate output, 16 and 21 stages of RVT BUFx2 and SLVT BUFx4, which keep their
SS arrival and bring them about 40 ps earlier at FF, and the setup ECO sets
the chains' thresholds on sign-off's extraction. The ``verdict_ready``
inputs' budget counts from the mean clock arrival, so their hold at FF and
setup at SS share one window, and the egress registers therefore stand ahead
of the rest of group 4 at FF by design, within the 56 ps port skew limit
(record "The egress registers' own clock feed and a second hold pass").

From run t29 on, a clock slew ECO after the first hold pass mends the clock
nets whose pins sign-off's extraction of that pass puts over 48 ps at SS,
against the 60 ps that the SDC sets on clock paths, without a new balance:
the root buffer stands beside the ``clk`` port, the driver of slow near
loads goes one size up on its own threshold, a net of one load longer than
50 um takes a repeater, and far groups of a net's loads take copies of its
driver halfway to them. The ends below a mended net move (in trial t28 the
median 36 ps earlier at SS with the root buffer, and single branches from 33
ps earlier to 25 ps later against it), and two more hold passes, with
threshold swaps for setup, answer for the paths that this makes short
(record "The clock slew ECO"). The table below is read after them.

In run t23 the trunk brought group 4's gate about 450 ps ahead of the
partitions' gates at SS and 300 ps at FF. The branch table of run t29 with
p11, read after the last hold pass, stands in the specification's clocking
section.
