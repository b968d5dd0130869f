Release 1.1 from an empty build (runs p12 and t30)
==================================================

Run t29 signed off at both levels, but its stages had been built one at a
time over the databases of earlier runs. Release 1.1 is the same design
built again from nothing: commit ``5d5e45d`` in a fresh clone, ``build/`` a
new link to an empty folder, and one ``make signoff SIGNOFF_RECORD=1
NUM_CORES=8``, which built the partition (run p12) and the top with every
ECO stage (run t30), ran both levels' sign-off and shift runs and every own
check. The only change from run t29's inputs is the top's power
configuration, which takes the partition's own sign-off figure of run p11
(15.00 mW, was run p10's 15.02 mW) and is read by sign-off alone. Figures
are sign-off's unless marked.

The run
-------

The flow ran at 8 threads (``NUM_CORES=8``; the make files default to 4)
and sign-off at 8. From the make log:

.. list-table::
   :header-rows: 1

   * - stages
     - minutes
   * - partition, RTL to its timing views
     - 22
   * - top, synthesis to the clock tree
     - 14
   * - top, global and detailed routing and fill
     - 42
   * - sign-off timing ahead of each ECO stage (six runs)
     - 18
   * - clock ECO
     - 18
   * - setup ECO
     - 15
   * - hold ECO, first pass
     - 42
   * - clock slew ECO
     - 20
   * - hold ECO, second pass
     - 39
   * - hold ECO, last pass
     - 44
   * - sign-off of both levels, shift runs and own checks
     - 111

The make target started at 01:43 and ended at 08:11 (UTC, the same session), so
no stage was carried over from another session. Two more sign-off runs went
side by side with it on the finished databases: ``signoff run --release``
of the partition once the partition was routed, and of the top once the
make target's partition run had written the report that the top reads.

Every ECO stage logged the figures of run t29's record:

.. code-block:: text

   [INFO FLW-0063] 2830 delay buffers at 1075 pins (2825 in front of endpoints, 5 on paths ahead of them, 0 of them SLVT), 0 paths short of setup room
   [INFO FLW-0132] 115 clock pins over 48.0 ps at SS before the repairs, worst 100.1 ps
   [INFO FLW-0142] _34805_/ENA from u_event_ring.hold_valid[2]$_SDFF_PN0_/QN: -5.7 ps of setup in sign-off's tables, 40.1 ps gained in the flow's timer by 1 swaps: _20783_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL
   [INFO FLW-0063] 266 delay buffers at 217 pins (266 in front of endpoints, 0 on paths ahead of them, 0 of them SLVT), 0 paths short of setup room
   [INFO FLW-0142] _34805_/ENA from u_event_ring.rr[1]$_DFFE_PP_/QN: -3.2 ps of setup in sign-off's tables, 37.4 ps gained in the flow's timer by 2 swaps: place6584 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL; _20778_ AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_SL
   [INFO FLW-0063] 1 delay buffers at 1 pins (1 in front of endpoints, 0 on paths ahead of them, 0 of them SLVT), 0 paths short of setup room

and sign-off's timing between them gave the same slacks (first hold pass:
setup +2.9 ps; clock slew ECO: setup -5.7 ps, hold -19.4 ps; second pass:
setup -3.2 ps, hold +1.8 ps). The layout picture drawn from ``6_eco2``
is the same file, byte for byte, as run t29's.

Sign-off
--------

The make target's level runs::

   SIGNOFF PASS rl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS powassan_rl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

