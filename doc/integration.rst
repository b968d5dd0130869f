Powassan-RL integration
=======================

Design
------

Powassan-RL comes to the chip as one hard block, ``powassan_rl``, built in
ASAP7. Four copies of the hardened partition ``rl_partition`` stand in a row
along its north side, above a spine that holds the ingress and egress
registers, the lane counters, the event ring, the APB registers, the test
clocks and the reset synchronizers. Descriptors enter on the west edge and
verdicts leave on the east edge. The APB port is on the north edge, and
``clk``, ``rst_n`` and the test ports are on the south edge. The block is fed
from a bump array of its own on M9. Its ports and registers are specified in
"Powassan-RL interface", and its design in "Powassan-RL specification".

Figures here come from partition run p14 and top run t36, the release
runs of release 1.2 whose databases the views were built from, unless a row
names another run. Run p14's partition equals run p12's.
``make views`` writes the views and the tables behind these figures into
``build/views/`` from whatever databases are in ``build/``, so a later run's
figures are read from there.

Outline and pins
----------------

The block is 596.7 x 164.16 um (97,954 um\ :sup:`2`). It uses every
layer from M1 to M9, with signals up to M7 and its supply grid and bump pads on
M8 and M9, so the chip has no routing over it. All signal pins sit on the
edges, and ``powassan_rl.pins.csv`` gives each pin's layer and centre.

.. list-table:: Pins of ``powassan_rl`` (the pin list of run t36)
   :header-rows: 1
   :widths: 10 46 16 10 18

   * - edge
     - ports
     - layers
     - pins
     - span (um)
   * - west
     - ``desc_valid``, ``desc_hash``, ``desc_length``, ``desc_class``,
       ``desc_arrival`` in, ``desc_ready`` and ``desc_time_now`` out
     - M4 and M6, alternating
     - 392
     - y 1.2 to 46.4
   * - east
     - ``verdict_valid`` and ``verdict_pass`` out, ``verdict_ready`` in
     - M4 and M6
     - 24
     - y 3.0 to 44.6
   * - north
     - ``pclk``, ``presetn`` and ``apb_*``
     - M5 and M7
     - 84
     - x 294.2 to 302.7
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M5
     - 180
     - x 4.4 to 592.5
   * - area
     - ``VDD`` and ``VSS`` bump pads
     - M9
     - 18 and 18
     - whole block

The west and east pins face the spine, which is the block's south 48 um. The
APB pins gather at the centre of the north edge, where they reach the spine
through the channel between partitions 1 and 2.

The partition is 142.02 x 113.94 um, with all 303 signal pins on M5
along its south edge and its supply on M6 straps. Its LEF abstract obstructs
M1 to M6 whole.

Clocks
------

``clk`` is the core clock in function mode and the test clock in shift and
capture. It reaches every core register through one of five group clock
gates, ``u_test_clocks.u_group_gate0`` to ``u_group_gate4``, which are open in
function mode. ``pclk`` clocks the APB domain and is asynchronous to ``clk``.
In test mode the APB domain takes group 4's clock instead, through
``rl_clock_mux``.

.. list-table:: Clock insertion from the pin to the registers, function mode, 5% OCV (run t36)
   :header-rows: 1

   * - clock
     - period
     - SS, earliest to latest (ps)
     - SS, mean (ps)
     - FF, earliest to latest (ps)
     - FF, mean (ps)
   * - ``clk``
     - 1.12 ns
     - 163.7 to 473.2
     - 400.9
     - 115.6 to 317.0
     - 253.4
   * - ``pclk``
     - 10 ns
     - 215.4 to 343.9
     - 252.4
     - 137.2 to 214.0
     - 157.5

