Top clock tree (runs t3 to t9)
==============================

Run t3 builds the top's tree on the placement of run t2, with the partition's
views from its routed database (run p4). The partitions hang alone on group
gates 0 to 3, and the builder takes their insertion delay from the views'
clock-tree arcs (218 to 242 ps at SS, 144 to 148 ps at FF). It balanced the
other branches against them with 114 delay buffers, and the partitions'
clock pins came out at 469 to 497 ps::

   [INFO CTS-0036]  inserted 114 delay buffers
   [INFO FLW-0033] u_partition0/clk at 468.5 ps
   [INFO FLW-0033] u_partition1/clk at 496.7 ps

The top's own registers then lie between 600 and 700 ps at SS, close to the
partitions' registers (pin plus about 230 ps). Setup failed at the ports:

   wns           -142.2 ps
   tns           -7253.6 ps
   -142.2     6  verdict_ready[4] -> u_egress.gen_lane[4].u_fifo.write_pointer[3]$_DFFE_PP_/D
   -123.6     1  scan_in[72] -> u_event_ring.head_store[42]$_DFF_P_/SI

The port budgets count from a reference register that sits nearest the mean
at both corners. The six test-clock select registers hang on clk ahead of the
group gates, and the builder put a chain of 30 BUFx12 in front of them to
match the gated branches. That chain scales differently from the gated
branches between SS and FF, so the reference became a select register at
749 ps at SS, about 90 ps after the egress FIFO registers. Every port path
lost that difference. Hold repair added 2,973 buffers, most on the event
register files' write data.

A second build with ``-no_insertion_delay`` (scratch, not kept) put the
partitions' pins at 301 to 339 ps and the top's registers near 550 ps, which
left the partitions' registers far from the top's. Setup missed by 299 ps
and hold repair stopped at its buffer limit (RSZ-0060, 5,418 buffers), so
the balanced build of t3 is the one to keep.

The select registers only drive the gates' enables, whose clock pins sit at
115 to 130 ps, so they belong at the root and not on the balanced branches.
The next step is to take their clock pins off the net while the tree is
built and hang them on the root beside the gates, as the partition does with
its SRAMs, and to judge the ports again. The top was not routed in this
round.

Runs t4 to t6
-------------

Run t4 (scratch, on t2's placement) took the select registers and the event
SRAMs' clock pins off the net while the tree was built, and hung them back
afterwards, the registers beside the group gates and the SRAMs through a
buffer of their own at the registers' arrival. The delay chain was gone, yet
port setup still missed by 205 ps after repair, and the reference register
of the port budgets was again a select register::

   -290.6  u_egress.gen_lane[4].u_fifo.out_pass -> verdict_pass[4]
           (required against u_test_clocks.group_select[0]/CLK at 274 ps, SS)

The function constraints hold ``test_mode`` at 0, which makes the group
gates' enables constant. OpenSTA then passes no clock edge through the gates
on a propagated tree, so when the port delays were set only the select
registers were clocked, and ``at_mean_arrival`` chose one of them. The flow
constraints unset the case analysis afterwards, but the reference pin was
already fixed. The function SDC now leaves both test pins free when the flow
constraints read it, before the port delays are set, and the mean arrival
then comes from the top's 4,099 registers (515 ps at SS). The project's own
flat timing and slew checks read the top the same way, for the same reason.

Hold repair in t4 stopped at the stock limit of 20% of the instances (5,419
buffers). About 650 of the violations were scan hops between the top's gated
branches, which the tree balances only coarsely. The top's repair at the
tree may now add up to 40%.

Run t5 (scratch, on a new placement with these constraints) met hold with
4,020 buffers and missed setup by 26 ps on the ``verdict_ready`` inputs to the
egress FIFO pointers. Run t6 repeated it in the flow after the partitions were
moved onto the top's M5 track grid (the first attempt stopped in pin access:
three of the four partitions' ``clk`` pins were half a track off), with the
views of partition run p6::

   wns           -10.7 ps
   worst hold    7.4 ps
   -10.7     6  verdict_ready[4] -> u_egress.gen_lane[4].u_fifo.write_pointer[3]$_DFFE_PP_/D

Global routing of t6 overflowed on the horizontal layers and was stopped
after 30 of its 100 extra rounds. A probe with five rounds put the overflow
in the spine's centre, between x = 260 and 320 um, where the west-east
traffic passes beside the event SRAMs (which block M1 to M4) and the ring's
logic::

   M2   3 /  0 / 150
   M4   3 /  0 / 508
   M6   3 /  0 / 321
   Total 9 /  0 / 979

With M4 and M6 holding back 0.1 and 0.05 of their tracks instead of 0.25,
five rounds left 27 gcells over, and the top's global route now uses those
figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - worst hold (ps)
     - hold buffers
     - note
   * - t4
     - clock tree, scratch
     - -35.8
     - -14.7
     - 5,419 (limit)
     - reference register was a select register
   * - t5
     - clock tree, scratch
     - -26.2
     - +0.4
     - 4,020
     - test pins free before the port delays
   * - t6
     - clock tree
     - -10.7
     - +7.4
     - 3,661
     - partitions on the M5 track grid; global route overflowed

Runs t7 to t9
-------------

Run t7 (scratch) took t6's tree through global routing with the new layer
figures. It routed without overflow, but setup repair stopped at -64.7 ps on
the ``verdict_ready`` inputs to the egress FIFO pointers. The FIFOs sat about
180 um in from the east edge, where the placer had pulled them towards the
partitions that feed them, and both of their port paths have only 392 ps.
The floorplan now fixes each lane's egress registers at the east edge beside
its verdict pins, as the specification places them. The placed slack rose
from +3.0 to +50.6 ps.

Run t8 built the tree on that placement and missed hold by 200 ps from group
select register 4 to register 0. Each select register sat on its own gate's
clock net, and group 4's gate is clocked about 170 ps ahead of the
partitions' gates at FF, so the rotation crossed that skew and hold repair
gave up after a few buffers. No select register may be clocked ahead of the
gate that it enables, so all five now take the latest gate's net. Run t8
also failed setup from ``scan_in`` into the event ring's read-side flops: the
bound between the core and APB clocks ignores clock latency, while the port's
input delay counts from a core register at about 650 ps. Those flops never
load ``scan_in`` in function mode, and the function constraints now say so.

Run t9 repeated the flow with both fixes::

   wns           2.8 ps
   worst hold    -33.2 ps
   [INFO FLW-0036] 5 select registers on delaynet_67_clk, beside u_test_clocks.u_group_gate2.u_cell at 297.9 ps

The first hold repair at the tree stopped early (RSZ-0064) with scan hops
between the lane counters' gated branches at -33 ps. A second call of the
same repair on a copy of the database took hold to +8.4 ps, so the repair at
global routing, with its 20 ps margin, is left to finish the job.