They wrote their figures to ``runs/signoff.csv``. Against run t29's
figures, the only change is the top's power, 75.61 mW against 75.69 mW,
which is the four partitions at 15.00 mW in place of 15.02 mW. The release
runs, each in a folder of its own::

   SIGNOFF PASS rl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS powassan_rl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` the record check compares the run with
``runs/signoff.csv`` (30 of 30 figures at the partition, 31 of 31 at the
top within 2%), and no item is open. The top's release run took 62
minutes beside the make target's own.

Every own check of the make target passed::

   pass  chain length           longest 185, limit 256
   shift: 88 of 88 chains intact; 0 failures, 378 steps of 10 ns per group
   targets: 5 of 5 pass
   clock_slew: powassan_rl func SS: pass, 9792 clock pins at most 58.1 ps (clkeco_straight_91/A), limit 60.0 ps
   clock_slew: powassan_rl func FF: pass, 9792 clock pins at most 50.8 ps (clkeco_straight_91/A), limit 60.0 ps
   flat_timing: func     fast  all paths                           135.0        3.5
   shift_ir: pass, rl_partition_shift: 0.067% at 2.84 mW over the shift phase, 0.334% in the worst 2 ns slot (x5), limit 0.5%
   boundary_timing: SS: pass, every judged figure within 3 ps
   boundary_timing: FF: pass, every judged figure within 3 ps

and their catches failed as they must on their bad inputs (a broken chain,
an open group gate, a view of the wrong corner).

Comparison with run t29
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run t29 (with p11)
     - run t30 (with p12)
   * - cells: partition, top, block
     - 17,424, 33,669, 103,365
     - 17,424, 33,669, 103,365
   * - hold buffers: partition; top from the tree stage; top from the hold
       ECO (three passes)
     - 1,642; 4,852; 3,097 (2,830, 266, 1)
     - 1,642; 4,852; 3,097 (2,830, 266, 1)
   * - SLVT share: block (partition, top)
     - 15.5% (17.4%, 11.6%)
     - 15.5% (17.4%, 11.6%)
   * - partition setup at SS and hold at FF, every mode
     - +19.8 ps, +6.9 ps
     - +19.8 ps, +6.9 ps
   * - top setup, function at SS
     - +21.8 ps (``verdict_ready[3]``)
     - +21.8 ps (``verdict_ready[3]``)
   * - top hold at FF: function, shift, capture
     - +3.5 ps in function and capture, +1.5 ps in shift
       (``verdict_pass[3]``)
     - +3.5, +1.5 and +3.5 ps (``verdict_pass[3]`` in shift)
   * - top hold at SS and TT, every mode
     - not in the record
     - +8.8 ps and +8.3 ps
   * - own clock slew check, partition, SS and FF
     - 49.4 and 31.2 ps
     - 49.4 and 31.2 ps
   * - own clock slew check, top, SS and FF
     - 58.1 and 50.8 ps (``clkeco_straight_91/A``)
     - 58.1 and 50.8 ps (``clkeco_straight_91/A``)
   * - port skew
     - 41.3 ps
     - 41.3 ps
   * - IR, function: partition; top VDD and VSS
     - 0.35%; 1.52% and 1.28%
     - 0.35%; 1.52% and 1.28%
   * - IR, shift: partition's slot (own bound); top's own slot; the
       partitions' slot
     - 0.334%; 1.47%; 0.54%
     - 0.334%; 1.47%; 0.54%
   * - power: partition; top for the attack workload; top's own slot;
       partitions' slot
     - 15.00 mW; 75.69 mW; 27.0 mW; 42.1 mW
     - 15.00 mW; 75.61 mW; 27.0 mW; 42.1 mW
   * - flat timing, worst at SS and FF (function)
     - not in the record; hold +3.5 ps at FF
     - setup +13.8 and +135.0 ps, hold +8.8 and +3.5 ps
   * - flat timing, hold across a partition's boundary at FF (function)
     - at least +10.2 ps
     - at least +10.2 ps

The top's hold at FF in function and capture (+3.5 ps) is
``u_event_ring.hold_record[240]`` into its scan neighbour; sign-off's slack
tables by mode and corner, both levels:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - partition setup (ps)
     - partition hold (ps)
     - top setup (ps)
     - top hold (ps)
   * - func, SS
     - +19.8
     - +24.1
     - +21.8
     - +8.8
   * - func, TT
     - +101.6
     - +14.7
     - +100.9
     - +8.3
   * - func, FF
     - +146.6
     - +6.9
     - +135.9
     - +3.5
   * - shift, SS
     - +5,544.7
     - +24.1
     - +692.1
     - +8.8
   * - shift, TT
     - +5,669.7
     - +14.7
     - +818.5
     - +8.3
   * - shift, FF
     - +5,741.9
     - +6.9
     - +883.9
     - +1.5
   * - capture, SS
     - +744.7
     - +24.1
     - +260.4
     - +8.8
   * - capture, TT
     - +869.8
     - +14.7
     - +520.3
     - +8.3
   * - capture, FF
     - +941.9
     - +6.9
     - +664.5
     - +3.5

The branch insertion of the flat timing check, in ps from the ``clk`` pin
at SS and FF, is run t29's to the tenth of a picosecond in every row:

.. list-table::
   :header-rows: 1

   * - branch
     - gate, SS
     - registers, SS
     - gate, FF
     - registers, FF
   * - group 0
     - 548.7
     - 795.3 (751.4 to 825.0)
     - 336.9
     - 491.7 (470.5 to 517.8)
   * - group 1
     - 558.3
     - 801.8 (757.9 to 831.5)
     - 337.5
     - 490.1 (468.9 to 516.2)
   * - group 2
     - 548.5
     - 791.7 (747.9 to 821.5)
     - 366.9
     - 519.4 (498.2 to 545.5)
   * - group 3
     - 563.0
     - 809.0 (765.1 to 838.7)
     - 381.5
     - 535.8 (514.6 to 561.9)
   * - group 4
     - 73.3
     - 786.5 (726.6 to 855.1)
     - 48.0
     - 508.6 (465.0 to 576.8)

The egress FIFO registers, read on the top's database with sign-off's
parasitics and the partitions' views, take the clock at 767.9 ps (748.3 to
808.0) at SS and 470.6 ps (465.0 to 482.4) at FF, as in run t29.

No figure differs but the top's power, whose cause is above, so the
rebuild gave the same databases as run t29 as far as these figures, the
stage logs and the layout picture can show. No cause of a difference had
to be fixed.

The partition's shift-slot IR
-----------------------------

The ``tool:`` row was asked again on run p12's shift run, with a
configuration of the partition's shift run whose window is group 0's 2 ns
slot (``group0_slot_start_ns`` to ``group0_slot_end_ns``)::

   ERROR power        0 of 1 items passed, 276 s
           error run: the workload's window, 25968.8 to 25970.8 ns, holds no whole cycle

``signoff`` 1.6d still judges whole cycles of the mode's clock only, so the
row stays, and ``checks/shift_ir.py`` bounds the slot at five times the
shift phase's drop (0.334% of 0.5%).

What was not checked
--------------------

The databases of run t29 were not kept, so the two runs were compared by
their figures, logs and pictures, not bit for bit. The rebuild ran at 8
threads. A rebuild at the make files' default of 4 threads was not run in
this session. ``make views`` and ``make ir-maps`` ran on this build
after the make target ended, in the release clone, whose ``flow/views.mk``
still labels the manifest's runs p11 and t29; the committed one names p12
and t30. The IR maps and the layout picture in ``runs/`` come from this
build.

.. figure:: top_t30.png

   Run t30's top, the layout of release 1.1.

.. figure:: ir_top_t30_func_vdd.png

   Static drop on VDD for 1.25 times the attack workload (run t30, 1.52%),
   from ``make ir-maps``. ``ir_top_t30_func_vss.png`` is VSS (1.28%),
   ``ir_top_t30_shift_vdd.png`` the top's own group's shift slot (1.47%),
   ``ir_top_t30_shift_partitions_vdd.png`` the partitions' slot (0.54%),
   and ``ir_partition_p12_func_vdd.png`` the partition for the attack
   workload (0.35%).
