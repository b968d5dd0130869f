Release 1.2 from an empty build (runs p14 and t36)
==================================================

Release 1.2 is commit ``ded72d5`` built from nothing: a fresh clone of
that commit, ``build/`` a new link to an empty folder, and one ``make
signoff SIGNOFF_RECORD=1 NUM_CORES=8``, which built the partition (run
p14) and the top with both hold ECO passes (run t36), ran both levels'
sign-off and shift runs and every own check. Against run t35 (record "The
APB port's mends laid out"), whose stages were built in two make runs over
run t34's route, nothing in the flow's inputs differs. Figures are
sign-off's unless marked.

The run
-------

The flow ran at 8 threads and sign-off at 8. From the make log:

.. list-table::
   :header-rows: 1

   * - stages
     - minutes
   * - partition, RTL to its timing views
     - 13
   * - top, synthesis to the clock tree
     - 13
   * - top, global and detailed routing and fill
     - 19
   * - sign-off's timing ahead of each hold pass (two runs)
     - 3
   * - hold ECO, first pass
     - 18
   * - hold ECO, last pass
     - 17
   * - sign-off of both levels, shift runs and own checks
     - 56

The make target started at 05:52 and ended at 08:11 (UTC, the same
session). The stage logs give run t35's figures: the first pass's clock
mend and its 302 delay buffers, sign-off's timing between the passes
(setup -13.4 ps, hold -8.4 ps), and the last pass's 22 swaps and 33
buffers. The top's final DEF equals run t35's byte for byte, and the
partition's DEF equals run p13's.

Sign-off
--------

The make target's level runs::

   SIGNOFF PASS rl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS powassan_rl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

They wrote their figures to ``runs/signoff.csv``. The partition's equal
release 1.1's. Seven of the top's moved: setup +9.0 ps (+21.8), hold +3.6
ps (+1.5), power 69.29 mW (75.61), cell area 3,930.1 um2 (4,501.3), wire
length 402,786 um (432,175), 20,470 cells after synthesis (20,161), and
8,506 excepted endpoints (8,518). The shift runs passed power and IR: the
partition's phase 2.84 mW for 0.067%, the top's own group's slot 20.1 mW
for 0.84%, and the partitions' slot 42.0 mW for 0.54%.

``signoff run --release`` ran on the same databases at 6 threads, each
level in a folder of its own, the partition's beside the make target once
its record was written and the top's after it. The partition's passed, and its record check compared
30 of 30 figures::

   SIGNOFF PASS rl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's, whose record check compared 31 of 31 figures, and no item
is open::

   SIGNOFF PASS powassan_rl: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Own checks
----------

::

   pass  chain length           longest 185, limit 256
   shift: 88 of 88 chains intact; 0 failures, 378 steps of 10 ns per group
   targets: 5 of 5 pass
   clock_slew: powassan_rl func SS: pass, 5772 clock pins at most 52.1 ps (clkleaf_g4_1/A), limit 60.0 ps
   clock_slew: powassan_rl func FF: pass, 5772 clock pins at most 41.1 ps (u_core_regs.snapshot_lane[1]$_DFFE_PP_/CLK), limit 60.0 ps
   clock_slew: rl_partition func SS: pass, 3741 clock pins at most 49.4 ps (clkbuf_0__12603_/A), limit 60.0 ps
   shift_ir: pass, rl_partition_shift: 0.067% at 2.84 mW over the shift phase, 0.334% in the worst 2 ns slot (x5), limit 0.5%
   boundary_timing: SS: pass, every judged figure within 3 ps
   boundary_timing: FF: pass, every judged figure within 3 ps
   flat_timing: func     slow  all paths                            -6.3       22.3
   flat_timing: func     fast  all paths                           158.2        3.6

The check's catches failed as they must on their bad inputs: a broken
chain, an open group gate, and a view of the wrong corner. Flat timing
fails in function mode at SS on the 5 ``verdict_ready`` paths of run t35,
for the cause given in that run's record. It passes in shift and capture,
where the worst figures are +13.7 and +3.6 ps of hold. So the make target
ended with an error (``make rc=2``), and the miss stands in the README's
open items.

The picture
-----------

.. figure:: top_t36.png

   The top of run t36 after routing and both hold passes. Written by
   ``flow/scripts/picture_boxes.py`` and ``flow/scripts/picture.py``
   (1600 by 460 pixels) from ``6_eco2.odb``.

.. figure:: ir_top_t36_func_vdd.png

   Static drop on VDD for the attack workload (run t36, 0.82%), from
   ``make ir-maps`` in the release run's build. ``ir_top_t36_func_vss.png``
   is VSS (1.04%), ``ir_top_t36_shift_vdd.png`` the top's own group's shift
   slot (0.84%) and ``ir_top_t36_shift_partitions_vdd.png`` the
   partitions' slot (0.54%). The partition's map equals run p12's
   (``ir_partition_p12_func_vdd.png``, 0.35%).
