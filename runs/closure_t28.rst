The clock slew ECO (trial t28 and run t29)
==========================================

Run t27 signed off at both levels, but the project's own clock slew check
failed at the top: 74 clock pins over the SDC's 60 ps at SS and 47 at FF,
worst 107.3 ps. Trials t26a and t26b mended the slow nets inside the clock
ECO, ahead of its balance, and lost setup to the balance that followed. This
record is the third attempt: a stage of its own after the first hold ECO
pass, with local repairs and no new balance, and hold passes after it.
Figures are sign-off's unless marked.

Where the slow pins are
-----------------------

The own check's list for run t27 (``build/checks/clock_slew_powassan_rl_func_SS.rpt``),
read against the final database's nets:

.. list-table::
   :header-rows: 1

   * - pins
     - worst (ps at SS)
     - net
     - cause
   * - 53
     - 84.9
     - seven trunk nets of the tree stage (BUFx16f and BUFx24, 6 to 39
       loads), among them ``clknet_2_2__leaf__19105_``, whose BUFx24 drives
       11 repeaters 42 to 55 um away
     - far loads 12 to 62 um from the driver: the trunk climbs the channel
       between partitions 1 and 2 (its buffers at y = 67 to 118 um) and its
       loads stand on the spine's top rows; a stronger driver, the clock
       ECO's repair until now, leaves the wire's share
   * - 4
     - 107.3
     - ``clknet_clkrep_17_0``, ``_359_1``, ``_362_6``, ``_362_0``
     - one load 82 to 96 um from a BUFx12: the tree stage's repeaters,
       legalised off the partitions to the rows under them
   * - 13
     - 64.7
     - ``clknet_clkleafm_93``
     - the registers of one leaf that the clock ECO made RVT (BUFx4) for its
       FF arrival
   * - 3
     - 67.9
     - ``apb_clk``
     - the AO21x1 of the APB clock multiplexer
   * - 1
     - 74.4
     - ``clk``
     - the port's own net, 43 um from the pin to the root buffer, driven by
       the specification's BUFx2 (RVT) port model

The 12 registers of the RVT leaf are the only register clock pins among
them; sign-off's own clock check reads the register pins at TT and passed
(49.0 ps).

The repair
----------

``flow/scripts/eco_slew.tcl`` (stage ``powassan_rl-slew-eco``, database
``6_slew``) reads the first hold pass's database with sign-off's
parasitics of it, takes every clock pin that the timer reads over 48 ps at
SS, and mends each net once, decided on the extraction before any edit:

- the port's net: the root buffer goes beside the ``clk`` port, which moves
  every end of the core clock alike;
- a net whose slow loads all stand within 25 um of the driver, or whose
  driver's own output is slow: the driver one size up on its own threshold
  (the AO21x1 to AO21x2, the RVT leaf from BUFx4 to BUFx6f);
- a net of one load farther than 50 um: a repeater of the driver's cell
  halfway, on a path of two straight legs that keeps off the partitions
  and the SRAMs;
- a net whose slow loads stand farther: they fall into groups of at most 24
  um, and each takes a copy of the driver, fed from the driver's input net,
  halfway to the group on such a path. A driver left without loads goes.

Only the new, moved and resized cells are placed, and the nets that
changed are routed again. The stage keeps the stage count of every net but
the repeated ones and does not balance again, so the ends move. Two hold
passes follow it (``6_hold2`` at the first pass's 8 ps target and ``6_eco2``
at 3 ps), and the hold ECO, where ``ECO_SETUP_TARGET`` is given, first brings
each endpoint under it at SS back by SLVT swaps on sign-off's worst path to
it, the slowest stage first, counting the gain in the flow's timer.

Trial t28
---------

