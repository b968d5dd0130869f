Shared hold chains, the egress inputs' timing window and the release run (runs t22, t23 and t24a)
=================================================================================================

Run t21 left the top with hold misses only: -21.1 ps at FF on 67 egress
FIFO inputs from ``verdict_ready`` and -8.6 ps in shift on 4 event ring
registers. Run t22 keeps run t21's route, clock ECO and setup ECO, and
changes only the hold ECO (``flow/scripts/eco_hold.tcl``). Run t23 also
changes the clock ECO's straight feeds, and its ``make signoff`` is the
release run of 1.0. This record also reads why the ``verdict_ready`` inputs
can't be closed by data delay alone. Figures are sign-off's unless marked.

The event ring in shift
-----------------------

Before the hold ECO, ``u_event_ring.ram_write_data[9]`` missed by 38.1 ps
from ``hold_record[107]``. Its D input is the output of a mux tree
(OA222, OA211, INV) over many ``hold_record`` bits. Run t21's ECO gave each
of the 8 shortest paths that the flow's timer listed its own chain at the
mux inputs, where the setup slack was largest (up to 937 ps by the flow's
timer), and left the next record's path (``hold_record[254]``) at -8.6 ps.
The D pin itself had 241.8 ps of setup slack at SS, enough for the whole
chain. A first pass of the new ECO (run t22a) put the chain at the pin
nearest the endpoint only where the flow's timer saw several short paths;
here it saw one, so the chain again went to that path's mux input and the
miss stayed (-8.9 ps on 3).

The ECO now puts each path's chain whole at the pin nearest its endpoint
that has room for it at SS, and only where no pin has room does it spread
the stages over the pins with the most room. Every path through that pin
then shares the chain. The ECO also puts chains that don't fit in RVT BUFx2
stages in BUFx4 SLVT stages (below). With both, run t22b put 2,587 buffers
(run t21: 3,039), 2,495 of them in front of endpoints, and the event ring's
misses are gone:

.. code-block:: text

   run t21  fail hold/shift/FF: -0.008556 ns, u_event_ring.hold_record[254]$_DFF_P_/QN
            to u_event_ring.ram_write_data[9]$_DFF_P_/D; 4 of 9142 endpoints miss
   run t22b fail hold/shift/FF: -0.000786 ns, u_event_ring.u_read_pointer_sync.stage[11]$_SDFF_PN0_/QN
            to u_event_ring.read_gray_seen[11]$_SDFF_PN0_/D; 1 of 9142 endpoints miss

The new miss stood at +12.1 ps before the ECO, above its target of 8 ps, so
the ECO did not touch it; it lost 12.9 ps to the ECO's changes around it.
Run t22a had left it at +0.5 ps.

Why the ``verdict_ready`` inputs stay short
-------------------------------------------

The worst path, ``verdict_ready[6]`` into
``u_egress.gen_lane[6].u_fifo.write_pointer[2]``, read on run t21's final
database with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (setup)
     - FF (hold)
   * - reference register (``at_mean_arrival``), launch
     - 827.0 ps (late)
     - 469.5 ps (early)
   * - egress register, capture
     - 729.4 ps (early)
     - 545.0 ps (late)
   * - capture less launch
     - -97.6 ps
     - +75.5 ps
   * - data path from the port, same cells at both corners
     - 190.3 ps (longest)
     - 69.3 ps (shortest)
   * - slack
     - +45.0 ps
     - -21.1 ps

The input's budget counts from the register nearest the mean clock
arrival, and 5% OCV applies to both whole clock paths with no
reconvergence credit between the reference pin and the capture clock. On
about 780 ps of insertion at SS and 494 ps at FF (the midpoints) that alone
costs 78 ps of setup at SS and 49 ps of hold at FF. The egress registers
add their own offset: their midpoints stand 20 ps before the mean at SS
and 25 ps after it at FF, since their clock path (long-wire stages to the
east edge) slows by 1.48 times from FF to SS, against 1.595 for the mean.
The clock ECO's log placed the egress subtrees 7 to 8 ps after the median
at FF (``clkeco_183`` to ``clkeco_196``, 467.7 to 469.2 ps against 460.8
ps) on its own estimate, which gives new and changed nets a lumped
capacitance and no wire resistance; that gap was not traced further.

