# Setup ECO on the routed top, on sign-off's extracted parasitics
#
# Function mode's setup misses at SS on run t19 were the verdict_ready
# inputs into the egress FIFOs, whose hold at FF left no room for delay at
# SS, the event ring's pointer into clock gate enables and the core reset's
# synchroniser. This stage reads sign-off's own parasitics of the clock
# ECO's database (ECO_SIGNOFF, the run of -D final=6_clk) at SS and FF with
# the flow's constraints, and lets the resizer repair setup by cell
# sizing and threshold swaps alone: no buffer is added or removed and no
# pin is swapped, so every net keeps its pins. Cells whose footprint grew
# are legalised alone, the nets on every changed cell are routed again, and
# the hold ECO then reads sign-off's slacks of the result. Writes 6_setup.odb,
# .def and .v beside the input database.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
source $::env(FLOW_DIR)/scripts/clock_network.tcl
source $::env(FLOW_DIR)/scripts/clock_repair.tcl
set input $::env(BUILD_DIR)/6_clk
set output $::env(BUILD_DIR)/6_setup
set signoff_run $::env(ECO_SIGNOFF)

read_db $input.odb
set block [ord::get_db_block]
# The flow constraints are function mode's with test_mode and scan_en free:
# the kit's clock gate arcs hold a condition on the enable that case
# analysis would stop. They also keep group 4's enable from its select
# register, which function mode turns off, so its repairs are wasted but
# harmless.
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# The resizer asks for wire figures even where parasitics were read.
source $platform/setRC.tcl
foreach corner {SS FF} {
  set spef $signoff_run/parasitics/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 90 "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set_dont_use $dont_use_cells

# the egress chains at SS
# The clock ECO's own chains for the egress subtrees (clkeco_fast_*) take
# RVT stages on this extraction until the verdict_ready inputs have
# chain_setup_target ps of setup at SS, while the hold at FF of the paths
# into them with under chain_free_setup ps of setup keeps chain_hold_floor
# ps (tune_fast_chains). The swaps keep every wire, so they
# are not routed again, and the hold ECO reads sign-off's slacks after them.
set chain_setup_target 10
set chain_hold_floor 15
set chain_free_setup 100
set gate4_net [[[$block findInst u_test_clocks.u_group_gate4.u_cell] findITerm GCLK] getNet]
set chain_swaps [tune_fast_chains $gate4_net clkeco_fast $signoff_run $chain_setup_target $chain_hold_floor $chain_free_setup]
utl::info FLW 124 "[llength $chain_swaps] stages of the egress chains to RVT"

eco_begin

# the masters before
set before {}
set unchanged {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
  }
}
report_worst_slack -max
report_tns

# repair by sizing and threshold swaps
# The clock network's cells are firm and stay as they are. The repair aims
# setup_margin (ps) above zero, for the hold ECO's buffers after it.
set setup_margin 10
set clock_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
utl::info FLW 97 "$clock_cells clock cells untouched"
repair_timing -setup -sequence "sizeup,vt_swap" -skip_pin_swap -setup_margin $setup_margin -repair_tns 100 -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
  }
}
report_worst_slack -max
report_tns

# what changed
set changed {}
set grown 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 91 "the setup repair added $name, which this stage does not route"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 92 "the setup repair removed cells, which this stage does not route"
}
utl::info FLW 93 "[llength $changed] cells resized or swapped"

# placement of the changed cells alone
set moved {}
foreach inst $changed {
  dict set moved [$inst getName] 1
}
foreach entry $unchanged {
  lassign $entry inst status
  if {![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $unchanged {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# routing of every net on a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
utl::info FLW 94 "[dict size $touched] nets routed again"
eco_finish [dict keys $touched] $output "setup ECO"
