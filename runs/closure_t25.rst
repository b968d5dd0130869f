The egress registers' own clock feed and a second hold pass (runs t25 to t27)
=============================================================================

Release 1.0 (run t23) left the top short of hold at FF on 54 egress FIFO
inputs from ``verdict_ready`` (-16.4 ps), with too little setup at SS on the
same paths for the data delay that hold asks. Run t25 changes where the egress
registers take their clock from, so that they stand early at FF and keep
their SS arrival, and adds a second pass of the hold ECO. Its ``make signoff``
gives SIGNOFF PASS at both levels; the make target itself ends in an error,
since the project's own clock slew check fails. Runs t26a and t26b are trials on the
project's own clock slew check, and run t27 keeps hold margin at the
partitions' boundary for the flat timing of both levels. Figures are
sign-off's unless marked.

Where the egress clock lost its FF time
---------------------------------------

Sign-off's timing of run t23 traces the clock of lane 2's ``read_pointer[0]``
from group 4's gate at the spine's foot (322.6, 32.8 um). The builder's level
1 trunk climbs the spine to the top edge and comes back down, and only then
runs east to the egress columns:

.. code-block:: text

   pin                                   location (um)     SS (ps)   FF (ps)
   clkbuf_0_core_clk_regs/A              (298.0,  23.1)      195.0     117.6
   clkbuf_1_1_0_core_clk_regs/A          (300.8,  53.3)      226.3     137.7
   clkbuf_1_1_3_core_clk_regs/A          (302.9, 162.9)      314.7     198.2
   clkbuf_3_5_0_core_clk_regs/A          (301.5,  36.9)      465.6     300.2
   clkbuf_3_5_2_core_clk_regs/A          (302.0,  36.6)      547.6     359.9
   u_egress.gen_lane[2]...read_pointer[0]/CLK  (588.2, 31.2) 794.0     526.6

The 352.6 ps at SS from ``clkbuf_0_core_clk_regs`` to ``clkbuf_3_5_2`` are
SLVT stages and wire, which slow by 1.46 from FF to SS where the mean clock
arrival of the core's registers slows by 1.56 (776.7 against 497.7 ps in run
t23). The egress registers therefore stood
after the mean at FF wherever they met it at SS, and each input's hold window
(FF hold plus SS setup, with data delay costing 2.0 to 2.6 ps at SS for each
ps at FF) was about zero. Lane 2 had -1.0 ps of room, so no data delay could
have closed it.

The fix: chains of their own from group 4's gate
------------------------------------------------

The clock ECO now takes each highest buffer whose registers are all egress
registers off its net and feeds it from a chain of its own on group 4's gate
output (``advance_fast_corner`` in ``flow/scripts/clock_repair.tcl``). The
chain grows one stage at a time from the gate, each stage an RVT BUFx2 or an
SLVT BUFx4 as the rest of the way asks, until the registers are back at their
SS arrival and, by the ECO's own estimate, 35 ps earlier at FF. Tops within
25 um share one chain. The egress registers stay behind group 4's gate, so
their shift window does not change. Run t25's clock ECO log::

   [INFO FLW-0119] clkrep_338_1: 1 tops, 10 leaf nets, 16 stages (7 BUFx2_ASAP7_75t_R, 9 BUFx4_ASAP7_75t_SL)
                   from core_clk over 15.1 um; SS 784.2 to 792.8 ps, FF 453.6 to 423.6 ps (target 418.6)
   [INFO FLW-0119] clkrep_223_10: 5 tops, 5 leaf nets, 21 stages (3 BUFx2_ASAP7_75t_R, 18 BUFx4_ASAP7_75t_SL)
                   from core_clk over 181.3 um; SS 813.5 to 818.1 ps, FF 461.5 to 429.2 ps (target 426.5)

On sign-off's extraction the chains came out faster than the estimate, which
gives new nets a lumped capacitance and no resistance. The ``verdict_ready``
inputs' hold at FF went from -20.4 to +27.5 ps (worst lane), but lanes 0 and 1,
on the 181 um chain, stood 30 ps earlier at SS as well and missed setup by
61.0 ps. The setup ECO therefore first swaps chain stages from SLVT to RVT on
that extraction (``tune_fast_chains``), where a swap keeps every wire, until
the inputs have 10 ps of setup or the hold at FF of the paths into the chain's
registers that have less than 100 ps of setup would fall under 15 ps. Its
cell sizing then mends the rest::

   [INFO FLW-0122] clkeco_fast_36: chain of 21 stages to 51 registers, 3 stages to RVT; setup in -61.0 to -20.0 ps,
                   setup out 183.4 to 138.1 ps, hold in 32.3 to 19.0 ps (estimate)
   [INFO FLW-0122] clkeco_fast_15: chain of 16 stages to 117 registers, 0 stages to RVT; setup in -25.0 to -25.0 ps,
                   setup out 192.4 to 192.4 ps, hold in 18.3 to 18.3 ps (estimate)

