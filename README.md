# Powassan-RL

Powassan-RL is the per-source adaptive rate limiter of a DDoS-scrubbing line
card. Eight lanes each take a packet descriptor every three cycles of an
892.86 MHz core clock, read the source's token bucket from SRAM (SEC-DED
protected), refill it by elapsed time times the allowed rate, debit the packet
and answer pass or drop, while the allowed rate is cut on repeated violations
and restored step by step on compliance. The block is built in ASAP7 as four
copies of the hardened partition `rl_partition` (two lanes, nine SRAMs) in a
row above the top `powassan_rl` (ingress, spine, egress, counters, event ring,
APB registers, test clocks), with staggered-shift scan.

![Top level of release 1.0, run t23](runs/top_t23.png)

*Top level of release 1.0 after routing and the clock, setup and hold ECOs
(run t23): the four partitions (grey) above the spine, the event SRAMs'
columns at its centre kept free of cells, the event ring (purple) and the
lane counters (olive) round them, the descriptor registers in columns at the
west edge (orange) and the egress registers at the east edge (cyan).*

## Release 1.0

Release 1.0 is the design and flow at commit `a0daa39`. Its `make signoff`
is run t23 (partition run p11, top run t23). The records of that run, the
views' run label and comments in the make files were committed after it;
no stage that builds a database changed. **The block is not signed off.**

The partition signs off (SIGNOFF PASS, and `signoff run --release` passes
on it) in function, shift and capture, with power and IR for the attack
workload and the shift phase, and its own clock slew, shift-slot IR and
timing-view checks pass at SS and FF. The top ends `SIGNOFF OPEN`, open in
slack and in the record row that waits for a run that passes, so its
release bars were not run. In run t23 setup passes in every mode (+4.3
ps), and so do hold at TT and in shift, clocks, electrical, IR (1.52% on
VDD and 1.28% on VSS against 1.9%), port skew, DRC, LVS, routing,
parasitics, crossings, equivalence and the function checks. Hold at FF
misses by 16.4 ps on 54 egress FIFO inputs from `verdict_ready` (-15.9 ps
in capture). The project's own clock slew check fails at the top on 72
buffer inputs at the end of long single-load clock nets, and its flat
timing fails on the same `verdict_ready` inputs and on a test-mode `rst_n`
path. Every miss is listed under "Open items" and in `signoff/pending` with
its figure and cause, and the record is `runs/closure_t22.rst`.

## Targets and results

Measured in run t23's `make signoff` (partition p11) unless named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps, signed off; top +4.3 ps, every mode passes | p11 at 8702de8, t23 at a0daa39 |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF, signed off; top -16.4 ps at FF in function mode and -15.9 ps in capture (54 and 52 egress FIFO inputs from `verdict_ready`), TT and shift pass (t21: -21.1 ps on 67, -8.6 ps in shift) | p11, t23 |
| throughput | 2,380.8 Mpps | 2,380.9 Mpps (testbench run `attack`) | f1 at 222531b, again in t23 |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | 15.5% of the block's 102,794 cells: partition 17.4%, top 11.6% (`checks/targets.py` on the final databases) | p11, t23 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p11 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t13, t23 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t13, t23 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | 0.35% on VDD and VSS at 15.00 mW, signed off (SRAMs at the specification's figures) | p11 (in t23's `make signoff`) |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.334% in a 2 ns slot (five times the phase) | p11 (in t23's `make signoff`) |
| IR drop, top | 1.9% | function 1.52% on VDD and 1.28% on VSS at 75.5 mW; shift slots 1.46% (the top's own) and 0.54% (the partitions') | t23 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF; top passes sign-off (47.1 ps), and the own check fails on 72 buffer inputs at SS, worst 108.3 ps (t21: 77 pins, 102.2 ps) | p11, t23 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's) | p11, t23 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition and 33,098 at the top after its ECOs, 102,794 in the block against about 101,000; hold buffers 1,642 a partition, and 4,852 at the top from the tree stage with 2,582 more from the hold ECO (t21: 3,039) | p11, t23 |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition SIGNOFF PASS (the shift-slot IR by the own check); top SIGNOFF OPEN, open in slack (hold at FF) and in the record row | p11, t23 |