The earliest ``clk`` registers are the five group select registers, which
hang on the trunk beside the gate whose clock arrives last. The latest are
the partitions' registers: partition 1's ``clk`` pin at 232.3 ps at SS plus
the partition's own insertion of up to 240.9 ps. Each partition's gate
stands beside its partition's pin and group 4's at the centre of the top's
registers; the specification's clock budget gives the tree, and the record
"The APB port's mends laid out" its ends at SS and FF.
``powassan_rl.clocks.*.rpt`` hold these figures at each corner, and the
partition's own report gives its insertion of 166.5 to 261.9 ps at SS and
109.4 to 170.5 ps at FF, with means of 216.3 and 135.1 ps (run p12).

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, the
"mean" column above. The external delay is the chip's share of the cycle, and
the rest belongs to the block. For example, a descriptor bit launched by a
chip register must be at the west pin 504 ps after the launching edge reaches
the block's registers, which at SS in run t36 is 400.9 + 504 = 904.9 ps
after that edge is at the ``clk`` pin. The budgets are those of
"Powassan-RL interface", section "Port timing".

.. list-table:: Port budgets in function mode
   :header-rows: 1

   * - ports
     - clock
     - external delay, max
     - left inside the block
   * - ``desc_*`` in, ``desc_ready`` and ``desc_time_now`` out
     - ``clk``
     - 504 ps
     - 582 ps
   * - ``verdict_*``
     - ``clk``
     - 728 ps
     - 358 ps
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 5.7 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 448 ps
     - 638 ps
   * - ``rst_n``
     - none
     - none
     - 1.12 ns to its synchronizer, no hold check
   * - ``presetn``
     - none
     - none
     - 10 ns to its synchronizer, no hold check

Every minimum external delay is 0, so the chip must hold each input until the
capturing edge has reached the block's registers. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with 10 fF of load. Setup uncertainty
is 34 ps on ``clk`` and 300 ps on ``pclk``, and hold uncertainty is 10 ps.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Both are active low,
assert asynchronously and are released through two-flop synchronizers, so
both clocks must run while a reset is asserted. Each must stay low for at
least 40 ns (36 core cycles or four ``pclk`` periods), as derived in
"Powassan-RL specification", section "Resets". The two resets need no order
and may be asserted alone or together.

.. list-table:: Reset at power-up
   :header-rows: 1

   * - step
     - condition
   * - 1
     - ``clk`` and ``pclk`` running, ``test_mode`` and ``scan_en`` low
   * - 2
     - ``rst_n`` and ``presetn`` low for at least 40 ns
   * - 3
     - both released, in either order
   * - 4
     - software waits for ``STATUS.core_ready``, which comes at most 260 core
       cycles after the core leaves reset

Until ``core_ready`` is 1, ``desc_ready`` stays 0 and core-domain registers
answer with ``apb_pslverr``. The behaviour at the ports during and after each
reset is given in "Powassan-RL interface", section "Resets at the ports".

APB
---

The APB port is APB3 with wait states on ``pclk``, with a 12-bit byte address
of which bits 1:0 are ignored. The register map runs from ``ID`` at 0x000 to
``IRQ_STATUS`` at 0x054, and every other address answers with ``apb_pslverr``.
``apb_irq`` comes from a register on ``pclk``. The protocol, the responses and
the register map are those of "Powassan-RL interface", section "APB".

Supply and bumps
----------------

The block has one supply, ``VDD`` at 0.70 V with ``VSS``. Its bump pads are
16 um squares on a 50 um pitch, with VDD and VSS alternating in a
checkerboard, 12 columns by 3 rows (18 VDD and 18 VSS). The first pad
centre is at (25, 25) um from the block's south-west corner. The pads are the
``area`` rows of ``powassan_rl.pins.csv``.

The supply is sized at 1.25 times the attack workload, in which all eight
lanes run at full rate with every packet violating. The block then draws
69.3 mW (run t36, with each partition at 15.00 mW, its own sign-off
figure), so the sizing figure is 1.25 x 69.3 = 86.6 mW, or 123.7 mA at 0.70
V and about 6.9 mA per VDD bump. Of the 69.3 mW, 62.0 mW are the partitions
and the event SRAMs, whose SRAM figures are fixed (see below), and 7.3 mW
the top's own cells, of which sign-off counts 1.8 mW as clock power. In the
top's own shift slot the block draws 20.1 mW, and in the partitions' slot
42.0 mW (run t36).