Trial t28 ran the stage at a 54 ps threshold on run t27's first hold pass
(``6_eco``, the same database as run t25's) in a folder of its own::

   [INFO FLW-0132] 98 clock pins over 54.0 ps at SS before the repairs, worst 100.1 ps
   [INFO FLW-0140] 15 slow clock nets mended: 14 new buffers, 3 cells moved or resized

On sign-off's extraction of the result the own check passed at SS: 9,782
clock pins at most 58.6 ps (``clkeco_straight_91/A``). Sign-off's
electrical and clock checks passed. The ends moved: the median clock arrival
came 36.0 ps earlier at SS and 13.4 ps at FF, as the root buffer left the
end of the port's 43 um net, and against that median the ends spread from
33.2 ps earlier (the 12 registers of the RVT leaf made stronger) to 24.8 ps
later at SS (the ``target_request`` registers, below a repeated net), and
from 27.9 ps earlier to 16.2 ps later at FF (partitions 2 and 3). Setup
missed on one path, ``u_event_ring.hold_valid[2]`` into the enable of clock
gate ``_34805_`` (-5.7 ps, from +2.9 on the first hold pass): the gate's
clock branch runs through ``clknet_3_3_2_core_clk_regs``, which lost four
far loads to a copy, and its next stage ``clkrep_341_9`` took 32.5 ps
against 46.6 ps with the faster edge, so the capture clock came 8.7 ps
earlier beyond the common path, and the common path's pessimism credit
fell 3.3 ps with the shorter port net. Hold missed at FF on 30 endpoints in
function mode and 50 in shift, worst -19.5 ps.

A hold pass on the result at 3 ps with the setup swaps made one swap
(``_20783_``, INVx1 RVT to SLVT, on ``hold_valid[2]``'s path) and put 116
delay buffers. Setup then held +1.0 ps, and hold missed by 1.0 ps at FF on
two scan hops of the event ring (``hold_record[224]`` into
``hold_record[218]/SI``), which had stood at +4.3 ps before the pass: its own
routing had moved them. It also moved clock wires: 9 clock pins rose by 5 to
7 ps, a register's clock pin from 53.6 to 59.5 ps, so that the own check
passed at 59.5 ps at SS and 51.4 ps at FF with no margin. The stage's
threshold therefore went to 48 ps, 12 ps under the limit, and the hold ECO
to the two passes above.

Run t29
-------

Run t29's stages ran from commit 7e70c91 in ``make signoff`` with
``SIGNOFF_RECORD=1``, on the build of run t27: the stages from the first
hold pass on ran again where their inputs had changed, and the first pass
gave run t27's database bit for bit. Sign-off and the own checks of that
run went at commit 988bd7f, which changed only the layout picture's
scripts, and ``make signoff`` ran whole again at be0f55a with a clean
working tree, every stage up to date, with the same figures and verdicts. The clock slew ECO at 48 ps::

   [INFO FLW-0132] 115 clock pins over 48.0 ps at SS before the repairs, worst 100.1 ps
   [INFO FLW-0140] 22 slow clock nets mended: 22 new buffers, 3 cells moved or resized

It made the trial's repairs and seven more: copies for four far single loads
and two leaf nets (``clknet_leaf_45_core_clk_regs``,
``clknet_leaf_12__19141_``) and for ``clknet_1_1__leaf__19199_``, and a
repeater on one more single-load net of 50.7 um. Three drivers whose one
load went to a copy were removed. On sign-off's extraction of ``6_slew`` the
own check read 56.2 ps at worst at SS (13 pins over 48 ps, all loads of
copies placed halfway), setup missed by 5.7 ps on the same gate enable as in
the trial, and hold missed on 24 endpoints at FF in function mode (-19.4
ps). The second hold pass (``6_hold2``) swapped ``_20783_`` as in the trial
and put 266 buffers; setup then missed by 3.2 ps at the same enable from
``u_event_ring.rr[1]``, the buffers having loaded nets of its path, and hold
passed (+1.8 ps). The last pass swapped three cells on ``rr[1]``'s paths
into the enables of ``_34802_`` and ``_34805_`` and put one buffer::

   [INFO FLW-0142] _34805_/ENA from u_event_ring.rr[1]$_DFFE_PP_/QN: -3.2 ps of setup in sign-off's tables, 37.4 ps gained in the flow's timer by 2 swaps: place6584 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL; _20778_ AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_SL
   [INFO FLW-0063] 1 delay buffers at 1 pins (1 in front of endpoints, 0 on paths ahead of them, 0 of them SLVT), 0 paths short of setup room

Sign-off::

   SIGNOFF PASS rl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS powassan_rl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every own check of the make target passed, the top's clock slew among
them::

   clock_slew: powassan_rl func SS: pass, 9792 clock pins at most 58.1 ps (clkeco_straight_91/A), limit 60.0 ps
   clock_slew: powassan_rl func FF: pass, 9792 clock pins at most 50.8 ps (clkeco_straight_91/A), limit 60.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run t27
     - run t29
   * - own clock slew check, top, SS
     - 74 pins over 60 ps, worst 107.3 ps
     - passes, worst 58.1 ps
   * - own clock slew check, top, FF
     - 47 pins over, worst 102.1 ps
     - passes, worst 50.8 ps
   * - sign-off's clock slew (register pins, TT)
     - 49.0 ps
     - 42.0 ps
   * - setup, worst mode (function, SS)
     - +8.0 ps (gate enable ``_34805_``)
     - +21.8 ps (``verdict_ready[3]``)
   * - hold, worst mode and corner
     - +2.4 ps at FF
     - +1.5 ps at FF (shift, ``verdict_pass[3]``)
   * - ``verdict_ready`` hold at FF, function mode
     - +19.4 ps
     - +17.4 ps
   * - ``verdict_pass`` output hold at FF, function and shift
     - +18.4 and +3.8 ps
     - +22.7 and +1.5 ps
   * - hold from a partition's pin at FF, sign-off
     - +11.0 ps
     - +20.1 ps
   * - flat timing, worst hold at FF (function and capture)
     - +0.6 ps
     - +3.5 ps
   * - port skew, sign-off
     - 45.1 ps
     - 41.3 ps
   * - mean clock arrival of the top's registers other than the egress
       FIFOs, SS and FF
     - 794.4 and 507.2 ps (run t25, the same clock ECO)
     - 754.4 and 488.2 ps
   * - top cells (hold ECO buffers)
     - 33,396 (2,843)
     - 33,669 (3,097)
   * - IR, attack workload
     - 1.52% VDD, 1.28% VSS at 75.6 mW
     - 1.52% VDD, 1.28% VSS at 75.7 mW

The worst setup is now the ``verdict_ready`` inputs' own window again.
The shift hold of the ``verdict_pass`` outputs at FF fell from +3.8 to
+1.5 ps and is the top's worst hold; the egress registers launch them. Its
cause in the clock's changes was not traced.

What was not checked
--------------------

The repairs rest on sign-off's extraction of the first hold pass alone:
the stage does not measure its own result, and its copies of trunk drivers,
placed halfway to their groups, left 13 pins between 48 and 56.2 ps that
the hold passes' routing then moved to at most 58.1 ps, 1.9 ps under the
limit. A later change that reroutes near those nets can take them over
again. The stage does not balance: the ends below a mended net moved by up
to 33 ps against the median in the trial, and the hold passes and swaps
answered for the paths that this made short; the branch table in the
specification gives run t29's insertion. The threshold swaps count their gain
in the flow's timer, whose constraints leave the test pins free; three swaps
gained 37 to 48 ps there, more than the 3 to 14 ps asked, and sign-off's
figures after them are the only check of that. The
mean arrival in the table comes from sign-off's database read with the
partitions' views. The trial's own hold pass at 3 ps was not given the two
later passes, and its databases are not kept in the build. No fresh reader
worked cases through this change, and the design review has no entry for
it: it moves no gate, select register or mode of the plan's clock structure,
only buffers of the tree.

.. figure:: top_t29.png

   Run t29's top: the clock slew ECO's 22 buffers in black, drawn 3 um
   larger, in the channel between partitions 1 and 2 and on the spine's top
   rows beside it; the egress registers' clock chains in red.