Figures that rest on the SRAMs' typical-only timing view are estimates.
The testbench runs, the reference model and the placement are described in
`doc/specification.rst` (verification plan) and `runs/index.rst`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with its Python, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
pytest and docutils. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`. Where `signoff` can't judge an item for this
design, the item stays open with a reason that starts with `tool:` and an own
check stands in: at present the IR drop in the partition's 2 ns shift slot
(`checks/shift_ir.py`), since `signoff` averages power over whole cycles of
the mode's clock and the partition's shift clock pulses every 10 ns. The
top's slots are whole cycles of its 2 ns test clock, and `signoff` judges
them itself.

## Use

The test command is `make ci`, which CI runs through `.ci/run`:

| target | what it does |
|---|---|
| `make ci` | model tests, document parse, four-state check and its failure on an unreset `apb_prdata` copy (`xcheck-catches`), the testbench's tester rules broken one at a time (`scan-rule-catches`), the stagger test on the group gates' mutants (`stagger-catches`), the shift-slot IR check on a bad input, chain checker on bad maps, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with the floorplan and scan target check (and that check failing on a bad floorplan), `signoff run --early` at both levels |
| `make bench` | the testbench on the RTL, outside sign-off |
| `make model-test` | the Python reference model's own tests |
| `make powassan_rl-place` | the partition from RTL to its routed abstract (clock tree, routing, fill and its LEF and Liberty views), then the top from RTL through detailed placement; it takes hours |
| `make powassan_rl-scan` | scan chains stitched and the chain and group map written |
| `make rl_partition-gds` | the partition through clock tree, routing, fill and GDS (`make rl_partition-abstract` writes its LEF and Liberty views) |
| `make powassan_rl-gds` | the top through clock tree, global routing (hold left to the tree stage and the hold ECO, `flow/scripts/global_route_top.tcl`), routing and fill, then sign-off's timing of the route, the clock ECO on its parasitics, sign-off's timing again, the setup ECO (sizing and threshold swaps) on those parasitics, sign-off's timing of its result, the hold ECO on those slacks, and GDS (`flow/scripts/eco_clock.tcl`, `eco_setup.tcl`, `eco_hold.tcl`) |
| `make hold-buffers` | each level's hold buffers by the kind of path they delay |
| `make signoff` | every level to GDS, `signoff run` at each level and its shift power and IR configurations (the partition's shift phase, the top's own group's slot and its partitions' slot), then the own checks (chains, shift simulation, targets, clock slew at SS and FF, flat timing, the partition's shift-slot IR, the partition's timing view at its boundary); it takes several hours |
| `make views` | the hand-off views of both levels in `build/views/` from the final databases and sign-off runs as they are (GDS, partition LEF and Liberty, netlists, sign-off SPEF, mode SDCs per corner, clock insertion, pins and bumps, the chain and group map) with a manifest, as described in "Powassan-RL integration" |
| `make shift-sim`, `check-targets`, `flat-timing`, `clock-slew`, `shift-ir` | the project's own checks, by default on the scan databases (`3_3_scan`); `CHECK_DB=final` takes each level's final database (the top's hold ECO output); `shift-ir` reads the partition's shift sign-off run |
| `make boundary-timing` | the partition's timing view against its routed netlist and sign-off parasitics at SS and FF (`boundary-timing-catches` shows it failing on the typical view) |
| `make sram-views` | the timing-only SRAM views that sign-off reads |

Results go to `build/` (never committed). Each stage saves its database and
reruns only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench, its reference model and the SRAM models |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) and the flow SDCs |
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO and GDS stages (`flow/flow.mk`), the sign-off and own-check targets and the hand-off views (`flow/views.mk`) |
| `checks/` | the project's own checks: shift simulation, chains, targets, clock slew, flat timing, the partition's timing view at its boundary |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review and integration |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | test inputs the project writes |

## Open items

Each stands in `signoff/pending` with its figure. The records are in
`runs/`: runs t1 to t9 in `top_placement.rst`, `top_clock_tree.rst` and
`top_backend.rst`, t10 to t14 in `closure.rst`, t15, t16 and p11 in
`closure_t15.rst`, t17 to t19 in `closure_t17.rst`, t20 in
`closure_t20.rst`, t21 in `closure_t21.rst`, and t22, t23 and the trial t24a
in `closure_t22.rst`.

- Top hold at FF (run t23, release 1.0): -16.4 ps on 54 egress FIFO inputs
  from `verdict_ready` (-15.9 ps in capture on 52; TT and shift pass). Each
  input counts from the register at the mean clock arrival with 5% OCV on
  both whole clock paths, which alone costs about 78 ps of setup at SS and
  50 ps of hold at FF on run t23's insertion (776.7 and 497.7 ps at the
  mean), and the egress registers
  stand after the mean at FF and before it at SS. The shortest path of each
  input shares its cells with the longest, and every ps of delay put on it
  costs about 2 ps of setup at SS (2.6 for the RVT BUFx2 stages, 2.0 for
  BUFx4 SLVT ones, measured on run t21's 3,039 ECO buffers), so the delay that hold asks doesn't fit in the setup
  slack that is left. Tried: straight clock feeds (t21), chains shared at the
  endpoint and SLVT stages (t22), no RVT delay past the median at FF on the
  straight feeds, which took the egress subtrees' RVT delay buffers out
  (t23), finer SLVT stages (t24a, not taken). Not tried: a
  second clock ECO pass on the extraction of the first, less insertion delay
  at the top, and an egress branch that slows from FF to SS as the mean
  does.
- Top hold buffers: 4,852 from the tree stage's repair (run t20's, kept) and
  2,582 from the hold ECO (run t23; t21: 3,039), 2,513 of them in front of
  endpoints, where the paths that meet share them. The block holds 102,794
  cells against about 101,000 (run t23). The classes are in the record of run t20 and
  `make hold-buffers`.
- Own checks on run t23 (in `make signoff`): chains, the shift simulation on
  the final netlists (88 of 88 chains intact, and it fails on a broken chain
  and on an open group gate), the targets, the partition's clock slew,
  shift-slot IR and its timing view at the boundary pass. The top's clock
  slew check fails on 72 pins at SS and 42 at FF, worst 108.3 ps at SS at
  `clkrep_17_1/A`: buffer inputs at the end of long single-load clock nets,
  which the clock ECO's slew repair does not touch; every register clock pin
  is under 60 ps. Flat timing: function hold -25.2 ps and capture hold -24.9
  ps at FF (the `verdict_ready` inputs, counted from the mean of both levels'
  registers), setup -2.9 ps at SS on the `rst_n` bound into the lane
  counters' snapshot registers, a path that exists only with `test_mode`
  high, which the flow constraints leave free; shift passes, and every
  partition's boundary passes (hold at least +0.5 ps at FF).
- Duplicated code: `balance_clock_ends` and `advance_late_subtrees` gather
  the clock ends and their paths alike, `register_arrivals` repeats the walk
  of `register_mean_arrival`. They stand as run, so that the runs' scripts
  are the committed ones. The ECO scripts' shared start, routing checks and
  fill moved to `flow/scripts/eco_common.tcl` in run t20.
- Shift-slot IR at the partition: `signoff` ties power to whole cycles of
  the mode's clock, and the partition's group clock in shift pulses every 10
  ns, so it can't judge the 2 ns slot; `checks/shift_ir.py` bounds it by five
  times the shift phase's drop (0.334% of 0.5%, run p11). Asked again with
  run t21 (`signoff` 1.6d, a 2 ns window of run p11's shift run), it still
  refuses: "holds no whole cycle", and again with run t23. The top's slots
  are whole cycles of its 2 ns test clock and `signoff` judges them (run
  t23: 1.46% and 0.54% of 1.9%).
- Mutants at the top: sign-off's draw catches 27 of 30 with its bench list
  (run f1).
  The testbench run `stagger` catches group gate 3's enable stuck at 1 and
  `!test_mode` stuck at 1 in the group enables (run f2, and `make
  stagger-catches` in CI), but it assumes flops that load D in shift, so it
  can't run on sign-off's scan netlists and stays out of sign-off's bench
  list. The event SRAM's write clock inverted cannot be seen at any port in
  zero-delay RTL; the argument is in `runs/function_checks.rst`.
- The SRAM clock taps (`flow/scripts/macro_clock.tcl`) had aimed at the mean
  clock arrival of a few of their registers (98 of the partition's 2,478 in
  run p10, 26 of the top's 4,355 in run t16), since names were matched between the database and the
  timer. Mended in p11 and used by t17 at both levels.
- The event SRAMs' read-clock taps on the APB side's tree
  (`flow/scripts/macro_clock.tcl`) aim at the APB registers' mean "arrival",
  which with `test_mode` free in the flow constraints includes its data
  arrival through the clock mux; target and taps carry it alike, but the
  figures in the tree stage's log for those two pins are not clock
  arrivals.
- The SEC-DED position table is written out twice (encoder and decoder).
  The RTL is frozen, so it stays until an RTL change is called for.
- Release 1.0's `make signoff` ran whole at commit `a0daa39` with a clean
  working tree, on the build that earlier runs left (partition p11, top
  t23), not from an empty build folder: each stage reran where its inputs'
  content had changed (the top from run t20's route on: clock ECO, setup
  ECO, hold ECO and GDS), and the rest came from the committed scripts stage
  by stage in earlier runs. The views (`make views`) and the IR maps (`make
  ir-maps`, in `runs/`) were built from those databases and sign-off runs.
- `insert_buffer` appends a counter of its own to the name that the hold
  ECO gives each buffer (`eco_hold_166116510` for `eco_hold_1661`); the
  names stay unique, and no script reads them back.
