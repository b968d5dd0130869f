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

![Top level after the clock, setup and hold ECOs, run t20](runs/top_t20.png)

*Top level after routing and the clock, setup and hold ECOs (run t20): the
four partitions (grey) above the spine, the event SRAMs' columns at its
centre kept free of cells, the event ring (purple) and the lane counters
(olive) round them, the descriptor registers in columns at the west edge
(orange) and the egress registers at the east edge (cyan).*

**Status: not signed off.** Both levels are at full size and routed to GDS.
The partition signs off (SIGNOFF PASS, run p11, again in this round's `make
signoff`) in function, shift and capture, with power and IR for the attack
workload and the shift phase, and its own clock slew, shift-slot IR and
timing-view checks pass at SS and FF. The top was rebuilt from its floorplan
in run t20 (`runs/closure_t20.rst`): every row end beside an SRAM or a
partition takes an M5 supply pair, the functional clock gates are ICGx2 and
stand beside their own subtrees, the registers of mixed clock nets take leaf
buffers of their own before the balance (the tree's target fell from 905 to
811 ps at SS), global routing leaves hold to the tree stage and the hold
ECO, and a setup ECO (sizing and threshold swaps on sign-off's parasitics)
runs between the clock and hold ECOs. Run t20 (`make signoff`) ended
`SIGNOFF FAIL` only because the pending list still held rows for electrical
and IR, which now pass; those rows are gone. It passes
DRC, LVS, routing, parasitics, crossings, equivalence, the function checks,
electrical (no slew or load over its limit), IR (1.54% on VDD, 1.29% on VSS
against 1.9%) and port skew, but misses hold at FF by 41.3 ps on 88
`verdict_ready` inputs into the egress FIFOs, setup by 12.8 ps on 28
registers from the core reset's synchroniser, and clock slew at TT on the 8
pins of one leaf (103.9 ps). Every miss is listed below and in
`signoff/pending` with its figure and cause.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps signed off; top -12.8 ps (28 of 9,571 endpoints, all `send_*` registers from the core reset's synchroniser) | p11 at 8702de8, t20 at 173d64c |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF (signed off); top -41.3 ps at FF in function mode and -40.6 ps in capture (88 egress FIFO inputs from `verdict_ready`), -22.2 ps at TT | p11, t20 |
| throughput | 2,380.8 Mpps | 2,380.95 Mpps (testbench run `attack`) | f1 at 222531b |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | partition 17.4%, top 12.2% after global routing | p11, t20 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p11 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t13, t20 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t13, t19 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | signed off (15.00 mW, SRAMs at the specification's figures) | p11 |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.33% in a 2 ns slot (five times the phase) | p11 |
| IR drop, top | 1.9% | function 1.54% on VDD and 1.29% on VSS at 76.1 mW (t19: 2.025% and 1.922%); shift slots 1.47% (the top's own) and 0.54% (the partitions') | t20 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF (p11); top 103.9 ps at TT on the 8 pins of one leaf by sign-off, and 168.2 ps at SS on 99 pins by the own check (a leaf net with eleven repeaters) | p11, t20 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's): the partition in p11, the top in t20 | p11, t20 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition (p10, p11) and 32,586 at the top after its ECOs, 102,282 in the block against about 101,000; hold buffers 1,642 a partition, and 4,852 at the top from the tree stage with 2,008 more from the hold ECO (t19: 7,918 and 2,049) | p11, t20 |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition SIGNOFF PASS (the shift-slot IR by the own check); top SIGNOFF FAIL as run, only for the pending rows of electrical and IR, which pass and are gone; slack and clocks open, each listed | p11, t20 |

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
| `flow/` | synthesis, scan, floorplan, grid and placement stages (`flow/flow.mk`) |
| `checks/` | the project's own checks: shift simulation, chains, targets, clock slew, flat timing, the partition's timing view at its boundary |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review and integration |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | test inputs the project writes |

## Open items

Each stands in `signoff/pending` with its figure. The records are in
`runs/closure.rst` (runs up to t14), `runs/closure_t15.rst` (t15, t16),
`runs/closure_t17.rst` (t17 to t19) and `runs/closure_t20.rst` (t20).

- Top hold at FF (run t20): -41.3 ps on 88 egress FIFO inputs from
  `verdict_ready` (-40.6 ps in capture, -22.2 ps at TT). The egress registers
  at the east edge, at the end of long repeated clock wires, meet the median
  clock arrival at SS but stand 6 to 27 ps after it at FF, since the balance
  is made at SS; each input counts from one reference register with 5% OCV
  on both whole clock paths; and the same endpoints have a long setup path
  from the same port, so the hold ECO's buffers, which cost 2.0 to 2.4 ps of
  setup at SS for each ps of hold at FF, find no room (t19: -34.7 ps on 86).
- Top setup (run t20): -12.8 ps at SS on 28 `send_*` registers from the core
  reset's synchroniser. The setup ECO had them at -0.1 ps; the hold ECO then
  routed their 118-load reset net again, and its buffer took 20 ps more (t19:
  -55.5 ps on 73 endpoints, most of them `verdict_ready` inputs, which now
  pass setup).
- Top clock slew at TT (run t20): 103.9 ps on the 8 pins of one leaf buffer
  (`clkbuf_leaf_9__19141_`, BUFx8) whose registers of lane 1's counters stand
  48 um west and 34 um east of it, under the tree stage's 55 um reach
  (`clock_register_reach`) for a far register's own leaf (t19: 64.2 ps on
  one pin).
- Top hold buffers: 4,852 from the tree stage's repair and 2,008 from the
  hold ECO (run t20), against 7,918 and 2,049 in run t19 and 4,978 and 757
  in run t13; the block holds 102,282 cells against about 101,000. Global
  routing no longer repairs hold at the top (`flow/scripts/global_route_top.tcl`),
  and the tree stage's repair of data nets over 90 um added 1,844 buffers on
  1,434 nets, which cleared the data slew misses (one pin at 386.5 ps in
  t19); whether a longer reach would do was not tried. The classes are in
  the record.
- Own checks on run t20 (in `make signoff`): chains, the shift simulation on
  the final netlists (88 of 88 chains intact, and it fails on a broken chain
  and on an open group gate), the targets, the partition's shift-slot IR
  and its timing view at the boundary pass. The top's clock slew check fails
  on 99 pins at SS and 76 at FF (worst 168.2 ps at SS, 174.7 ps at FF): one
  leaf net of the event ring's gated subtree drives eleven BUFx12 repeaters,
  one for each register over 55 um away, plus the leaf split off for its
  near registers; the clock gates now pass (t19: 203 pins, 174.1 ps at the
  ICGx1 gates' output wires). Flat timing: hold -41.7 ps at FF (the
  `verdict_ready` inputs) and -7.0 ps at SS (`u_partition3/verdict_length[2]`
  into the top's lane counters), setup -12.8 ps (the reset paths); every
  partition's boundary passes (t19: -0.7 ps at FF across partition 2);
  shift passes.
- Duplicated code: `balance_clock_ends` and `advance_late_subtrees` gather
  the clock ends and their paths alike, `register_arrivals` repeats the walk
  of `register_mean_arrival`. They stand as run, so that the runs' scripts
  are the committed ones. The ECO scripts' shared start, routing checks and
  fill moved to `flow/scripts/eco_common.tcl` in run t20.
- Shift-slot IR at the partition: `signoff` ties power to whole cycles of
  the mode's clock, and the partition's group clock in shift pulses every 10
  ns, so it can't judge the 2 ns slot; `checks/shift_ir.py` bounds it by five
  times the shift phase's drop (0.33% of 0.5%, run p11). Asked again in this
  round (`signoff` 1.6d, a 2 ns window of run p11's shift run), it still
  refuses: "holds no whole cycle". The top's slots are whole cycles of its 2
  ns test clock and `signoff` judges them (run t20: 1.47% and 0.54% of
  1.9%).
- Mutants at the top: sign-off's draw catches 27 of 30 with its bench list.
  The testbench run `stagger` catches group gate 3's enable stuck at 1 and
  `!test_mode` stuck at 1 in the group enables (run f2, and `make
  stagger-catches` in CI), but it assumes flops that load D in shift, so it
  can't run on sign-off's scan netlists and stays out of sign-off's bench
  list. The event SRAM's write clock inverted cannot be seen at any port in
  zero-delay RTL; the argument is in `runs/function_checks.rst`.
- The SRAM clock taps (`flow/scripts/macro_clock.tcl`) had aimed at the mean
  clock arrival of a few of their registers (98 of the partition's 2,478, 26
  of the top's 4,355), since names were matched between the database and the
  timer. Mended in p11 and used by t17 at both levels.
- The event SRAMs' read-clock taps on the APB side's tree
  (`flow/scripts/macro_clock.tcl`) aim at the APB registers' mean "arrival",
  which with `test_mode` free in the flow constraints includes its data
  arrival through the clock mux (about 1.7 ns at SS in run t17's tree stage);
  target and taps carry it alike, but the figures in the tree stage's log for
  those two pins are not clock arrivals.
- The SEC-DED position table is written out twice (encoder and decoder).
  The RTL is frozen, so it stays until an RTL change is called for.
- `make signoff` ran whole on the build of this round (partition p11, top
  t20), not from a clean checkout: the databases came from the committed
  scripts stage by stage. The IR maps of t20 are in `runs/` (record of run
  t20); the views were not built from t20.
