# Clock balance ECO on the routed top, on sign-off's extracted parasitics
#
# The tree stage balances the clock ends with the placement's estimate of the
# wires, which on run t17 put the leaves at the east and west edges 50 to 74
# ps later than sign-off's extraction and repeater chains at the spine's
# centre up to 48 ps earlier (runs/closure_t17.rst), so that the ingress
# registers came 125 ps before the mean clock arrival at SS. This stage reads
# sign-off's own parasitics of the routed database (ECO_SIGNOFF, the run of
# -D final=6_final), brings every clock end earlier than the target by BUFx4
# chains as the tree stage does, places the new buffers alone and routes the
# nets that changed. Writes 6_clk.odb, .def and .v beside the final database.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/macro_clock.tcl
source $::env(FLOW_DIR)/scripts/clock_network.tcl
source $::env(FLOW_DIR)/scripts/clock_repair.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set final $::env(BUILD_DIR)/6_final
set output $::env(BUILD_DIR)/6_clk
set signoff_run $::env(ECO_SIGNOFF)

read_db $final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
foreach corner {SS FF} {
  set spef $signoff_run/parasitics/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 80 "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}

eco_begin
set touched {}

# registers off mixed nets
# The tree stage moves the registers of mixed clock nets onto leaf buffers
# of their own (split_mixed_clock_nets); later repairs can make new ones.
set root_net [[$block findBTerm clk] getNet]
set split [split_mixed_clock_nets $root_net $clock_delay_buffer clkeco_leaf]
utl::info FLW 84 "$split mixed clock nets: their registers on a leaf buffer of their own"

# clock nets with slow edges
# Run t20's sign-off read 103.9 ps of clock slew at TT on the 8 registers of
# one BUFx8 leaf that stood 48 um west and 34 um east of it, under the tree
# stage's reach for a far register's own leaf. On the extraction, every
# clock net whose loads see more than clock_slew_split ps at SS takes a copy
# of its driver for each group of its loads (split_slow_clock_nets), before
# the balance measures the ends.
# New and changed nets take 0.29 fF of wire a micron until they are extracted
# (run t20's extraction: 28.0 fF on the 97 um net from clkrep_359_1 to
# clkrep_359_2).
set clock_slew_split 50
set wire_cap 0.29
lassign [split_slow_clock_nets $root_net $clock_slew_split 0.8 $wire_cap clkeco_split] split_nets upsized
utl::info FLW 105 "[llength $split_nets] clock nets split or changed and [llength $upsized] drivers made stronger for their slew"
lappend touched {*}$split_nets

# the balance on the extracted wires
# balance_clock_ends estimates the wires from the placement first; here the
# extraction that was read stands, so that estimate is skipped while it runs.
set insertion {}
foreach view $blocks {
  dict set insertion $view [view_insertion_delay $::env(BUILD_ROOT)/$view/$view.SS.lib]
}
rename estimate_parasitics ::estimate_parasitics_placement
proc estimate_parasitics {args} {}
lassign [balance_clock_ends $root_net $insertion $clock_delay_buffer $clock_delay_step \
  $clock_balance_percentile $clock_balance_tolerance clkeco] target added
rename estimate_parasitics {}
rename ::estimate_parasitics_placement estimate_parasitics
utl::info FLW 81 [format "%d delay buffers bring the extracted clock ends to %.1f ps" $added $target]

# straight feeds for subtrees late at FF
# The builder's trunk to the east edge runs up and down the spine's centre
# first (straighten_late_subtrees); the subtrees whose ends all stand late
# at FF get straight chains, and RVT delay ahead of them for the time that
# saves at SS.
lassign [straighten_late_subtrees $root_net $clock_balance_tolerance 8 $clock_repeater_reach $wire_cap \
  BUFx4_ASAP7_75t_R clkeco_straight] straightened straight_out straight_in straight_nets
utl::info FLW 114 "$straightened subtrees late at FF made straight: $straight_out chain buffers out, $straight_in RVT delay buffers in"
lappend touched {*}$straight_nets

# the fast corner's balance of ungated ends
# Ungated leaves late at FF take RVT cells in their own part of the path and
# give back the SS delay that adds from the balance's delay buffers there
# (refine_fast_corner).
lassign [refine_fast_corner $root_net $target $clock_balance_tolerance 8 {clkeco clkbal clkbal1 clkbal2}] \
  refined swapped removed refine_nets
utl::info FLW 109 "$refined leaves late at FF: $swapped cells to RVT, $removed delay buffers out"
lappend touched {*}$refine_nets

# the egress registers early at FF
# The verdict_ready inputs' hold at FF and setup at SS share one window,
# which shrinks by every ps that their capture registers stand late at FF,
# and data delay pays 2.0 to 2.6 ps at SS for each ps at FF (runs t21 to
# t23). The egress subtrees leave their path up the spine's centre and take
# a chain of their own from group 4's gate that keeps their SS arrival and
# comes fast_capture_advance ps earlier at FF (advance_fast_corner). Nothing
# else that they launch into stands near the hold limit at FF: the verdict
# outputs held 56.9 ps and every path to another register 108.9 ps in run
# t23, and the hold ECO answers for the scan hops.
set fast_capture_registers {u_egress.*}
set fast_capture_advance 35
set gate4_net [[[$block findInst u_test_clocks.u_group_gate4.u_cell] findITerm GCLK] getNet]
lassign [advance_fast_corner $gate4_net $fast_capture_registers $fast_capture_advance $clock_repeater_reach \
  $wire_cap BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL clkeco_fast] fast_groups fast_added fast_nets
utl::info FLW 120 "$fast_groups groups of egress subtrees on chains of their own: $fast_added buffers"
lappend touched {*}$fast_nets

# the core reset's synchroniser ahead of the target
# Its last stage drives the synchronous reset of about 2,000 registers over
# the whole top through a buffer tree that took 921 ps at SS to the send_*
# registers (run t20), which missed setup by 12.8 ps with the synchroniser
# 25 ps after the median clock arrival. Its two registers take their clock
# reset_advance ps before the target from a net of their own clock path, after
# the balance so that nothing brings them back. They are no scan flops and
# their input is the asynchronous rst_n, so only their own loads see the
# earlier edge, and the hold ECO answers for the short ones.
set reset_advance 60
lappend touched {*}[advance_registers {u_core_reset_sync.stage*} $target $reset_advance \
  $clock_delay_buffer $sram_buffer_delay $clock_wire_delay clkeco_adv]

# nets that changed: the chains' own and the nets they were cut from
foreach inst [$block getInsts] {
  if {![string match clkeco_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {![string match clknet_clkeco_* [$input getName]]} {
    lappend touched [$input getName]
  }
}
set touched [lsort -unique $touched]

# placement of the new buffers alone
# The drivers made stronger are legalised with the new buffers.
set resized {}
foreach name $upsized {
  dict set resized $name 1
}
set unchanged {}
foreach inst [$block getInsts] {
  if {![string match clkeco_* [$inst getName]] && ![dict exists $resized [$inst getName]] &&
      [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
  }
}
foreach entry $unchanged {
  [lindex $entry 0] setPlacementStatus LOCKED
}
# the placer leaves firm cells where they are
foreach name $upsized {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach entry $unchanged {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach name $upsized {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement -verbose

# routing, fill and results
eco_finish $touched $output "clock ECO"