The longest and the shortest path into the endpoint are the same cells
(input buffer, AO21, OR3, OAI21, a hold buffer, AND3), so any delay put on
the shortest path is also on the longest. Each ps that it gains at FF costs
setup at SS at the delay's own ratio, measured on run t21's 3,039 ECO
buffers with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - FF, median
     - SS, median (90th percentile)
     - SS per ps at FF
   * - BUFx2, RVT (the ECO's cell)
     - 11.4 ps
     - 29.5 ps (42.9 ps)
     - 2.6
   * - BUFx4, SLVT in its place
     - 12.7 ps
     - 25.8 ps (35.4 ps)
     - 2.0
   * - BUFx2, SLVT in its place
     - 8.7 ps
     - 18.2 ps (26.9 ps)
     - 2.1

A trial on the same database (the flow's timer, no script committed)
swapped the path's four RVT and LVT cells to SLVT: hold went from -21.1 to
-30.7 ps and setup from +45.0 to +65.9 ps, 2.2 ps of setup for each ps of
hold, no better than an SLVT buffer, so the swap was dropped.

An endpoint closes by data delay only if its setup slack at SS is at least
about twice its hold miss at FF plus a margin. Counted as setup + 2.0 x
hold, 18 of the 70 ``verdict_ready`` endpoints under 3 ps of hold in run
t21 stand below 6 ps (lane 6 ``write_pointer[2]``: 45.0 - 42.2 = 2.8 ps;
lane 7 ``out_pass``: 32.1 - 39.4 = -7.3 ps). The BUFx4 SLVT stages went
onto 61 such paths in run t22b and the worst stayed at -21.6 ps.

What would widen the window, none of it tried when run t22 ended (run t23
then took the first):

- taking the RVT delay buffer that the clock ECO put ahead of each egress
  subtree (``clkeco_straight_45`` to ``_50`` and ``_55`` to ``_57``, 22.5
  ps at FF and 34.4 ps at SS each) out of the egress registers' path: each
  gives an endpoint about 10.6 ps by the measure above, and moves its setup
  at SS by -34.4 ps;
- less insertion delay at the top, which shrinks the OCV share at both
  corners, or the egress clock taken from a branch that slows from FF to SS
  as the mean does;
- a second clock ECO pass on the extraction of the first, so that the
  egress subtrees are judged on sign-off's parasitics.

Run t22's ``make signoff`` (partition p11, top run t22b's database) ended
SIGNOFF PASS at ``rl_partition`` and SIGNOFF OPEN at ``powassan_rl``, open in
slack and the record row, with the figures of run t22b.

Run t23: the egress subtrees keep their FF time
-----------------------------------------------

The clock ECO's straight feeds (``straighten_late_subtrees`` in
``flow/scripts/clock_repair.tcl``) give a subtree's saved SS time back as
RVT delay buffers. In run t21 the egress subtrees took one each, which by
the ECO's own timer moved them from 452 to 468 ps at FF against a median of
460.8 ps, and by sign-off's 22.5 ps at FF and 34.4 ps at SS. Since a ps at FF
is worth about twice a ps at SS to the ``verdict_ready`` inputs, such a
buffer now stays only while the subtree's FF arrival stays at or under the
median. The clock ECO's log of run t23::

   [INFO FLW-0113] clkeco_193: subtree of 1 leaves, 2 of 5 chain buffers out, 0 BUFx4_ASAP7_75t_R in;
                   SS 811.5, 786.1, 786.1 ps; FF 473.6, 454.0, 454.0 ps (median 460.8)
   [INFO FLW-0114] 39 subtrees late at FF made straight: 174 chain buffers out, 98 RVT delay buffers in

