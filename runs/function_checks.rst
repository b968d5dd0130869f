Testbench, mutants and coverage (runs f1 and f2)
================================================

The testbench was run by ``signoff run --only bench,mutants,coverage`` at both
levels (the partition is tested where it stands, as ``dut.u_partition0`` to
``dut.u_partition3``). All nine runs pass at both levels, in about 10 s of
simulation together. The attack run measures 2,380.9 Mpps (4,800 verdicts in
1,800 cycles of 1.12 ns).

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
     - lines
     - branches
   * - rl_partition
     - 30 of 30 (3 proved equivalent)
     - 19 of 20 (4 equivalent, 2 set aside)
     - 100%
     - 100%
   * - powassan_rl
     - 27 of 30 (2 equivalent)
     - 20 of 20 (1 equivalent)
     - 99.8%
     - 99.7%

The first draw left survivors in the SEC-DED correction of lane 1, the sweep's
bucket order, its drop-on-conflict and its ageing. The testbench then gained
single errors in every data bit of both lanes, a sweep that crosses packets in
every lane, scrub passes with exact corrected counts and a check of the
sweep's order through the corrected counter. A later draw at the top left the
egress pass register's reset value, which shows only as ``verdict_pass`` high
while ``verdict_valid`` is low. The interface now says that ``verdict_pass``
is low in that case, and the testbench checks it in every cycle.

Survivors that remain, and why no testbench run reaches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - reason
   * - partition 111, ``rl_sweep.sv:125``
     - the sweep reads "now" one cycle early
     - the refresh leaves every verdict unchanged for descriptors within the
       8,192-tick bound of the interface, so only stamps the interface forbids
       show it
   * - top 23, ``rl_event_ram.sv:15``
     - event SRAM write clock inverted
     - see below

Run f2 repeated the top's draw with the testbench run ``stagger``, which
counts the edges that reach group 4 through a shift phase (``desc_time_now``
steps only on them) and checks each lane's first verdict against the group
clocks. It catches top mutants 15 (group gate 3 always open) and 21
(``!test_mode`` stuck at 1 in the group enables), which the shift run could not
see without scan chains. ``make stagger-catches`` builds both, and a gate
held open by ``!test_mode`` stuck at 0, and shows the run failing on each.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
   * - powassan_rl (run f2)
     - 29 of 30 (2 equivalent)
     - 20 of 20 (1 equivalent)

Top mutant 23 inverts the event SRAM's write clock. Its write enable, address
and data all come from flops on the write clock, so they change only on its
rising edge, and the inverted clock takes the same word into the same entry
half a cycle earlier. The read side learns of a new entry only from the Gray
write pointer, which changes on the rising edge at which the real design
writes and then crosses two synchronizer flops. The read side therefore never
reads an entry in the half cycle by which the write moved, and the write side
only writes entries that the read side has freed. In zero-delay RTL no port
can see the mutant. It is a timing fault, a half-cycle path from the write
registers to the SRAM's pins, which sign-off's timing at the SRAM's write
pins would report, and it stays a listed survivor.
