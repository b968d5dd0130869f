Powassan-RL design review
=========================

The design was reviewed against the requirements by working concrete cases
through it step by step, and each finding below comes with the case that fails.
Each was checked before the design was changed, and no fix relaxes a
requirement. The names of the runs are those of section "Verification plan" in
"Powassan-RL specification".

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Group clock gates open together in shift. Each group gate had
       ``scan_en`` on its test enable, and the ICG passes the clock when either
       enable is high. All five groups therefore pulsed on each 2 ns test clock
       edge. The chains shifted at 500 MHz, the shift current was about four
       times that of one group, and the group clocks in the constraints
       described no real clock.
     - high
     - Group gates have their test enable tied low and the enable
       ``!test_mode | !scan_en | group_select[k]``. Only the functional gates
       inside a group take ``scan_en``.
     - shift simulation on the final netlist, shift-mode timing with
       ``shift_group0`` to ``shift_group4`` and ``signoff`` ir in shift (runs
       p11 and t23), testbench run ``shift``
   * - 2
     - Profile fields do not fit 46 bits. Maximum rate, minimum rate and burst
       at bucket precision take 16 + 16 + 20 = 52 bits before the step, shift
       and threshold.
     - high
     - A scaled layout of 12 + 8 + 12 + 8 + 3 + 3 = 46 bits, widened by
       shifting in zeros.
     - testbench run ``apb`` (each field at its minimum and maximum, checked
       against the model)
   * - 3
     - A reset on one side tears crossing data. ``presetn`` during a pending
       profile write cleared the data register, and zeros were written into all
       four profile tables. ``rst_n`` during a counter snapshot tore the APB
       read.
     - high
     - Crossing data registers have no reset and are loaded only while their
       crossing is idle. Only the request and acknowledge flops are reset.
     - testbench run ``resets`` (each reset alone in each cycle of a profile
       write and of a snapshot)
   * - 4
     - An APB reset alone changed the running data path. ``presetn`` returned
       the tick length to its default while the profiles kept rates scaled for
       the old tick. Refills then ran 64 times fast.
     - medium
     - Lane configuration lives in the core domain, and an APB reset leaves it
       in force. A core reset restores the defaults and sets
       ``STATUS.defaults_restored``.
     - testbench run ``resets`` (``presetn`` alone in mid-traffic, and an
       access in the first cycle after it)
   * - 5
     - The sweep and queued packets credit an interval twice. The sweep set
       last-update to now. A packet stamped earlier counted its elapsed time as
       zero but stored its older stamp, and the next packet was refilled for
       the same gap again (0.65% over-admission at a 40-tick lag, worked from
       the case rather than measured in a run, and more while descriptors
       wait).
     - medium
     - A packet whose elapsed time counts as zero keeps the stored last-update
       time.
     - testbench run ``time``
   * - 6
     - One upset is counted several times. Packets forwarded from newer state
       still raised the error flags of the stale SRAM word. One double error
       counted three resets and could discard forwarded state.
     - medium
     - Error flags, their counts and the double-error default act only when the
       SRAM word is selected.
     - testbench run ``errors``
   * - 7
     - The Gray pointer of the event ring steps by two. Two events in one cycle
       moved a single Gray write pointer by two, and ``pclk`` could sample a
       pointer that showed 511 entries.
     - medium
     - One write pointer per event SRAM, each advancing by at most one per
       cycle.
     - testbench run ``attack`` and ``apb``, clock-crossing check in
       ``signoff`` (runs p11 and t23)
   * - 8
     - The merge has nowhere to hold events. Four lanes decide in the same
       cycle and the merge writes two. Two events were lost with the ring
       nearly empty.
     - medium
     - A one-entry holding register per lane, drained two per cycle with
       rotating priority. The specification states the rate of six events per
       frame and when an event is lost.
     - testbench run ``attack`` and ``apb``, with exact loss counts
   * - 9
     - Partition pins on M4 at the south edge. M4 is horizontal, and pins on a
       horizontal edge cannot be entered from the spine.
     - medium
     - Partition pins on M5.
     - floorplan check in CI (pin sides and layers), global route without
       overflow at the pins (runs p11 and t20)
   * - 10
     - The outer banks of lane 1 face outward. With all outer columns in MY,
       these banks put their pins on the east boundary of the partition, away
       from the logic of the lane and its hold buffers.
     - medium
     - Orientation per column, lane 0 outer MY and inner R0, lane 1 inner MY
       and outer R0.
     - floorplan check in CI (macro orientation)
   * - 11
     - The bump plan has twice the bumps that the pitch allows. Each rail at 50
       um spacing needs 78 bumps, while the die has 39 sites at a 50 um pitch.
       At the real pitch each bump feeds twice the area and the drop at the top
       roughly doubles.
     - medium
     - VDD and VSS in a checkerboard on the 50 um pitch, pad footprints as
       sources, a grid-only drop estimate before placement, and wider M8 and M9
       straps first if it misses.
     - grid-only IR estimate at the floorplan (run g1), ``signoff`` ir in func
       and shift at both levels (runs p11 and t23)
   * - 12
     - The refresh sweep makes conforming packets that waited in a queue fail.
       With the fix of row 5 in place, the sweep still set last-update to now
       and credited the full age. Three conforming 1,536-byte packets of a
       rate-16 bucket, stamped 0, 96 and 192 and entering at 210 after a sweep
       visit at 200, got no refill, and two were dropped.
     - medium
     - The quarter-wrap rule (the sweep acts only on buckets 16,384 ticks old
       or older and credits only up to ``now - 8,192``) and the queueing bound
       of 8,192 ticks at the front end.
     - the test of this case in the reference model
       (``test_sweep_skips_young_bucket_then_exact_refills_pass`` in
       ``model/tests/test_sweep.py``), testbench run ``time``

