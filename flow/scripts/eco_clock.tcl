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
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
  }
}

# registers off mixed nets
# The tree stage moves the registers of mixed clock nets onto leaf buffers
# of their own (split_mixed_clock_nets); later repairs can make new ones.
set root_net [[$block findBTerm clk] getNet]
set split [split_mixed_clock_nets $root_net $clock_delay_buffer clkeco_leaf]
utl::info FLW 84 "$split mixed clock nets: their registers on a leaf buffer of their own"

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

# nets that changed: the chains' own and the nets they were cut from
set touched {}
foreach inst [$block getInsts] {
  if {![string match clkeco_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {![string match clknet_clkeco_* [$input getName]]} {
    lappend touched $input
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# placement of the new buffers alone
foreach entry $unchanged {
  [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
foreach entry $unchanged {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# routing, fill and results
eco_finish {} $output "clock ECO"
