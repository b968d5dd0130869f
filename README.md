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

![Top level after the clock and hold ECOs, run t19](runs/top_t19.png)

*Top level after routing and the clock and hold ECOs (run t19): the four partitions
(grey) above the spine, the event SRAMs' columns at its centre kept free of
cells, the event ring (purple) and the lane counters (olive) round them, the
descriptor registers in columns at the west edge (orange) and the egress
registers at the east edge (cyan).*

**Status: not signed off.** Both levels are at full size and routed to GDS.
The partition signs off (SIGNOFF PASS, run p11) in function, shift and
capture, with power and IR for the attack workload and the shift phase, and
its own clock slew, shift-slot IR and timing-view checks pass at SS and FF.
The top has a new clock network (runs t17 to t19, `runs/closure_t17.rst`):
group 4's gate takes the clock from the port's first buffer, its clock gates
hang on its register tree, every clock end comes to one arrival at the tree
stage (892.0 to 937.7 ps at SS, where run t16's builder left 250 ps of
spread), and a clock ECO balances the ends again on sign-off's own
parasitics of the routed top. Run t19 (t17's route with the clock and hold
ECOs, p11's views) ends `SIGNOFF OPEN`: it passes DRC, LVS, routing,
parasitics, crossings, equivalence, the function checks, hold in shift and
at SS in capture, and port skew, but misses setup by 55.5 ps (73
endpoints, most from the `verdict_ready` inputs into the egress FIFOs) and
hold at FF by 34.7 ps on those inputs, clock slew
on 1 pin (64.2 ps at TT), data slew on 1 pin and IR (2.025% on VDD and
1.922% on VSS against 1.9%). Every miss is listed below and in
`signoff/pending` with its figure and cause.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps signed off; top -55.5 ps (73 of 9,571 endpoints, 56 of them from the `verdict_ready` inputs) | p11 at 8702de8, t19 at fc98db0 |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF (signed off); top -34.7 ps at FF in function mode and -32.8 ps in capture (86 and 81 egress FIFO inputs from `verdict_ready`), shift +1.3 ps at FF | p11, t19 |
| throughput | 2,380.8 Mpps | 2,380.95 Mpps (testbench run `attack`) | f1 at 222531b |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | partition 17.4%, top 11.8% after global routing | p11, t17 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p11 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t13, t19 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t13, t19 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | signed off (15.00 mW, SRAMs at the specification's figures) | p11 |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.33% in a 2 ns slot (five times the phase) | p11 |
| IR drop, top | 1.9% | function 2.025% on VDD and 1.922% on VSS at 77.04 mW (each partition at 15.02 mW); shift slots 1.63% (the top's own) and 0.54% (the partitions') | t19 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF (p11); top 64.2 ps at TT on 1 event ring register pin by sign-off, and 174.1 ps at SS on 203 pins by the own check (the clock gates' output wires) | p11, t19 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's): the partition in p11, the top in t19 | p11, t19 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition (p10, p11) and 34,485 at the top after its ECOs, 104,181 in the block against about 101,000; hold buffers 1,642 a partition, and 7,918 at the top with 2,049 more from the hold ECO (t13: 4,978 and 757) | p11, t19 |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition SIGNOFF PASS (the shift-slot IR by the own check); top SIGNOFF OPEN (slack, clocks, electrical, IR, each listed) | p11, t19 |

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
| `make ci` | model tests, document parse, four-state check, the testbench's tester rules broken one at a time (`scan-rule-catches`), the stagger test on the group gates' mutants (`stagger-catches`), the shift-slot IR check on a bad input, chain checker on bad maps, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with the floorplan and scan target check (and that check failing on a bad floorplan), `signoff run --early` at both levels |
| `make bench` | the testbench on the RTL, outside sign-off |
| `make model-test` | the Python reference model's own tests |
| `make powassan_rl-place` | both levels from RTL through detailed placement |
| `make powassan_rl-scan` | scan chains stitched and the chain and group map written |
| `make rl_partition-gds` | the partition through clock tree, routing, fill and GDS, with its LEF and Liberty views |
| `make powassan_rl-gds` | the top through clock tree, routing and fill, then sign-off's timing of the route, the clock ECO on its parasitics, sign-off's timing again, the hold ECO on its slacks, and GDS (`flow/scripts/eco_clock.tcl`, `flow/scripts/eco_hold.tcl`) |
| `make hold-buffers` | each level's hold buffers by the kind of path they delay |
| `make signoff` | every level to GDS, `signoff run` at each level and its shift power and IR configurations (the partition's shift phase, the top's own group's slot and its partitions' slot), then the own checks (chains, shift simulation, targets, clock slew at SS and FF, flat timing, the partition's shift-slot IR, the partition's timing view at its boundary); it takes several hours |
| `make views` | the hand-off views of both levels in `build/views/` from the final databases and sign-off runs as they are (GDS, partition LEF and Liberty, netlists, sign-off SPEF, mode SDCs per corner, clock insertion, pins and bumps, the chain and group map) with a manifest, as described in "Powassan-RL integration" |
| `make shift-sim`, `check-targets`, `flat-timing`, `clock-slew`, `shift-ir` | the project's own checks on the latest databases (`CHECK_DB=6_final` for the final ones) |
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
`runs/closure.rst` (runs up to t14), `runs/closure_t15.rst` (t15, t16) and
`runs/closure_t17.rst` (t17 to t19).

- Top setup (run t19): -55.5 ps at SS on 73 endpoints: 56 from the
  `verdict_ready` inputs into the egress FIFOs' pointers (-55.5 ps), 9 from
  the event ring's `rr` into clock gate enables (-49.3 ps; the gates now
  take the clock ahead of their registers on the register tree), 6 from the
  core reset's synchroniser (-9.8 ps, -53.5 ps in run t17 through buffers of
  134 and 118 loads), and one each from `hold_valid` and `desc_valid`. Run
  t18 capped the fanout at 32, and its global routing overflowed for a cause
  not yet found.