Top clock structure
-------------------

The top's clock structure changed at the closure of the top: the group gates
moved from the spine's centre to the partitions' ``clk`` pins, group 4's gate
to the centre of the top's registers, and the select registers onto the
trunk. The change was reviewed from the specification and the change alone,
by working the shift windows, the capture pulse, hold across the partitions'
boundary and the entry to and exit from test mode through it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The rotation of the select registers misses hold. With register ``k``
       on the trunk net of gate ``k``, the hop from register 4 to register 0
       launches at group 4's trunk arrival and captures at partition 0's,
       about 300 ps later at SS (run t10). If it fails, registers 4 and 0
       take the same value, gates 4 and 0 pulse on one edge and the window
       shrinks to 8 ns.
     - high
     - All five select registers take the trunk net of the latest gate's
       clock pin and stand beside that gate, so the rotation has no skew and
       every enable launches at or after its gate's edge.
     - shift simulation on the final netlist (runs t13, t21 and t23), flat timing
       in shift at FF (runs t13, t21 and t23), testbench run ``stagger``
   * - 14
     - Two new hold exceptions rest on tester rules that were not written
       down. The shift constraints cut hold from the functional inputs and
       the capture constraints from ``rst_n``, ``presetn`` and ``scan_in``,
       citing rules that section "Clocks and modes" did not state.
     - high
     - The rules are stated there (functional inputs held through shift,
       ``scan_in`` held and resets changed only with ``clk`` stopped in
       capture), and the testbench asserts each.
     - ``make scan-rule-catches`` (each rule broken once), testbench run
       ``shift``
   * - 15
     - The APB clock can glitch when test mode is entered or left, because
       ``rl_clock_mux`` switches on ``test_mode`` while ``pclk`` may run.
     - medium
     - ``pclk`` is stopped for 4 ns around each change of ``test_mode``, as
       ``clk`` is, and the testbench asserts it.
     - ``make scan-rule-catches`` (``+break_pclk_rule``)
   * - 16
     - The first shift after test mode is entered need not start at group 0,
       and function after test mode starts from scan data.
     - low
     - The specification requires a ``clk`` edge with ``scan_en`` low before
       each shift (the sequencer then rests on group 0) and both resets for
       their minimum length after test mode.
     - testbench runs ``shift`` and ``stagger``
   * - 17
     - The trunk balance can hold at one corner only. Cells scale more than
       wire between SS and FF, so a partition's insertion and the top's tree
       drift apart, and hold across the boundary moves with them.
     - medium
     - The balance is judged by flat timing on the final netlists of both
       levels at SS and FF, which prints each branch's insertion delay and
       the slacks across each partition's boundary. From run t21 the clock
       ECO also gives the top's subtrees that stand late at FF straight
       chains and RVT delay for the time saved at SS, and from run t23 only
       while their FF arrival stays at or under the median.
     - flat timing in func at SS and FF (runs t13, t21 and t23)
   * - 18
     - Group 4's gate placement assumed 1,000 database units per micron.
     - low
     - The script takes the block's units.
     - the FLW-0037 line of run t20's tree stage, quoted in the record of
       run t21, whose tree stage runs t21 to t23 keep
   * - 19
     - The egress registers' own clock chains (run t25) are sized on the
       clock ECO's estimate of new nets, which gives them a lumped
       capacitance and no resistance. On run t25's first extraction the
       chains came 47 to 61 ps earlier at FF against an aim of 35 ps, and the
       181 um chain of lanes 0 and 1 also 30 ps earlier at SS, so their
       ``verdict_ready`` inputs missed setup by 61.0 ps.
     - medium
     - The setup ECO swaps chain stages from SLVT to RVT on sign-off's
       extraction until the inputs have 10 ps of setup, as long as their hold
       at FF keeps 15 ps. A swap can only slow a chain, so a chain that
       extracts slower than its estimate would stay late at FF and leave its
       inputs to data delay. That case is open and is watched in the clock
       ECO's FLW-0119 and the setup ECO's FLW-0122 lines of each run.
     - ``signoff`` slack in every mode and corner (runs t25 and t27)
   * - 20
     - The chains leave the shared tree at group 4's gate, so paths between
       an egress register and another top register lose most of their common
       clock path. On trial t25 hold at FF from the egress FIFOs into the
       lane counters' scan inputs fell from +108.9 to +32.7 ps, and the
       ``verdict_pass`` outputs held +6.2 ps in shift at FF (release 1.0:
       +40.3 ps), where the clock ECO had weighed function mode alone.
     - medium
     - No change. Every such path passes sign-off at SS, TT and FF in every
       mode, and the hold ECO answers for scan hops. The margins are listed
       in the record of run t25.
     - ``signoff`` slack in function, shift and capture (runs t25 and t27;
       the shift output hold is +3.8 ps in run t27)
   * - 21
     - The flat timing check's new function-mode exception from ``rst_n``
       and ``presetn`` to every register data pin said that the capture
       constraints time the reset bypass at the test clock. The shift and
       capture constraints set both resets false by the tester rule, which
       changes them only with the clocks stopped.
     - low
     - The comment gives the tester rule. The exception itself holds:
       both ports reach only ``rl_reset_sync``, which passes its second stage
       while ``test_mode`` is low, and the check can't hold ``test_mode`` at
       0 without stopping the clock at the group gates. Run t25's check also
       showed two more paths that only the test modes have (``scan_in`` into
       scan inputs, -2.4 ps at FF, and the select registers into the group
       gates' enables, -1.7 ps at SS), which now take the same kind of
       exception.
     - flat timing in func at SS and FF (run t25, rerun on its databases,
       and run t27)
   * - 22
     - The specification's clocking section still gave run t23's branch
       table and said that every clock end comes to one target, while the
       egress registers now stand about 41 ps ahead of group 4 at FF by
       design.
     - low
     - The clocking section describes the egress chains and gives run t25's
       branch table with the egress registers in a row of their own.
     - the branch table of run t25 (flat timing of the final netlists)

The top's clock structure changed after release 1.1 (section "Clocking" of
"Powassan-RL specification"), and the change was reviewed the same way from
the specification alone, before any routed run of the new tree.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The balance takes each partition at its ``clk`` pin plus the view's
       ``max_clock_tree_path``, which is the partition's latest register
       (240.9 ps), while group 4's ends are register means. The partitions'
       latest register stands 29.7 ps above their mean at SS and 26.1 ps at
       FF (release 1.1's flat timing), so the top's registers land about 30
       ps after the partitions' mean. Hold from a partition's output
       register into the top then needs about 30 ps more delay than the
       budget says, and setup into the partitions' inputs loses as much.
     - high
     - Fixed at the tree stage. The partition's abstract stage writes the
       mean clock arrival of its boundary registers (those that a data
       input reaches, or that reach a data output, through logic alone)
       beside each view: 223.5 ps at SS and 140.5 ps at FF for 270
       registers, against the view's 240.9 and 158.5 ps. The top's tree
       balances to it at both corners (run t32: the target fell from 493.9
       to 476.5 ps at SS on the same estimate).
     - tree stage of runs t32 and t33; flat timing across the boundaries
       not yet run on the new tree
   * - 24
     - The budget gives 5% OCV on both sides of a port path (49 ps at SS),
       but a port path counts from the mean arrival and is derated on the
       register's side alone, about 25 ps at SS and 16 ps at FF. Ports then
       gain about 15 ps of hold at SS, not 30, and the expected hold buffer
       count has no basis for "well under 4,500" (release 1.1 had 7,949).
     - medium
     - Open, and the finding's premise is not what the flow's timer
       shows: on run t32's tree stage a hold path from ``scan_in[75]``,
       whose input delay counts from a register that shares 140 ps of clock
       path with the capturing one, reads a clock reconvergence pessimism
       of 0.0, so both sides are derated. The tree stage's repair of run
       t32 put in 3,500 hold buffers (2,179 of them on input ports) and
       its hold ECO 631 more; the budget's port row is still to be
       restated.
     - run t32 (``flow/scripts/hold_buffers.py`` on its tree stage and its
       hold ECO)
   * - 25
     - The regions split at gaps over 40 um, so two registers at x = 79 um
       form a fourth region. A scan hop between registers of different
       regions shares the clock only down to group 4's gate (about 129 ps),
       and keeps about 36 ps of OCV at SS and 23 ps at FF, not the 5 to 12
       ps that the budget states for scan hops.
     - low
     - Partly fixed: a region of fewer loads than a buffer's fanout joins
       its nearer neighbour, so the registers at x = 79 um join the west
       region (run t32: three regions). The budget still does not state
       the hops between regions.
     - tree stage of run t32; the hops between regions not yet counted
   * - 26
     - The tree stage swaps every ICGx1 cell to the functional gate size, so
       the review expected the partitions' gates to come out as ICGx2.
     - low
     - None needed: the floorplan stage makes the five group gates ICGx4
       (ICGx8DC for group 4 at the tree stage), so no group gate is ICGx1
       when the tree stage starts (run t31's scan database).
     - run t31's tree stage log (FLW-0089 swaps 103 functional gates)
   * - 27
     - The budget's arrival figures do not add up: ``clk`` pins at 247 to
       264 ps plus 240.9 ps give 488 to 505 ps, not 484 to 494, so the
       target is about 505 ps. The gate and its stub take 32 to 35 ps in
       release 1.1, not 20, and the trunk's halves are 197 and 187 um long.
     - low
     - Partly restated: the specification's budget now takes the
       partitions at their boundary registers' mean (223.5 ps at SS) and
       gives run t33's ends on its global routes (median 473.2 ps at SS
       against the partitions' 456.4 ps). The gate and stub delays and the
       trunk's halves still stand as run t31's estimate gave them.
     - tree stage of run t33
