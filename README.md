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

![Top level of run t36](runs/top_t36.png)

*Top level of run t36, the release run of release 1.2, after routing and the
two hold ECO passes: the four partitions (grey) above the spine, the event
SRAMs' columns at its centre kept free of cells, the event ring (purple) and
the lane counters (olive) round them, the descriptor registers in columns at
the west edge (orange) and the egress registers at the east edge (cyan).*

## Release 1.2

Release 1.2 is commit `ded72d5`. Its run, t36 (partition p14), is one
`make signoff SIGNOFF_RECORD=1 NUM_CORES=8` from a fresh clone of that
commit with an empty build folder, every stage rebuilt from the committed
scripts. It ends with **SIGNOFF PASS at both levels**: the partition
`rl_partition` and the top `powassan_rl`, in function, shift and capture,
with power and IR for the attack workload and the shift phase. By the
project's bar the block is signed off at the specification's targets. Every
own check passes but one: flat timing reads -6.3 ps of setup at SS on 5
`verdict_ready` paths, where sign-off reads +9.0 ps (see "Open items").
That miss made the make target end with an error. The top's setup holds
+9.0 ps at SS and its hold +3.6 ps at FF. `signoff run --release` passes
at both levels, each comparing the run with `runs/signoff.csv` (30 of 30
figures at the partition, 31 of 31 at the top). The commits after
`ded72d5` change documents, records and the views' run names only.

Against release 1.1 it carries:

