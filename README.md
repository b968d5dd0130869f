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

![Top level of run t25](runs/top_t25.png)

*Top level of run t25 after routing and the clock, setup and hold ECOs: the
four partitions (grey) above the spine, the event SRAMs' columns at its
centre kept free of cells, the event ring (purple) and the lane counters
(olive) round them, the descriptor registers in columns at the west edge
(orange), the egress registers at the east edge (cyan), and the egress
registers' own clock chains from group 4's gate (red, drawn larger).*

## Sign-off

In run t27's `make signoff`, at commit `47ea614` with a clean working tree,
`signoff` gives **SIGNOFF PASS at both levels**: the partition
`rl_partition` (run p11) and the top `powassan_rl`, in function, shift and
capture, with power and IR for the attack workload and the shift phase. The
make target itself ends in an error, because one of the project's own
checks fails (below). Its level runs wrote
their figures to `runs/signoff.csv` (`make signoff SIGNOFF_RECORD=1`). The
top's setup holds +8.0 ps at SS and its hold +2.4 ps at FF. The egress FIFO
inputs from `verdict_ready`, which kept release 1.0 (run t23) from signing
off at -16.4 ps, hold +19.4 ps, because the egress registers take their
clock from chains of their own that come about 40 ps earlier at FF and keep
their SS arrival (run t25, the first to sign off, at commit `602e201`). Run
t27 adds hold margin at the partitions' boundary in the hold ECO's second
pass. The record is `runs/closure_t25.rst`.

Every own check passes at both levels except the top's clock slew check,
which finds 74 clock pins over 60 ps at SS (worst 107.3 ps). The project's
bar for closure also asks every own check to pass, so by that bar **the block
is not yet signed off**, although `signoff` passes at both levels. "Open items" below
gives the check's cause and what was tried. Release 1.0 (commit `a0daa39`,
run t23) stays as it was released.

## Targets and results