The static drop may be 3% of the supply at 1.25 times the workload, which is
2.4% at the workload itself. The drops of the two levels add from bump to
cell, so the budget is split into 0.5% for the partition and 1.9% for the top.
The budget ends at the bump pads, and the package and the chip's bump supply
are outside it.

.. list-table:: Static drop against the split
   :header-rows: 1

   * - level
     - workload
     - drop
     - limit
     - run
   * - partition
     - attack
     - 0.35%
     - 0.5%
     - p12
   * - top
     - attack
     - 0.82% (VDD), 1.04% (VSS)
     - 1.9%
     - t36
   * - partition
     - worst 2 ns shift slot, bounded at five times the shift phase's
       0.067% (``checks/shift_ir.py``, since ``signoff`` judges whole cycles
       of the partition's 10 ns shift clock only)
     - 0.334%
     - 0.5%
     - p12
   * - top
     - its own group's 2 ns slot, a whole cycle of its test clock, judged by
       ``signoff``
     - 0.84% (VDD), 0.73% (VSS)
     - 1.9%
     - t36
   * - top
     - the partitions' 2 ns slot, judged by ``signoff``
     - 0.54% (VDD), 0.50% (VSS)
     - 1.9%
     - t36

Test interface
--------------

The block has 88 scan chains in five groups. Groups 0 to 3 are the
partitions, 16 chains each on ``scan_in`` and ``scan_out`` bits ``16k+15:16k``,
and group 4 is the top's own 24 chains on bits 87:64. Each group has its own
clock gate, so the groups shift one after another and only one group switches
in any 2 ns. In shift and capture ``clk`` is the 2.0 ns test clock.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function
     - 0
     - 0
     - ``clk`` 1.12 ns, ``pclk`` 10 ns
   * - shift
     - 1
     - 1
     - test clock 2.0 ns, each group pulsed once in five cycles
   * - capture
     - 1
     - 0
     - test clock 2.0 ns, all groups pulsed on every cycle

.. list-table:: Scan groups (the chain map of run t36 in the views)
   :header-rows: 1

   * - group
     - clock gate
     - scan bits
     - chains
     - flops a chain
     - rising edge in each 10 ns
   * - 0
     - ``u_test_clocks.u_group_gate0.u_cell``
     - 15:0
     - 16
     - 154 or 155
     - 0 ns
   * - 1
     - ``u_test_clocks.u_group_gate1.u_cell``
     - 31:16
     - 16
     - 154 or 155
     - 2 ns
   * - 2
     - ``u_test_clocks.u_group_gate2.u_cell``
     - 47:32
     - 16
     - 154 or 155
     - 4 ns
   * - 3
     - ``u_test_clocks.u_group_gate3.u_cell``
     - 63:48
     - 16
     - 154 or 155
     - 6 ns
   * - 4
     - ``u_test_clocks.u_group_gate4.u_cell``
     - 87:64
     - 24
     - 107 to 185
     - 8 ns

Shift
~~~~~

The shift sequencer rests on group 0 and returns there on any ``clk`` edge
with ``scan_en`` low. The first test clock edge after ``scan_en`` rises
therefore clocks group 0, the next group 1, and so on through group 4 and
back to group 0. Each group takes a 1 ns pulse every 10 ns, so each chain
shifts once per 10 ns and the longest chain (185 flops) loads in 1.85 us.

Each group's scan bits are timed against that group's own clock at 40% of
its 10 ns period. The tester may change a group's ``scan_in`` bits from 0 to
4 ns after the group's rising edge, and must then hold them until the group's
next edge. A group's ``scan_out`` bits are valid from 6 ns after its edge
until its next edge. For example, group 2's edge comes at 4 ns, so
``scan_in[47:32]`` may change between 4 and 8 ns and ``scan_out[47:32]`` is
strobed between 10 and 14 ns.

``powassan_rl.chains.csv`` lists each chain with its ``scan_in`` and
``scan_out`` pins, group, clock gate, length, parity and first and last flop.
A partition's chain runs through that partition's own scan pins, which the
last two columns name. The parity is 1 where ``scan_out`` shows the inverse of
the bit that went into ``scan_in``. Every scan flop of the kit has only an
inverting output, so the parity is 1 exactly for the chains of odd length.

Capture
~~~~~~~

With ``scan_en`` low all five group gates are open, and every register takes
each test clock edge, the APB domain on group 4's clock. Both reset
synchronizers are bypassed in test mode, so ``rst_n`` and ``presetn`` act on
the registers directly. Functional inputs other than ``scan_in`` are timed at
the test clock, with 800 ps (40%) outside the block.

Tester rules
~~~~~~~~~~~~

The constraints treat ``test_mode`` and ``scan_en`` as static and leave some
inputs untimed, which holds only under these rules ("Powassan-RL
specification", section "Clocks and modes"). The testbench fails any run that
breaks one of them.

- ``test_mode`` and ``scan_en`` change only with ``clk`` stopped, with no edge
  for at least 4 ns (two test clock cycles) before and after.
- Around each change of ``test_mode``, ``pclk`` is stopped in the same way,
  because ``rl_clock_mux`` is a plain multiplexer.
- In shift every functional input is held still, with ``rst_n`` and
  ``presetn`` deasserted. These are all inputs but ``clk``, ``pclk``,
  ``scan_in``, ``scan_en`` and ``test_mode``, and they are set before shift
  begins.
- In capture ``scan_in`` is held still, and ``rst_n`` and ``presetn`` are
  asserted and released only with ``clk`` stopped for 4 ns on each side. A
  reset lasts at least 40 ns, which is 20 test clock periods.
- Every shift follows at least one ``clk`` edge with ``scan_en`` low, which the
  capture pulse or the reset sequence gives, so that the sequencer starts on
  group 0.
- After test mode the flops hold scan data, so both resets are applied for
  their minimum length before function resumes.

Shift simulation
~~~~~~~~~~~~~~~~

``checks/shift_sim.py`` shifts every chain of the final netlists of both
levels with the staggered group clocks and checks each group's pulses fall in
its own slot.

.. list-table:: Shift simulation on the final netlists (run t36 with p14)
   :header-rows: 1

   * - case
     - result
   * - all chains
     - 88 of 88 intact, 378 steps of 10 ns per group
   * - chain 70 broken in the middle
     - fails on chain 70, as it must
   * - group gate 3 held open
     - fails on the 16 chains of group 3 and on its clock, with 1,512 of
       1,890 pulses off its slot, as it must

Views
-----

``make views`` writes the views below into ``build/views/LEVEL/`` and lists
every file in ``build/views/manifest.csv`` with its sha256, level, run and
source. The manifest also gives the sha256 of each level's final database and
its sign-off verdict. The target fails when the level's sign-off run judged
another database than the one in place, since the parasitics come from that
run.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - content
     - levels
   * - ``LEVEL.gds``
     - layout; the top's holds the partition's layout merged
     - both
   * - ``rl_partition.lef``
     - abstract with pins and M1 to M6 obstructed
     - partition
   * - ``rl_partition.CORNER.lib``
     - timing view, written from the routed partition and its extraction
     - partition
   * - ``LEVEL.v``
     - final netlist without fill and taps; the top instantiates
       ``rl_partition`` as a block
     - both
   * - ``LEVEL.CORNER.spef``
     - parasitics of the level's sign-off run
     - both
   * - ``LEVEL.MODE.CORNER.sdc``
     - the mode's constraints as sign-off judged them, with the registers
       that the port budgets count from written out, so that any STA tool
       can read the file alone
     - both
   * - ``LEVEL.clocks.CORNER.rpt``
     - clock insertion and mean register arrival in function mode
     - both
   * - ``LEVEL.pins.csv``
     - pins by edge and layer, and the top's bump pads
     - both
   * - ``powassan_rl.chains.csv``
     - chains, groups and clock gates at the top's ports
     - top

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The kit's extraction rules have one corner, so the three SPEF files of a level
hold the same extraction. Each mode's SDC comes in one file a corner, because
the register nearest the mean arrival, which the port delays count from, is
chosen at each corner.

The top has no LEF or Liberty view of its own in the hand-off. The chip reads
its outline and pins from ``powassan_rl.pins.csv`` and the GDS.

Partition timing view
~~~~~~~~~~~~~~~~~~~~~

``make boundary-timing`` compares the partition's timing view with the
routed partition at SS and FF, for named input setup and hold margins,
clock-to-output delays and the ``clk`` insertion, and fails on a difference
over 3 ps or a missing path. In run p12 every judged figure agrees within
3 ps at both corners (checked again in run t36's ``make signoff``). ``make boundary-timing-catches`` shows the check
failing on the typical view read as the slow one.

The view is written without OCV. The top's derates scale its clock-to-output
arcs but not its setup and hold values, and its one clock-to-output value an
edge is the latest arrival. A chip that times the block through the partition
view is therefore optimistic at the partition's boundary.

.. list-table:: The partition's boundary at SS, view against the routed partition with 5% OCV (run p12)
   :header-rows: 1

   * - figure
     - view (ps)
     - routed, with OCV (ps)
   * - ``time_now[0]`` setup margin
     - -30.4
     - -10.0
   * - ``desc_valid[0]`` hold margin
     - 77.1
     - 96.1
   * - ``clk`` to ``verdict_valid[0]``, earliest
     - 396.2, or 376.4 after the top's derate
     - 364.0

At FF the routed partition gives, without and with OCV, a ``time_now[0]``
setup margin of -57.3 and -45.6 ps, a ``desc_valid[0]`` hold margin of 77.5
and 89.2 ps, 231.3 and 219.7 ps from ``clk`` to ``verdict_valid[0]`` at the
earliest, and a ``clk`` insertion of 111.8 to 158.5 ps; every figure that
``make boundary-timing`` judges agrees between view and routed partition
within 3 ps at both corners (in run t36's ``make signoff``, on run p14's
views).

Flat timing with the partition netlists in the top covers these paths. It
has read up to 8.1 ps less hold at FF than sign-off on the views across a
partition's boundary, so the top's last hold ECO pass keeps 10 ps more
hold on every path from a partition's pin. In run t36 the paths across every
partition's boundary pass in every mode at both corners, with at least
13.7 ps of hold at FF. Chip timing that must be
exact at the partitions' boundary uses ``rl_partition.v`` and its SPEF in
place of the view.

Estimates
---------

The SRAMs of both levels have a typical-only timing view from the kit (bank
SRAMs at 218 ps from clock to output and 50 ps of setup). Sign-off uses that
view at every corner with twice the OCV derate, so every path that starts or
ends at an SRAM is an estimate at SS and FF. These are the bank reads into the
SEC-DED decoders, the addresses and write data into the banks and the profile
SRAM, and the event ring's reads and writes.

The SRAMs' power is fixed by the specification rather than taken from a
model, at 1.5 mW a bank SRAM, 0.5 mW a profile SRAM and 1.0 mW an event SRAM
in function mode, and 0.1 mW each in shift. These are 52.0 of the block's
69.3 mW in run t36 (32 bank SRAMs at 1.5 mW, 4 profile SRAMs at 0.5 mW and
2 event SRAMs at 1.0 mW), so the power, the bump current and the IR drop
above are estimates in the same measure.

Known misses
------------

Both levels sign off in release 1.2 (partition run p14, top run t36,
record "Release 1.2 from an empty build"). Every one of the project's own
checks passes but flat timing: with the partitions' netlists flat, 5 paths
from ``verdict_ready`` into the egress FIFO pointers miss setup at SS by up
to 6.3 ps, where sign-off on the views reads +9.0 ps. The port delays count
from the register nearest the mean arrival, and with the partitions flat
that register's clock arrives 15.3 ps later (445.8 against 430.5 ps). A chip
whose timing counts ``verdict_ready`` from the hand-off SDCs' reference
register sees sign-off's margin. The top's smallest hold margin is +3.6 ps
at FF, on a scan hop between lane counter registers. The views and the
chain map come from runs p14 and t36, and so do the IR maps in ``runs/``.
The partition's shift-slot IR is judged by the project's own bound, since
``signoff`` judges whole cycles of the partition's 10 ns shift clock
only.
