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

![Top level of run t30](runs/top_t30.png)

*Top level of run t30, the release run, after routing and the clock, setup,
hold and clock slew ECOs: the four partitions (grey) above the spine, the
event SRAMs' columns at its centre kept free of cells, the event ring
(purple) and the lane counters (olive) round them, the descriptor registers
in columns at the west edge (orange), the egress registers at the east edge
(cyan), the egress registers' own clock chains from group 4's gate (red,
drawn larger), and the clock slew ECO's buffers (black, drawn larger).*

## Release 1.1

Release 1.1 is commit `5d5e45d`. Its run, t30 (partition p12), is one
`make signoff SIGNOFF_RECORD=1 NUM_CORES=8` from a fresh clone of that commit with an
empty build folder, every stage rebuilt from the committed scripts. It ends
with **SIGNOFF PASS at both levels**: the partition `rl_partition` and the
top `powassan_rl`, in function, shift and capture, with power and IR for the
attack workload and the shift phase. Every one of the project's own checks
passes (chains, shift simulation with the stagger timing, targets, clock
slew at SS and FF at both levels, flat timing in every mode, the partition's
shift-slot IR and its timing view at the boundary), and the four-state check
passes in CI. `signoff run --release` passes at both levels. By the
project's bar **the block is signed off** at the specification's targets.
The top's setup holds +21.8 ps at SS and its hold +1.5 ps at FF.

Run t30 gives run t29's figures in every stage log, slack, check and the
layout picture, and only the top's power moved (75.61 mW against 75.69 mW),
as the top now takes each partition at its own sign-off figure of 15.00 mW
(record `runs/release_1_1.rst`). Run t29 had built its stages one at a time
over earlier runs' databases. The commits after `5d5e45d` change documents,
records and the views' run name only. Release 1.0 (commit `a0daa39`,
run t23) was not signed off and stays as it was released.

## After release 1.1

Release 1.1 stays the released design, built from its commit. On main the
top's tree stage is the project's own script
(`flow/scripts/clock_tree_top.py`): an H-shaped trunk to the partitions'
gates, group 4's tree built by regions from the leaves up, and every clock
end balanced to the partitions' boundary registers at SS and FF, first on
the placement's estimate and then on the tree's own global routes, as the
specification's clock budget derives. After routing, two hold ECO passes
on sign-off's timing remain; the clock, setup and clock slew ECOs of
release 1.1 are gone.

Run t33 (record `runs/top_tree_t33.rst`) routed that tree from release
1.1's placement. Sign-off's clock check passes on the route: the core
clock's mean arrival is 439 ps at SS (release 1.1: 740 ps), the clock
latency 441 ps (812), the port skew 36.2 ps (41.3). Before any ECO, setup
passes (+3.3 ps) and hold misses by up to 42.7 ps; after the first hold ECO
pass, setup passes (+5.2 ps) and hold misses by 15.6 ps on 4 endpoints in
capture mode (`apb_pwdata` into `target_request`); after the second, sign-off's
slack check passes (setup +7.9 ps, below release 1.1's +21.8 ps; hold +3.4
ps). The top then holds 3,381 hold buffers in 27,003 cells (release 1.1:
7,949 in 33,669), and the clock
group draws 2.31 mW on one TT estimate against 9.44 mW for release 1.1's
final database. Main is not signed off: the project's own clock slew check
reads 74.0 ps at SS on 10 of 5,640 clock pins of the final database (limit
60 ps, target 55 ps), for which the tree stage now sizes the cells again on its
global routes (not yet routed); sign-off's full run at both levels, its
power report and IR have not run on the new tree; and release 1.2 is not
named.

## Targets and results