.. list-table:: ``verdict_ready`` inputs after the setup ECO, worst per lane (ps)
   :header-rows: 1

   * - lane
     - hold at FF, t23
     - setup at SS, t23
     - hold at FF, t25
     - setup at SS, t25
   * - 0
     - -20.6
     - +13.7
     - +24.2
     - +19.8
   * - 1
     - -18.6
     - +14.9
     - +26.2
     - +20.5
   * - 2
     - -26.9
     - +14.7
     - +16.7
     - +22.6
   * - 3
     - -14.5
     - +13.5
     - +26.0
     - +17.4
   * - 4
     - -10.1
     - +14.6
     - +32.1
     - +21.5
   * - 5
     - -15.3
     - +15.8
     - +24.1
     - +21.6
   * - 6
     - -22.7
     - +15.4
     - +17.0
     - +23.0
   * - 7
     - -14.8
     - +14.3
     - +25.8
     - +20.3

With these inputs no longer short, the hold ECO put 2,830 buffers, none of
them SLVT and 2,825 in front of endpoints (run t23: 2,582).

The second hold pass
--------------------

After the hold ECO, two endpoints missed by up to 1.4 ps at FF. The worst,
``u_read_pointer_sync.stage[11]`` into ``read_gray_seen[11]``, had stood at
+13.2 ps before the ECO, above its 8 ps target, and in run t23 it had moved
from +10.8 to +0.1 ps in the same way. Its launch clock passes
``clkeco_straight_46`` (RVT BUFx4), whose input comes from a 16-load BUFx16f
net at about 65 ps of slew, and the routing of the ECO's buffers changed
that slew enough to take the buffer from 56.4 to 44.1 ps at FF. Sign-off's
timing of the hold ECO's database now gives a second pass of the same ECO
the endpoints under 3 ps (``6_eco2``, the top's final database), which put 4
buffers.

Results
-------

Run t25's ``make signoff`` ran at commit 602e201 with a clean working tree,
with ``SIGNOFF_RECORD=1`` so that both levels' runs wrote their figures to
``runs/signoff.csv``. It reran the top from run t20's route (route timing,
clock ECO, setup ECO, both hold ECO passes, GDS). The partition is run
p11's. The clock and setup stages gave the same figures as the trial before
it, to the last digit::

   SIGNOFF PASS rl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS powassan_rl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run t23 (release 1.0)
     - run t25
   * - top verdict
     - SIGNOFF OPEN (slack, record)
     - SIGNOFF PASS
   * - setup, worst mode
     - +4.3 ps
     - +7.4 ps
   * - hold, worst mode and corner
     - -16.4 ps at FF on 54
     - +2.7 ps at FF (function, shift and capture)
   * - ``verdict_ready`` hold at FF, worst
     - -16.4 ps
     - +19.6 ps (setup at SS +15.9 ps)
   * - hold ECO buffers
     - 2,582
     - 2,830 and 4 in the second pass
   * - top cells
     - 33,098
     - 33,387
   * - IR, attack workload
     - 1.52% VDD, 1.28% VSS at 75.5 mW
     - 1.52% VDD, 1.28% VSS at 75.6 mW
   * - own clock slew check at SS
     - 72 pins over 60 ps, worst 108.3 ps
     - 80 pins over 60 ps, worst 102.3 ps
   * - own flat timing
     - func hold -25.2 ps, func setup -2.9 ps
     - hold -2.3 ps at FF (see below)

A reading of the change by a fresh reviewer, from the specification and the
diff alone and against trial t25's sign-off tables (whose first hold pass is
the run's), is entered in the design review. It found every mode and corner passing and two risks: the chains
rest on the ECO's estimate of new nets, whose error (12 to 30 ps) is as large
as the aim, and the threshold swaps can only slow a chain, so one that
extracts slower than estimated would stay late at FF. Paths between egress
registers and other top registers lost most of their common clock path
(hold at FF +32.7 ps, run t23 +108.9 ps), and the ``verdict_pass`` outputs
hold 6.2 ps in shift at FF (run t23 +40.3 ps).

Run t27: hold margin at the partitions' boundary
------------------------------------------------

The flat timing of both levels' netlists read hold at FF from
``u_partition2/event_rate[17]`` into ``u_event_ring.hold_record[277]`` 8.1
ps lower than sign-off did on the partition's views (-2.3 against +5.8 ps).
The hold ECO's second pass now counts hold from a partition's pin 10 ps
lower (``ECO_BOUNDARY_MARGIN``), so that it keeps 13 ps on those paths. Its
first pass gave run t25's database bit for bit, and the second put 13
buffers (run t25: 4)::

   [INFO FLW-0061] 9 endpoint tables, 9579 hold endpoints, 437 from partitions at 10 ps of margin
   [INFO FLW-0063] 13 delay buffers at 13 pins (13 in front of endpoints, 0 on paths ahead of them, 0 of them SLVT), 0 paths short of setup room