Measured in run t27's `make signoff` (partition p11) unless named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps, top +8.0 ps, both signed off in every mode | p11 at 8702de8, t27 at 47ea614 |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF, top +2.4 ps at FF, both signed off; the `verdict_ready` inputs +19.4 ps at FF (t23: -16.4 ps on 54) | p11, t27 |
| throughput | 2,380.8 Mpps | 2,380.9 Mpps (testbench run `attack`) | f1 at 222531b, again in t27 |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | 15.5% of the block's 103,092 cells: partition 17.4%, top 11.6% (`checks/targets.py` on the final databases) | p11, t27 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p11 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t13, t27 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t13, t27 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | 0.35% on VDD and VSS at 15.00 mW, signed off (SRAMs at the specification's figures) | p11 (in t27's `make signoff`) |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.334% in a 2 ns slot (five times the phase) | p11 (in t27's `make signoff`) |
| IR drop, top | 1.9% | function 1.52% on VDD and 1.28% on VSS at 75.6 mW; shift slots 1.46% (the top's own) and 0.54% (the partitions') | t27 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF; top passes sign-off (49.0 ps at its register pins at TT), and the own check fails on 74 clock pins at SS (12 of them register pins, up to 64.7 ps) and 47 at FF, worst 107.3 ps (t25: 80 pins, 102.3 ps) | p11, t27 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's) | p11, t27 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition and 33,396 at the top after its ECOs, 103,092 in the block against about 101,000; hold buffers 1,642 a partition, and 4,852 at the top from the tree stage with 2,843 more from the hold ECO's two passes (t23: 2,582) | p11, t27 |
| sign-off, both levels, func and shift | SIGNOFF PASS | SIGNOFF PASS at both levels (the partition's shift-slot IR by the own check); first in run t25 | p11, t27 |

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
| `make powassan_rl-gds` | the top through clock tree, global routing (hold left to the tree stage and the hold ECO, `flow/scripts/global_route_top.tcl`), routing and fill, then sign-off's timing of the route, the clock ECO on its parasitics, sign-off's timing again, the setup ECO (sizing and threshold swaps, the egress clock chains' thresholds first) on those parasitics, sign-off's timing of its result, the hold ECO on those slacks, sign-off's timing and a second hold ECO pass for what the first one's routing moved, and GDS (`flow/scripts/eco_clock.tcl`, `eco_setup.tcl`, `eco_hold.tcl`) |
| `make hold-buffers` | each level's hold buffers by the kind of path they delay |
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

Each stands in `signoff/pending` with its figure. The records are in
`runs/`: runs t1 to t9 in `top_placement.rst`, `top_clock_tree.rst` and
`top_backend.rst`, t10 to t14 in `closure.rst`, t15, t16 and p11 in
`closure_t15.rst`, t17 to t19 in `closure_t17.rst`, t20 in
`closure_t20.rst`, t21 in `closure_t21.rst`, t22, t23 and the trial t24a
in `closure_t22.rst`, and t25, the trials t26a and t26b, and t27 in
`closure_t25.rst`.

- The top's own clock slew check (run t27): 74 of 9,754 clock pins over 60
  ps at SS and 47 at FF, worst 107.3 ps at SS at `clkrep_17_1/A` (run t25:
  80 pins, 102.3 ps; the routing of each hold ECO moves them). Most are
  buffer inputs at the far loads of trunk nets whose driver the clock ECO
  made stronger and on single-load nets of 82 to 96 um that the legaliser
  left; 12 are register clock pins of one RVT leaf (`clkleafm_93`, up to
  64.7 ps). Sign-off's clock check, which reads the register pins at TT,
  passes (49.0 ps). Tried: splitting slow leaf nets and stronger drivers
  (runs t20 to t27), splitting wide trunk nets and repeating long single-load
  nets in the clock ECO (trial t26a: 7 pins over on its extraction, but
  setup -13.3 ps after the setup ECO), and the same repairs in a first pass
  of the clock ECO with the balance in a second (trial t26b: setup -41.9 ps
  after the setup ECO, the balance target 20 ps later at SS). Neither trial
  was taken.
- Top hold buffers: 4,852 from the tree stage's repair (run t20's, kept) and
  2,843 from the hold ECO's two passes (run t27; t23: 2,582), 2,838 of them
  in front of endpoints, where the paths that meet share them. The block
  holds 103,092 cells against about 101,000 (run t27). The classes are in
  the record of run t20 and `make hold-buffers`.
- The egress registers' own clock chains rest on the clock ECO's estimate
  of new nets, which missed by 12 to 30 ps in run t25, and the setup ECO's
  threshold swaps can only slow a chain. A chain that extracts slower than
  its estimate would leave its `verdict_ready` inputs to data delay again.
  The egress registers also stand 45.1 ps from the mean clock arrival at
  FF against sign-off's port skew limit of 56 ps (run t27).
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
  refuses: "holds no whole cycle", and again with runs t23 and t25. The
  top's slots are whole cycles of its 2 ns test clock and `signoff` judges
  them (run t27: 1.46% and 0.54% of 1.9%).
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
- Run t27's `make signoff` ran whole at commit `47ea614` with a clean
  working tree, on the build that earlier runs left (partition p11, top
  from run t20's route), not from an empty build folder: each stage reran
  where its inputs' content had changed (the top's hold ECO passes and
  GDS; run t25's, at `602e201`, also the route timing, clock ECO and setup
  ECO), and the rest came from the committed scripts stage by stage in
  earlier runs. The first hold ECO pass of run t27 gave run t25's database
  bit for bit. The views (`make views`) were built from run t27's databases
  and sign-off runs, the layout picture and the IR maps in `runs/` from run
  t25's.
- `insert_buffer` appends a counter of its own to the name that the hold
  ECO gives each buffer (`eco_hold_166116510` for `eco_hold_1661`); the
  names stay unique, and no script reads them back.