- the APB port's mends in the top's RTL: a read of `PROF_WRITE` or
  `SNAP_CTRL` is refused in its first access cycle, and after an APB reset
  alone the APB side sees the core's reset, `core_ready` and
  `defaults_restored` as they are from the first cycle, since the
  synchronizers that carry them sample through the APB reset (and the core
  side's copy of the APB reset through the core reset). The partition's RTL
  is unchanged;
- the top's own clock tree (`flow/scripts/clock_tree_top.py`): an H-shaped
  trunk to the partitions' gates, group 4's tree built by regions from the
  leaves up, and every clock end balanced to the partitions' boundary
  registers at SS and FF, on the placement's estimate and then on the
  tree's own global routes, as the specification's clock budget derives;
- after routing, two hold ECO passes on sign-off's timing, the second with
  threshold swaps for setup, each also mending the clock nets that
  sign-off's extraction reads over 50 ps (the last pass 54 ps) at SS. The
  clock, setup and clock slew ECOs of release 1.1 are gone from the flow;
  they run at commit `5d5e45d`.

Records: `runs/apb_port_layout.rst` (runs f3, p13, t34, t35 and the trials
between them) and `runs/release_1_2.rst` (the release run). The top's clock
now reaches its registers 401 ps after the `clk` pin at SS on average
(release 1.1: 740 ps), and the top holds 2,864 hold buffers in 27,112 cells
(release 1.1: 7,949 in 33,669).

## Release 1.1

Release 1.1 is commit `5d5e45d`, run t30 (partition p12), a `make signoff
SIGNOFF_RECORD=1 NUM_CORES=8` from an empty build that signed off at both
levels with every own check passing (record `runs/release_1_1.rst`). It
stays buildable from its commit, with its own README and open items, but
has the two faults of the APB port that release 1.2 mends. Release 1.0
(commit `a0daa39`, run t23) was not signed off and stays as it was
released.

## Targets and results

Measured in release run t36 (partition p14) at commit `ded72d5` unless
named; release 1.1's figure (runs p12 and t30) stands in brackets where it
differs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps, top +9.0 ps (+21.8), both signed off in every mode | p14, t36 |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF, top +3.6 ps at FF (+1.5), both signed off | p14, t36 |
| throughput | 2,380.8 Mpps | 2,380.9 Mpps (testbench run `attack`) | t36 |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | 15.1% of the block's 96,808 cells: partition 17.4%, top 9.1% (`checks/targets.py` on the final databases) | p14, t36 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p14 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t36 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t36 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | 0.35% on VDD and VSS at 15.00 mW, signed off (SRAMs at the specification's figures) | p14 |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.334% in a 2 ns slot (five times the phase) | p14 |
| IR drop, top | 1.9% | function 0.82% on VDD and 1.04% on VSS at 69.3 mW (1.52% and 1.28% at 75.6 mW); shift slots 0.84% (the top's own, 20.1 mW) and 0.54% (the partitions', 42.0 mW) | t36 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF; top 52.1 ps at SS (58.1) and 41.1 ps at FF (50.8) by the own check on every clock pin, 44.1 ps in sign-off's check at its register pins at TT (42.0) | p14, t36 |
| port skew | 56 ps | 37.3 ps (41.3) | t36 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's) | p14, t36 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition and 27,112 at the top (33,669), 96,808 in the block against about 101,000 (4% under; release 1.1: 103,365); hold buffers 1,642 a partition, and 2,864 at the top (7,949): 2,529 from the tree stage, 302 and 33 from the two hold passes | p14, t36 |
| sign-off, both levels, func and shift | SIGNOFF PASS | SIGNOFF PASS at both levels (the partition's shift-slot IR by the own check); every own check passing but flat timing (-6.3 ps on 5 `verdict_ready` paths at SS) | p14, t36 |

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
| `make powassan_rl-gds` | the top through its own clock tree (`flow/scripts/clock_tree_top.py`), global routing (hold left to the tree stage and the hold ECO, `flow/scripts/global_route_top.tcl`), routing and fill, then sign-off's timing of the route, the hold ECO on its slacks, sign-off's timing of its result and a last hold ECO pass (with threshold swaps for setup) on those, each pass also mending the clock nets that sign-off's extraction reads as slow, and GDS (`flow/scripts/eco_hold.tcl`) |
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
the others are misses, weaknesses and notes, each with its figure in
release run t36. Release 1.1's own open items stand in its README at
commit `5d5e45d`. The history of the runs, with the record of each, is in
`runs/index.rst`.

- Shift-slot IR at the partition: `signoff` ties power to whole cycles of
  the mode's clock, and the partition's group clock in shift pulses every 10
  ns, so it can't judge the 2 ns slot. `checks/shift_ir.py` bounds it by
  five times the shift phase's drop (0.334% of 0.5%, run p14), and the row
  stays open with a `tool:` reason. Asked again in run p12's shift run
  (`signoff` 1.6d), it still refuses a 2 ns window: "holds no whole cycle".
  The top's slots are whole cycles of its 2 ns test clock, and `signoff`
  judges them (0.84% and 0.54% of 1.9%).
- Miss: the own flat timing check reads -6.3 ps of setup at SS on 5 paths
  from `verdict_ready` into the egress FIFO pointers, which sign-off reads
  at +9.0 ps. The port delays count from the register nearest the clock's
  mean arrival. Sign-off sees the partitions through their views, and its
  reference arrives at 430.5 ps. The flat netlists add the partitions'
  registers, which arrive later than group 4's, and the flat reference
  arrives at 445.8 ps. The 15.3 ps between them is the whole difference;
  the egress registers' clock arrives at 340.1 ps in both. The check stays
  as written, and the miss stands.
- The hold passes' clock mend moved slow buffer loads near their drivers
  at the largest size. Several were balance delay buffers, so the ends
  below them came earlier: the egress registers' clock moved from 372.0 to
  340.1 ps at SS between runs t34 and t35, and the top's mean arrival from
  428.6 to 400.9 ps. The passes do not balance again. That cost is what
  turned the flat timing above negative.
- Top setup is +9.0 ps at SS against release 1.1's +21.8 ps. The
  `verdict_ready` paths need threshold swaps in the last hold pass. Those
  swaps count their gain in the flow's timer, about 37 ps for a path whose
  sign-off slack then rose by about 20 ps.
- Neither the placement's estimate nor global routes give a clock net's
  slew to within 20 ps (trials t35a to t35c). The tree stage therefore
  can't size for the extraction, and the clock mend has to wait for
  sign-off's parasitics after routing.
- Sign-off's `clock_skew` figure is 314 ps (release 1.1: 127 ps). Which
  pins set it has not been read.
- Ports still carry 1,386 of the top's 2,864 hold buffers, and scan hops
  772.5 (`make hold-buffers`).
- Mutants at the top: sign-off's draw catches 27 of 30 with its bench list
  (runs f1 to f3). The testbench run `stagger` catches group gate 3's
  enable stuck at 1 and `!test_mode` stuck at 1 in the group enables (run
  f2, and `make stagger-catches` in CI). It assumes flops that load D in
  shift, so it can't run on sign-off's scan netlists and stays out of
  sign-off's bench list. The event SRAM's write clock inverted cannot be
  seen at any port in zero-delay RTL; the argument is in
  `runs/function_checks.rst`.
- The SEC-DED position table is written out twice (encoder and decoder).
  The APB port's mends changed nothing else in the RTL, so it stays.
- `insert_buffer` appends a counter of its own to the name that the hold
  ECO gives each buffer (`eco_hold_166116510` for `eco_hold_1661`). The
  names stay unique, and no script reads them back.
- The release ran the flow at 8 threads (`NUM_CORES=8`), where the make
  files default to 4. A rebuild at 4 threads from an empty build was not
  run.