Sign-off's worst hold from a partition's pin rose from +5.8 to +11.0 ps, and
the flat timing passes in every mode, with at least 6.4 ps of hold at FF
across each boundary. Run t27's ``make signoff`` ran at commit 47ea614 with
``SIGNOFF_RECORD=1``::

   SIGNOFF PASS rl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS powassan_rl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run t25
     - run t27
   * - setup, worst mode
     - +7.4 ps
     - +8.0 ps
   * - hold, worst mode and corner
     - +2.7 ps at FF
     - +2.4 ps at FF
   * - ``verdict_ready`` hold at FF, worst (function mode)
     - +19.6 ps
     - +19.4 ps
   * - ``verdict_pass`` output hold at FF, function and shift
     - +19.1 and +6.2 ps
     - +18.4 and +3.8 ps
   * - hold from a partition's pin at FF, sign-off
     - +5.8 ps
     - +11.0 ps
   * - flat timing, worst hold at FF (function and capture)
     - -2.3 ps (the check's rerun)
     - +0.6 ps
   * - flat timing, worst setup at SS (function)
     - +7.4 ps (the check's rerun)
     - +8.0 ps
   * - own clock slew check at SS
     - 80 pins over, worst 102.3 ps
     - 74 pins over, worst 107.3 ps
   * - top cells
     - 33,387
     - 33,396
   * - IR, attack workload
     - 1.52% VDD, 1.28% VSS at 75.6 mW
     - 1.52% VDD, 1.28% VSS at 75.6 mW

The clock slew check's count moves by several pins with each hold ECO
pass, since the router also moves the clock nets next to the new buffers.

The project's own clock slew (runs t26a and t26b)
-------------------------------------------------

The own check reads every clock pin at SS against the 60 ps limit. In runs
t23 and t25 it fails on buffer inputs of two kinds: the far loads of trunk
nets whose driver the clock ECO made stronger (a BUFx24 driving eleven
repeaters 42 to 55 um away read 87.1 ps), and single-load nets of 82 to 96
um left by the legaliser (108.3 ps). Trial t26a, on run t25's scripts, split
such trunk nets into groups with copies of their driver, as the ECO already
does for leaf nets, and put repeaters on single-load nets longer than 50 um.
On sign-off's extraction of its clock ECO, 7 clock pins stood over the limit
(run t25's clock ECO: 96), the worst the ``clk`` port's own net at 77.5 ps.
The balance, though, rested on estimates for the new nets, the clock ends
moved, and setup after the setup ECO stood at -13.3 ps, so it was not taken.
Trial t26b does the same repairs in a first pass of the clock ECO
(``CLOCK_ECO_BALANCE=0``, cells named ``clkslew_*``) and balances in a
second pass on the extraction of the first. Neither trial's scripts are
committed.

Its first pass split 46 clock nets and put 11 repeaters, and the second
split 15 more. The balance on the first pass's extraction then set the
target 20.2 ps later at SS (848.7 against run t25's 828.5 ps), which takes
about 2 ps more of OCV from every port budget, and the egress chain of
lanes 2 to 7 came out with 77.5 ps of setup missing at SS and 7.4 ps of
hold at FF, so the threshold swaps had no room. After the setup ECO the
worst setup stood at -41.9 ps, and the trial was stopped there. The clock
slew repairs work (t26a), but the balance of the top, and with it the
egress inputs' window, does not stand them as they are.

What was not checked
--------------------

The own flat timing in run t25's ``make signoff`` also timed two kinds of
path that function mode does not have, since it reads function mode with
``test_mode`` and ``scan_en`` free (to keep the group gates' clocks):
``scan_in`` into scan inputs (-2.4 ps at FF) and the select registers into
the group gates' enables (-1.7 ps at SS). The check now takes them out, as it
did the reset bypass, and was run again on the same netlists and parasitics.
Every mode then passes at SS, shift passes at FF, and function and capture
hold at FF miss by 2.3 ps from ``u_partition2/event_rate[17]`` into
``u_event_ring.hold_record[277]``, which sign-off on the partition's views
gives +5.8 ps. The 8.1 ps between the two readings was not traced. Run t27
gives such paths hold margin (above).

The egress registers stand 45.5 ps from the mean clock arrival at FF in run
t25 and 45.1 ps in run t27 (sign-off's port skew limit is 56 ps), so the
advance has little more room.
The chains' stages were not checked for where the legaliser put them beyond
the layout picture, and the clock slew of trial t26b was not measured.

.. figure:: top_t25.png

   Run t25's top with the egress registers' clock chains in red, drawn 2 um
   larger: the short one beside group 4's gate at the spine's foot and the
   long one along the bottom rows to x = 495 um.

.. figure:: ir_top_t25_func_vdd.png

   Static VDD drop of run t25's top under the attack workload (1.52%), from
   ``make ir-maps``. ``ir_top_t25_func_vss.png`` is VSS (1.28%),
   ``ir_top_t25_shift_vdd.png`` the top's own group's shift slot (1.46%) and
   ``ir_top_t25_shift_partitions_vdd.png`` the partitions' slot (0.54%).
