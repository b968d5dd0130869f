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

![Top level after routing, run t13](runs/top_final.png)

*Top level after routing and fill (run t13): the four partitions (grey) above
the spine, the event SRAMs at its centre with the event ring (purple), the
lane counters (olive), the descriptor registers in columns at the west edge
and the egress registers at the east edge (cyan).*

**Status: not signed off.** Both levels are at full size and routed to GDS.
The partition signs off (SIGNOFF PASS, run p11) in function, shift and
capture, with power and IR for the attack workload and the shift phase, and
its own clock slew, shift-slot IR and timing-view checks pass at SS and FF.
Run p11 differs from p10 only in the SRAM clock taps, which now aim at the
mean of all their registers (+19.8 ps setup and +6.9 ps hold, against +10.6
and +5.7 ps). The last routed top is run t13
(with p10's views): it routes without violation and passes DRC, LVS, IR,
crossings, equivalence and the function checks, but misses setup by 19.2 ps
on one endpoint, hold by up to 58.5 ps at FF, data slew on 29 pins, port skew
by 0.7 ps and clock slew. The rounds after it (runs t15 and t16,
`runs/closure_t15.rst`) rebuilt the top's clock network after the tree
builder and kept the event SRAMs' columns free of cells, which ended the
global router's detours across the spine, but the new tree leaves about 250
ps of spread within group 4's registers: the top holds about 9,000 hold
buffers (6,005 after the tree, about 3,000 more at global routing), repair
stops at -120.8 ps on the egress FIFOs' inputs, global routing then
overflows at the west edge, and no top after t13 has been routed. Every miss is listed below and in `signoff/pending` with its
figure and cause.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1,120 ps, 34 ps setup uncertainty, 5% OCV | partition +19.8 ps signed off; top -19.2 ps signed off (1 of 9,571 endpoints) | p11 at 8702de8, t13 at 2c43752 |
| hold, slow and fast corners | no violation | partition +6.9 ps at FF (signed off); top -37.6 ps at FF in function mode (72 endpoints), -58.5 ps in shift and capture (159 and 163) | p11, t13 |
| throughput | 2,380.8 Mpps | 2,380.95 Mpps (testbench run `attack`) | f1 at 222531b |
| latency, west to east port | at most 12 cycles | 9 to 11 cycles (every testbench run) | f1 |
| SLVT share | at most 25% of cells | partition 17.4%, top 9.3% after global routing | p11, t13 |
| partition utilization, aspect | 52%, at most 1.3:1 | 16,182 um2 outline (goal at most 16,200), 1.25:1 | p11 |
| top outline | at most 98,600 um2 | 97,954 um2, channels 8.75 um | t13 |
| scan chains | at most 256 flops, inside one group | 88 chains, longest 185 | t13 |
| IR drop, partition, function | 0.5% (its share of 2.4%) | signed off (15.00 mW, SRAMs at the specification's figures) | p11 |
| IR drop, partition, shift slot | 0.5% | 0.067% over the shift phase (2.84 mW), at most 0.33% in a 2 ns slot (five times the phase) | p11 |
| IR drop, top | 1.9% | 1.27% signed off at 70.4 mW (each partition at 15.02 mW) | t13 |
| clock slew | 60 ps | partition 49.4 ps at SS, 31.2 ps at FF (p11); top 199.0 ps at SS on the root net of group 4's tree (105 pins over), the partitions' clock pins within the limit | p11, t13 |
| DRC and LVS | clean | both levels clean (no marker beyond a stock block's): the partition in p11, the top judged on its GDS with p10's partition | p11, t13 |
| size | about 21,000 a partition, 17,000 top | 17,424 cells a partition (p10 and p11) and 27,437 at the top after global routing, 97,133 in the block against about 101,000; hold buffers 1,641 a partition and 4,978 at the top (4,557 and 7,965 before); run t16's tree stage has 6,005 of its 29,184 cells as hold buffers | p10, t13, t16 |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition SIGNOFF PASS (28 checks, the shift-slot IR by the own check); top FAIL (slack, electrical, clocks) | p11, t13 |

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
`runs/closure.rst` (runs up to t14) and `runs/closure_t15.rst` (t15, t16).

- Top setup: -19.2 ps on one event ring path (`u_event_ring.rr[2]` to
  `ram_write_data[33]`, run t13). The descriptor inputs, which missed by 36
  ps in run t9, meet timing with their registers fixed at the west edge.
- Top hold at FF in function mode: -37.6 ps on 72 paths from `scan_in[85]`
  and `scan_in[86]` into group 4 chains in the lane counters (run t13), whose
  gated branches take the clock later than the mean arrival that the test
  ports' budget counts from. The global routing stage now repairs
  `scan_in`'s hold 60 ps ahead of its reference.
- Top hold at FF in shift and capture: -58.5 ps on paths from the APB-side
  `target_request` registers into the core's `event_enable` registers (run
  t13). In test mode the APB side takes group 4's clock through the clock
  multiplexer, from a leaf net 200 ps at FF ahead of the core registers on
  run t16's tree. Defining that clock for the flow's hold repair failed (the
  flow times it with the fast corner's delays at the slow corner; run t16),
  so these paths go to the hold ECO on the routed top
  (`flow/scripts/eco_hold.tcl`, from sign-off's own slacks), which routed
  757 buffers on a copy of t13 without violation but has not yet been signed
  off. The cause, the tap's place on the tree, is not yet mended.
- Top clock tree (run t16): group 4's registers spread over about 250 ps at
  SS on each side of its clock gates (ungated 868.9 to 1,102.1 ps, gated
  875.8 to 1,165.0 ps), so the top holds 6,005 hold buffers after the tree
  (4,978 after global routing in t13), global routing adds about 3,000, and
  repair stops at -120.8 ps on 107 endpoints at the egress FIFOs' inputs,
  which it cannot delay without breaking their setup. Routed again after that
  repair, 389 gcells within 20 um of the west edge, where the descriptor
  ports' hold buffers stand, are over capacity.
- Top slew: 29 data pins over 320 ps at SS (worst 395.7 ps) after detailed
  routing; clock slew 199.0 ps at SS on the net from group 4's gate to the
  root of its tree (105 pins over 60 ps in all) and 114.8 ps at TT on 8
  event ring registers.
- Flat timing at FF: hold from partitions 1 and 2 into the top misses by 0.3
  and 3.0 ps, since the top's registers take the edge 40 to 60 ps after the
  partitions' there (the table in the specification, section Clocking).
- Top port skew: 56.7 ps against 56 ps at SS, the egress FIFO registers on
  group 4's ungated branch. A trial that delayed their clock (run t14) broke
  global routing and was dropped.
- Shift-slot IR at the partition: `signoff` ties power to whole cycles of
  the mode's clock, and the partition's group clock in shift pulses every 10
  ns, so it can't judge the 2 ns slot; `checks/shift_ir.py` bounds it by five
  times the shift phase's drop (0.33% of 0.5%, run p11). The top's slots are
  whole cycles of its 2 ns test clock and `signoff` judges them (on run t13's
  database 1.59% and 0.54% of 1.9%).
- Mutants at the top: sign-off's draw catches 27 of 30 with its bench list.
  The testbench run `stagger` catches group gate 3's enable stuck at 1 and
  `!test_mode` stuck at 1 in the group enables (run f2, and `make
  stagger-catches` in CI), but it assumes flops that load D in shift, so it
  can't run on sign-off's scan netlists and stays out of sign-off's bench
  list. The event SRAM's write clock inverted cannot be seen at any port in
  zero-delay RTL; the argument is in `runs/function_checks.rst`.
- The SRAM clock taps (`flow/scripts/macro_clock.tcl`) aimed at the mean
  clock arrival of a few of their registers, since the mean matched names
  between the database and the timer and missed every escaped bracket (98 of
  the partition's 2,478 registers, 26 of the top's 4,355). The partition's
  taps are mended in run p11; the top's tree has not been built again since.
- The SEC-DED position table is written out twice (encoder and decoder).
  The RTL is frozen, so it stays until an RTL change is called for.
- `make signoff` was not run whole from a clean checkout in this round: the
  partition (p11) and the top (t13) were signed off and checked on their
  databases from the committed scripts, one level at a time. The top's full
  run judged the test-mode constraints of its commit; its slack, sdc,
  constrained and exceptions checks were run again with the constraints of
  the head, which pass sdc, constrained and exceptions (`runs/closure.rst`).
