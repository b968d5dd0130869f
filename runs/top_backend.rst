Top back end (run t9)
=====================

Run t9 took ``powassan_rl`` from the placement with the egress registers at
the east edge through its clock tree, global and detailed routing, fill and
GDS, with the views of partition run p6, at commit ``98564ed``. It is the
first top that routes to GDS. Global routing ended with no overflow and
391 mm of wire, and detailed routing with no violation after 41 minutes on 4
threads. The layout is in ``top_final.png``.

Timing
------

The flow's own report after extraction, with both corners in one session::

   wns           -35.3 ps
   worst hold    -9.5 ps
   -35.3     5  desc_arrival[121] -> send_arrival[121]$_DFF_P_/D

Sign-off agrees (setup -36.2 ps at SS on 50 of 9,569 endpoints, hold -9.5 ps
at FF on 2). The setup misses are descriptor inputs whose ingress registers
the placer pulled up to 463 um in from the west edge, as it did with the
egress before that was fixed in the floorplan. The specification puts the
ingress registers at the west edge, so the next round fixes them there in the
same way. The hold misses are scan hops in the event ring; hold repair at
global routing stopped early (RSZ-0064) at -4.1 ps, and a second call of the
repair, which continued in t9's trial, belongs in the global route stage.

Clocks
------

The group gates' outputs drive the partitions' ``clk`` pins without a tree,
since the builder skips a net with one sink, and the gates stand at the
spine's centre. The project's slew check on sign-off's extraction::

   clock_slew: powassan_rl func SS: FAIL, 71 of 6846 clock pins over 60.0 ps, worst 401.7 ps at u_partition1/clk
   clock_slew: powassan_rl func FF: FAIL, 55 of 6846 clock pins over 60.0 ps, worst 192.8 ps at u_partition1/clk

Sign-off's clock check at TT also fails (162.9 ps at an event ring register,
10 pins) and finds 82 ps of skew at the ``desc_time_now`` registers against
56 ps. Each group gate must stand beside its partition's clock pin, or have
its output buffered, in the next round.

Sign-off
--------

The whole run judged the layout against a pending list written before the
top routed, so every check that passed failed on its stale row. Beyond those,
it failed electrical (slew over 320 ps on 103 pins at SS, the worst the group
gates' tied-low SE pins at 1.2 ns, since one TIELOx1 feeds 29 pins over 251 um
of the spine), slack, clocks and constrained, and it found four configuration
faults: 661 crossings without an entry, the two ignored APB address bits not
listed, SRAM power figures given for macros that sit inside the partitions,
and a false path from ``scan_in`` to the APB domain that left that crossing
unbounded. The configuration and the constraints were mended after the run
(commit ``a3b479a``) and those checks judged again with ``--only``.

In shift mode, hold fails on 1,490 functional inputs such as ``apb_pwdata``,
whose minimum input delay counts from the test clock's mean while the APB
flops are clocked through the clock multiplexer about 400 ps later. The
tester holds functional inputs still during shift, and the shift constraints
need that rule with its check, like the one for ``scan_en``.

The project's own checks on the final netlists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chain map
     - 6 of 6 pass, 88 chains, longest 185
   * - shift simulation
     - 88 of 88 chains intact with the stagger timing; fails as it must on a
       broken chain and on group gate 3 held open
   * - targets
     - 5 of 5 pass: SLVT 13.2%, partition utilization 54.3%, aspect 1.246:1,
       channels 8.75 um, chains
   * - clock slew
     - partition fails at SS (two pins at 60.5 ps), passes at FF; top fails
       at both corners (401.7 ps at SS)
   * - flat timing
     - all paths: function -50.7 ps setup at SS and -9.5 ps hold at FF, shift
       -391.3 ps hold, capture +136.0 ps setup and -96.3 ps hold at SS (-69.6
       ps at FF); the
       paths between each partition and the top pass in every mode at both
       corners (hold at least +5.7 ps, at FF in function mode)

Flat timing in capture first leaves ``scan_en`` free, for the group gates'
sake, and then timed its 40-buffer tree into the partitions at the 2 ns test
clock (-615.5 ps). It now bounds ``scan_en`` as the flow constraints do, on
the specification's tester rule.

With each partition at its own run's power (15.05 mW), the top draws
69.8 mW on the attack workload and its static drop is 1.56% against its
1.9%, fed from the bump pins on M9::

   PASS  ir           2 of 2 items passed
   figures: power_mw=69.774

In shift the top draws 15.7 mW over the shift phase, with each partition at
its shift run's 2.99 mW, and drops 0.377%. Five times that, the bound of
``checks/shift_ir.py`` for the worst 2 ns slot, is 1.885% against 1.9%. The
bound puts all five groups' edges in one slot, so the real worst slot is
lower, but the margin of the bound itself is thin.

The whole run also failed ``levels``: no run of the partition's own had
judged the GDS that the top merged. The partition's GDS stage had streamed
again from p6's database but from p7's DEF, which was still in the build
folder after p6's files were put back, since the stage's inputs named the
database and not the DEF. The top's GDS of t9 therefore held p7's partition
layout (same pins and outline). The DEF is now an input of the GDS stage, p6's
GDS was restored, the top's GDS streamed again with it, and ``levels``,
``lvs``, ``drc`` and ``routing`` judged again on it, all passing::

   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   levels: 1 of 2 items passed (the other the stale pending row, since removed)

IR maps
-------

``flow/scripts/ir_map.py`` draws each supply's worst drop per 1 um bin from
sign-off's pin voltages (``make ir-maps`` writes them for both levels into
``build/views/ir``). The maps of run t9 are committed here:
``ir_top_func_vdd.png`` and ``ir_top_func_vss.png`` for the attack workload
(worst 10.9 mV, 1.56%), and ``ir_top_shift_vdd.png`` and
``ir_top_shift_vss.png`` for the shift phase (worst 2.6 mV, 0.37%, before the
slot factor). The partition's function map is ``ir_partition_func_vdd.png``
(run p6). White is no drop and red the map's worst; the partitions show only
their boundary pins at this level.