- Top hold at FF (run t19): -34.7 ps on 86 egress FIFO inputs from
  `verdict_ready` (-32.8 ps in capture). Each input counts from one reference
  register, so 5% OCV falls on both whole clock paths, and the hold ECO found
  no setup room left on these paths.
- Top hold buffers: 7,918 at the top after global routing and 2,049 from the
  hold ECO (run t19), against 4,978 and 757 in run t13, whose group 4
  registers took the clock at 665.5 ps at SS on average, against t17's
  target of 905.2 ps. With its clock ends balanced the rest is OCV on the
  clock paths that two registers don't share (570 to 660 ps at FF); the
  classes are in the record.
- Top IR: 2.025% on VDD and 1.922% on VSS against 1.9% at 77.04 mW (run
  t19; t13 1.27% at 70.4 mW), at clock repeaters beside the event SRAMs: the
  balanced tree's repeaters and delay buffers and the ECOs' buffers draw 9.59
  mW of clock power. The shift slots pass (1.63% and 0.54%, run t19).
- Top slew: 1 data pin at 386.5 ps at SS (run t19; t13 had 29); clock slew
  64.2 ps at TT on 1 event ring register pin by sign-off (run t17: 109.4 ps
  on 22). The project's own clock slew check, at SS and FF on sign-off's
  extraction, finds 203 pins over 60 ps at SS and 48 at FF (worst 174.1 ps):
  group 4's ICGx1 clock gates, moved onto the register tree, drive long
  wires to the roots of their own subtrees.
- Flat timing (run t19, p11 views): hold -32.6 ps at FF on all paths (the
  `verdict_ready` inputs) and -0.7 ps across partition 2's boundary at FF;
  setup -160.0 ps in function mode on `group_select[4]` into group gate 4's
  enable, a path that the flow constraints used there keep (function mode's
  case analysis turns it off; shift times it at +641.5 ps). Shift passes.
- Duplicated code: `balance_clock_ends` and `advance_late_subtrees` gather
  the clock ends and their paths alike, `register_arrivals` repeats the walk
  of `register_mean_arrival`, and the two ECO scripts share their fill and
  routing checks. They stand as run for t17 to t19, so that the runs'
  scripts are the committed ones.
- Shift-slot IR at the partition: `signoff` ties power to whole cycles of
  the mode's clock, and the partition's group clock in shift pulses every 10
  ns, so it can't judge the 2 ns slot; `checks/shift_ir.py` bounds it by five
  times the shift phase's drop (0.33% of 0.5%, run p11). Asked again in this
  round (`signoff` 1.6d, a 2 ns window of run p11's shift run), it still
  refuses: "holds no whole cycle". The top's slots are whole cycles of its 2
  ns test clock and `signoff` judges them (run t19: 1.63% and 0.54% of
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
- `make signoff` was not run whole from a clean checkout in this round: the
  partition (p11) and the top (t19) were signed off on their databases from
  the committed scripts, one level at a time. Of the project's own checks,
  clock slew and flat timing were run on t19; the shift simulation, the
  targets check and the views were not.