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

set fillers {}
foreach cell_name $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_L$} $cell_name _$flavour]
  }
}
remove_fillers
# The global router follows the edits from here (see eco_hold.tcl).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
  }
}

# registers off mixed nets
# A clock net that drives registers and also buffers, gates or blocks is no
# leaf, so its registers were never a clock end of the balance: the ingress
# registers of lanes 0 and 1 hang on such a net beside a repeater, and stood
# 102.5 ps before the mean at SS after a first clock ECO (run t19). Their
# registers move to a leaf buffer of their own at their centre, fed from the
# same net, and become an end.
proc below_clock_root {net root} {
  while {$net ne "NULL"} {
    if {[$net getName] eq [$root getName]} { return 1 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set input [clock_input_pin [$driver getInst]]
    if {$input eq ""} { return 0 }
    set net [$input getNet]
  }
  return 0
}
set root_net [[$block findBTerm clk] getNet]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![below_clock_root $net $root_net]} continue
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {![llength $registers] || !$others} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clkeco_leaf_$split
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
  $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $net
  set leaf_net [odb::dbNet_create $block clknet_$name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr split
}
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

# routing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_clk_drc.rpt -verbose 1
set file [open $::env(REPORTS_DIR)/6_clk_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$markers} {
  utl::error FLW 82 "$markers routing violations remain after the clock ECO, see reports/6_clk_drc.rpt"
}
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
  utl::error FLW 83 "[llength $open] nets without wires after the clock ECO: [lrange $open 0 4]"
}

# fill and results
filler_placement $fillers
check_placement -verbose
global_connect
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $output.v