Sixteen of the 39 subtrees kept no delay buffer, the egress subtrees among
them (each had one in run t21). By sign-off's timing, lane 6's egress
registers came 15.0 ps earlier at FF and 25.9 ps earlier at SS, and the
setup ECO mended the 31 setup misses at SS that this left on the
``verdict_ready`` inputs (-22.5 ps before it, +10.9 ps after it, 87 cells
resized or swapped). The hold ECO counts an SLVT stage as 1.28 RVT stages
at FF (11.5 ps against 9 ps, under the 12.5 ps that nine in ten of them
took on run t21's database) and put 2,582 buffers, 36 of them SLVT and
2,513 in front of endpoints.
Sign-off's reading of the worst input after the ECOs:

.. list-table::
   :header-rows: 1

   * - ``verdict_ready`` into lane 6 ``write_pointer[2]``
     - run t21
     - run t23
   * - capture less launch, FF (hold)
     - +75.5 ps
     - +62.5 ps
   * - capture less launch, SS (setup)
     - -97.6 ps
     - -122.9 ps
   * - hold slack, FF
     - -21.1 ps
     - -8.4 ps
   * - setup slack, SS
     - +45.0 ps
     - +22.0 ps

The worst input is now lane 2's ``read_pointer[0]`` (-16.4 ps). Its short
path (through a NAND2 and a hold buffer of the tree stage) and its long
path (through an OR2) part after a shared OR3 whose output had 12.5 ps of
setup slack at SS by the flow's timer; the short branch had 36.5 ps, under
the 38 ps that an SLVT stage and the 10 ps margin ask, so it took nothing,
and the ECO's second path for that endpoint put two SLVT stages on the OR2
branch, which sign-off does not find short.

A trial (run t24a, on run t23's setup ECO, script not committed) added
BUFx2 SLVT stages (8.7 ps at FF, 18.2 ps at SS by the same measure, counted
at 21 ps) where a BUFx4 stage did not fit. It left hold at FF -11.2 ps on 39
and -13.6 ps in capture, but setup fell to +1.4 ps and the synchroniser hop
``u_read_pointer_sync.stage[11]`` into ``read_gray_seen[11]`` missed by 1.1
ps in shift, as in run t22b, so it was not taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run t21
     - run t22 (``make signoff``)
     - run t23 (``make signoff``, release 1.0)
   * - setup, worst mode
     - +7.7 ps
     - +5.6 ps
     - +4.3 ps
   * - hold, func FF
     - -21.1 ps on 67
     - -21.6 ps on 65
     - -16.4 ps on 54 (0.34 ns in all, t22: 0.65 ns)
   * - hold, capture FF
     - -20.5 ps on 68
     - -22.6 ps on 66
     - -15.9 ps on 52
   * - hold, func TT
     - -5.9 ps on 10
     - -5.0 ps on 7
     - +0.3 ps
   * - hold, shift FF
     - -8.6 ps on 4
     - -0.8 ps on 1
     - +0.1 ps
   * - hold ECO buffers
     - 3,039
     - 2,587
     - 2,582 (36 SLVT)
   * - top cells
     - 33,569
     - 33,117
     - 33,098
   * - clocks, electrical, DRC, LVS
     - pass
     - pass
     - pass (sign-off's clock slew 47.1 ps, port skew 68.5 ps)
   * - IR, attack workload
     - 1.53% VDD, 1.28% VSS at 75.5 mW
     - 1.53% VDD, 1.28% VSS at 75.5 mW
     - 1.52% VDD, 1.28% VSS at 75.5 mW
   * - IR, shift slots (top's group, partitions'), VDD
     - 1.47%, 0.54%
     - 1.46%, 0.54%
     - 1.46% and 0.54% (VSS 1.11% and 0.50%; 26.8 and 42.1 mW)

The block holds 4 x 17,424 + 33,098 = 102,794 cells against about 101,000
(1.8% over), 15.5% of them SLVT (partition 17.4%, top 11.6%, by
``checks/targets.py``). The tree stage's 4,852 hold buffers at the top are
run t20's; ``make hold-buffers`` classes them on run t23's final database
as scan hops 1,413, SRAM inputs 661, gated branches 983, ports 1,520 and
other 275 (run t21's database: 980 and 279 in the last two, since a buffer
that delays several loads is shared among their classes).

The own checks of run t23's ``make signoff``:

- pass: chains (88, longest 185), the shift simulation on the final
  netlists (88 of 88 intact, and it still fails on a broken chain and on an
  open group gate), the targets (5 of 5), the partition's clock slew (49.4
  ps at SS, 31.2 ps at FF), its shift-slot IR (0.334% of 0.5%) and its
  timing view at the boundary (within 3 ps at SS and FF, and failing on a
  view of the wrong corner);
- the top's clock slew: 72 of 9,680 clock pins over 60 ps at SS and 42 at
  FF (run t21: 77 and 66), worst 108.3 ps at SS at ``clkrep_17_1/A`` (run
  t21: 102.2 ps), buffer inputs at the end of long single-load nets;
- flat timing (flow constraints, both netlists): function hold -25.2 ps at
  FF and capture -24.9 ps (the ``verdict_ready`` inputs against the mean of
  both levels' registers), function setup -2.9 ps at SS on the ``rst_n``
  bound into the lane counters' snapshot registers (run t21: -1.1 ps), a
  path that exists only with ``test_mode`` high, which the flow
  constraints leave free; shift passes (+0.1 ps at FF); every partition's
  boundary passes (hold at least +0.5 ps at FF).

The flat timing's clock insertion of each group (mean of its registers, in
ps from the ``clk`` pin, run t23)::

   group        gate SS   registers SS (min to max)     gate FF   registers FF (min to max)
   0            575.0     821.6 (777.7 to 851.3)         350.0     504.7 (483.6 to 530.9)
   1            584.7     828.1 (784.2 to 857.8)         350.6     503.2 (482.0 to 529.3)
   2            557.3     800.5 (756.6 to 830.2)         362.3     514.7 (493.6 to 540.9)
   3            571.3     817.3 (773.4 to 847.0)         376.4     530.7 (509.5 to 556.8)
   4 (top)      109.5     825.0 (754.4 to 893.3)          62.5     527.8 (478.0 to 583.8)

.. figure:: top_t23.png

   The top of run t23, the database of release 1.0, drawn by
   ``flow/scripts/picture_boxes.py`` and ``flow/scripts/picture.py`` from
   ``6_eco.odb``: the four partitions (grey) above the spine, the event ring
   (purple) and lane counters (olive) round the event SRAMs at the centre,
   the descriptor registers at the west edge (orange) and the egress
   registers at the east edge (cyan).

.. figure:: ir_top_t23_func_vdd.png

   Static drop on VDD of run t23 for the attack workload (worst 1.52%),
   from ``make ir-maps``. ``ir_top_t23_func_vss.png`` is VSS (1.28%),
   ``ir_top_t23_shift_vdd.png`` the top's own group's shift slot, a whole 2
   ns cycle of its test clock (1.46%), and
   ``ir_top_t23_shift_partitions_vdd.png`` the partitions' slot (0.54%).

The views (``make views``, ``build/views/manifest.csv`` naming p11 and
t23) and the IR maps were built from these databases and sign-off runs.
``signoff run signoff/rl_partition.toml --release`` passed on the partition
(SIGNOFF PASS, 29 checks, at commit a0daa39, whose partition stages are
those of run p11). The top's release bars were not run, since its slack and
record rows stay open.

The shift-slot row was tried again with ``signoff`` 1.6d on run p11's shift
run (a 2 ns window): "the workload's window, 25968.8 to 25970.8 ns, holds
no whole cycle", so the 'tool:' row stays.

What stays open
---------------

- Hold at FF on the ``verdict_ready`` inputs: -16.4 ps on 54 endpoints
  (-15.9 ps in capture). The cause is the narrow window above; the clock
  ECO's own estimate, which gives changed nets a lumped capacitance and no
  wire resistance, still places the egress subtrees earlier at FF than
  sign-off does. Not tried: a second clock ECO pass on the extraction of
  the first, less insertion delay at the top, and an egress branch that
  slows from FF to SS as the mean does.
- The top's own clock slew check (108.3 ps at SS at ``clkrep_17_1/A``, 72
  pins): a repeater on long single-load clock nets was not tried.
- Flat timing: the ``verdict_ready`` inputs and the ``rst_n`` bound through
  the flow constraints.