Measured in release run t30 (partition p12) at commit `5d5e45d` unless
named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps, top +21.8 ps, both signed off in every mode | p12, t30 |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF, top +1.5 ps at FF, both signed off; the `verdict_ready` inputs +17.4 ps at FF | p12, t30 |
| throughput | 2,380.8 Mpps | 2,380.9 Mpps (testbench run `attack`) | t30 |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | 15.5% of the block's 103,365 cells: partition 17.4%, top 11.6% (`checks/targets.py` on the final databases) | p12, t30 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p12 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t30 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t30 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | 0.35% on VDD and VSS at 15.00 mW, signed off (SRAMs at the specification's figures) | p12 |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.334% in a 2 ns slot (five times the phase) | p12 |
| IR drop, top | 1.9% | function 1.52% on VDD and 1.28% on VSS at 75.6 mW; shift slots 1.47% (the top's own, 27.0 mW) and 0.54% (the partitions', 42.1 mW) | t30 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF; top 58.1 ps at SS and 50.8 ps at FF by the own check on every clock pin, 42.0 ps in sign-off's check at its register pins at TT | p12, t30 |
| port skew | 56 ps | 41.3 ps | t30 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's) | p12, t30 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition and 33,669 at the top, 103,365 in the block against about 101,000; hold buffers 1,642 a partition, and 4,852 at the top from the tree stage with 3,097 more from the hold ECO's three passes | p12, t30 |
| sign-off, both levels, func and shift | SIGNOFF PASS | SIGNOFF PASS at both levels (the partition's shift-slot IR by the own check), every own check passing, `signoff run --release` passing at both levels | p12, t30 |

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
| `make powassan_rl-gds` | the top through its own clock tree (`flow/scripts/clock_tree_top.py`), global routing (hold left to the tree stage and the hold ECO, `flow/scripts/global_route_top.tcl`), routing and fill, then sign-off's timing of the route, the hold ECO on its slacks, sign-off's timing of its result and a last hold ECO pass (with threshold swaps for setup) on those, and GDS (`flow/scripts/eco_hold.tcl`) |
| `make hold-buffers` | each level's hold buffers by the kind of path they delay and by the repair that put them in (tree stage, each hold ECO pass) |
| `make signoff` | every level to GDS, `signoff run` at each level and its shift power and IR configurations (the partition's shift phase, the top's own group's slot and its partitions' slot), then the own checks (chains, shift simulation, targets, clock slew at SS and FF, flat timing, the partition's shift-slot IR, the partition's timing view at its boundary); it takes several hours, and with `SIGNOFF_RECORD=1` the level runs write their figures to `runs/signoff.csv` |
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

The item with a `tool:` reason stands in `signoff/pending` with its figure;
the others are weaknesses and notes, each with its figure in release run
t30. Those of the clock ECOs, the hold ECO's names and the duplicated code
describe release 1.1; main's flow has no clock, setup or clock slew ECO,
and its state is in "After release 1.1" above. The history of the runs, with the record of each, is in
`runs/index.rst`.

- Shift-slot IR at the partition: `signoff` ties power to whole cycles of
  the mode's clock, and the partition's group clock in shift pulses every 10
  ns, so it can't judge the 2 ns slot. `checks/shift_ir.py` bounds it by
  five times the shift phase's drop (0.334% of 0.5%, run p12), and the row
  stays open with a `tool:` reason. Asked again in run p12's shift run
  (`signoff` 1.6d), it still refuses a 2 ns window: "holds no whole cycle".
  The top's slots are whole cycles of its 2 ns test clock, and `signoff`
  judges them (1.47% and 0.54% of 1.9%).
- The top's own clock slew passes with 1.9 ps to spare at SS (58.1 ps at
  `clkeco_straight_91/A`). The clock slew ECO decides its repairs on
  sign-off's extraction of the first hold pass and does not measure its own
  result: its copies of trunk drivers, halfway to their far loads, left 13
  pins between 48 and 56.2 ps, and each hold pass's routing moves clock
  pins by up to 7 ps. A change that reroutes near those nets can take them
  over the limit again.
- The clock slew ECO does not balance again, so the ends below a mended net
  move (by 33 ps earlier to 25 ps later than the median at SS when it was
  first tried), and the hold passes and their threshold swaps answer for
  the paths that this makes short. The swaps count their gain in the flow's
  timer, whose constraints leave the test pins free (37 to 48 ps for the 3
  to 14 ps asked). Sign-off's figures after them are the only check of that
  gain.
- The top's worst hold is the `verdict_pass` outputs in shift at FF, +1.5
  ps. Its cause in the clock's changes was not traced.
- The top's clock tree is deep: every branch's registers take the edge
  about 790 ps after the `clk` pin at SS, and the top holds 4,852 hold
  buffers from the tree stage's repair and 3,097 from the hold ECO, nearly
  all in front of endpoints (`make hold-buffers` gives the first by class).
  The block holds 103,365 cells against about 101,000.
- The egress registers' own clock chains rest on the clock ECO's estimate
  of new nets, which has missed by 12 to 30 ps, and the setup ECO's
  threshold swaps can only slow a chain. A chain that extracts slower than
  its estimate would leave its `verdict_ready` inputs to data delay again.
  Sign-off's port skew is 41.3 ps against its limit of 56 ps.
- The hold ECO names its data-net splits `eco_split_N` in every pass, so a
  later pass that splits again would reuse a name. No pass after the first
  splits anything in run t30. On main each pass names its cells after
  itself (`eco_split_N`, `eco2_split_N`).
- Duplicated code: `balance_clock_ends` and `advance_late_subtrees` gather
  the clock ends and their paths alike, `register_arrivals` repeats the walk
  of `register_mean_arrival`, the clock slew ECO repeats the clock ECO's
  placement of its new cells and `split_slow_clock_nets`' halving of load
  groups, and the stage recipes of the hold passes in `flow/flow.mk` repeat
  one shape. A shared procedure would change the clock ECO's inputs and
  rerun every stage after it, so they stand as built in release 1.1. On
  main those ECOs and procedures are gone and the hold passes' recipes are
  one rule.
- Mutants at the top: sign-off's draw catches 27 of 30 with its bench list
  (run f1). The testbench run `stagger` catches group gate 3's enable stuck
  at 1 and `!test_mode` stuck at 1 in the group enables (run f2, and `make
  stagger-catches` in CI), but it assumes flops that load D in shift, so it
  can't run on sign-off's scan netlists and stays out of sign-off's bench
  list. The event SRAM's write clock inverted cannot be seen at any port in
  zero-delay RTL; the argument is in `runs/function_checks.rst`.
- The event SRAMs' read-clock taps on the APB side's tree
  (`flow/scripts/macro_clock.tcl`) aim at the APB registers' mean "arrival",
  which with `test_mode` free in the flow constraints includes its data
  arrival through the clock mux. Target and taps carry it alike, but the
  figures in the tree stage's log for those two pins are not clock
  arrivals.
- The SEC-DED position table is written out twice (encoder and decoder).
  The RTL is frozen, so it stays until an RTL change is called for.
- `insert_buffer` appends a counter of its own to the name that the hold
  ECO gives each buffer (`eco_hold_166116510` for `eco_hold_1661`). The
  names stay unique, and no script reads them back.
- The release ran the flow at 8 threads (`NUM_CORES=8`), where the make
  files default to 4. Its figures equal run t29's. A rebuild at 4 threads
  from an empty build was not run.
