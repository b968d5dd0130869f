# Clock tree of the top, then setup and hold repair at both corners
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(BUILD_DIR)/3_3_scan.odb
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl
# Clock wires are estimated at the platform's clock figures (51 ohm/um): at
# M5's (19 ohm/um) the builder left bare wires of 100 to 150 um that
# sign-off's extraction read at up to 199 ps of slew at SS (run t13), where
# the platform's figures give 201 ps at the same pin.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# port buffers
buffer_ports -inputs -outputs

set block [ord::get_db_block]

# group 4's gate
# Group 4's gate goes to the centre of the registers that it clocks, so that
# the top's tree starts in its middle. The partitions' gates stand at their
# clk pins from the floorplan.
set gate4 [$block findInst u_test_clocks.u_group_gate4.u_cell]
# Group 4's gate drives the root of a tree for 823 clock pins, and as ICGx4 it
# left 102 ps of slew at its output after global routing (run t12).
$gate4 swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set sum_x 0
set sum_y 0
set sinks 0
foreach iterm [[[$gate4 findITerm GCLK] getNet] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set location [[$iterm getInst] getLocation]
  incr sum_x [lindex $location 0]
  incr sum_y [lindex $location 1]
  incr sinks
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]
$gate4 setLocation $centre_x $centre_y
$gate4 setPlacementStatus PLACED
detailed_placement
$gate4 setPlacementStatus FIRM
set micron [$block getDbUnitsPerMicron]
lassign [$gate4 getLocation] gate_x gate_y
utl::info FLW 37 [format "group 4 gate at %.1f %.1f um, %.1f um from the centre of its %d clock pins" \
  [expr {double($gate_x) / $micron}] [expr {double($gate_y) / $micron}] \
  [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / double($micron)}] $sinks]

# the functional clock gates
# The top's 103 functional clock gates come from synthesis as ICGx1, and
# group 4's reached 174 ps of slew at their outputs at SS in the project's
# clock slew check (run t19). They take the kit's ICGx2, as the partition's do.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 89 "$swapped clock gates take [$gate_master getName]"

set select_registers {}
foreach inst [$block getInsts] {
  if {[regexp {group_select\\?\[[0-4]} [$inst getName]]} {
    lappend select_registers $inst
  }
}
if {[llength $select_registers] != 5} {
  utl::error FLW 39 "[llength $select_registers] select registers, not 5"
}

# clock pins off the net while the tree is built
# The event SRAMs leave their nets until the register trees stand, as in the
# partition. The select registers only drive the group gates' enables, and
# left on the net the builder balanced them against the gated branches with a
# chain of 30 buffers (run t3).
source $::env(FLOW_DIR)/scripts/macro_clock.tcl
source $::env(FLOW_DIR)/scripts/clock_network.tcl
set sram_clock_pins [detach_macro_clocks $macros {wclk rclk}]
# The APB side's clock mux takes group 4's clock in test mode. Left on the
# net, the builder made it a sink of an early leaf, 200 ps at FF ahead of the
# core's registers, and the APB registers behind it missed hold into the core
# in shift and capture (run t13). Its pin leaves the net until the tree
# stands, and goes back on at the arrival that brings the APB registers level
# with the core's.
set apb_clock_net [$block findNet apb_clk]
set test_clock_mux [[lindex [lmap iterm [$apb_clock_net getITerms] \
  {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
set gate4_net [[$gate4 findITerm GCLK] getNet]
# The mux is two gates after synthesis (an AND of the test clock with
# test_mode into an AO21), so its test input is the gate on group 4's net
# that drives the output's cell or the output itself.
set test_clock_pin ""
foreach iterm [$gate4_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[$output getNet] eq $apb_clock_net} { set test_clock_pin $iterm }
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] eq $test_clock_mux} { set test_clock_pin $iterm }
    }
  }
}
if {$test_clock_pin eq ""} {
  utl::error FLW 59 "no gate of the clock mux [$test_clock_mux getName] on [$gate4_net getName]"
}
utl::info FLW 61 "clock mux input [[$test_clock_pin getInst] getName]/[[$test_clock_pin getMTerm] getName] off the tree"
$test_clock_pin disconnect
set select_clock_pins {}
foreach inst $select_registers {
  set iterm [$inst findITerm CLK]
  lappend select_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 35 "[llength $select_clock_pins] select registers and [llength $sram_clock_pins] SRAM clock pins off the tree"

# tree
# Each partition hangs alone on its group gate. The builder takes the
# partition's insertion delay from the clock-tree arcs of its timing view and
# balances the gates' branches against group 4, which clocks the top's own
# registers.
# The builder characterises its wire segments up to the buffers' Liberty
# slew (320 ps) unless told otherwise, and buffers its trunks every
# clock_buffer_distance. Without its own repair of long clock nets, the
# repeaters below took the tree's mean arrival from 977 to 1,171 ps in a
# trial, at the platform's figures.
configure_cts_characterization -max_slew $cts_max_slew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_buffer_distance \
  -distance_between_buffers $clock_buffer_distance -branching_point_buffers_distance $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc

# group 4's gate straight from the clock root
# The builder balanced group 4's gate against the partitions' gates on one
# trunk, which brought it the clock at 300 ps at SS although it stands 55 um
# from the clk port (run t17's first tree), and group 4's own tree is the
# deepest of the five. 5% OCV on the clock paths that two registers don't
# share, and on the whole path of the ports' reference register, grows with
# that depth: the verdict_ready inputs then needed more hold delay than
# their setup budget leaves. Group 4's gate now takes the clock from the
# port's first buffer, and the partitions' branches are delayed to it by the
# balance below. The trunk branch that led to it goes.
hang_from_clock_root [$gate4 findITerm CLK] clk $clock_root_buffer $clock_repeater_reach clkroot4
utl::info FLW 68 "[remove_unloaded_clock_buffers] trunk buffers without loads removed"
# The builder had delayed the partitions' branches to group 4's old arrival
# (their gates at 780 to 880 ps at SS once group 4's gate took the root), so
# its delay buffers go, and the balance below sets every branch again.
utl::info FLW 69 "[remove_builder_delay_buffers] of the builder's delay buffers removed"

# group 4's clock gates on its register tree
rehang_clock_gates $gate4_net $clock_delay_buffer $sram_clock_reach $sram_buffer_delay $clock_wire_delay clkgate
detailed_placement

# leaf buffers at the centre of their registers
# The builder left some leaf buffers at one end of their cluster, such as one
# at the end of a 52 um row of egress registers in a trial, which the
# repeaters below would then have had to mend register by register.
utl::info FLW 45 "[centre_leaf_buffers] leaf buffers moved to the centre of their registers"

# leaves split where their registers spread
# The builder's clusters keep no bound on their diameter: the ingress
# registers, one to a column along the west edge, made leaves 80 um tall. A
# leaf's registers farther than clock_register_reach from its buffer take a
# copy of the buffer at their centre, at the same depth of the tree.
set copies [split_far_registers $clock_register_reach clkleaf]
utl::info FLW 52 "[llength $copies] leaf buffers copied for their far registers"

# repeaters on the clock network's long wires
# The wire from group 4's gate to the root of its gated branches (134 um in
# run t13), the trunk wires to the partitions' gates and the clock ports'
# nets (pclk reached the clock mux with 112 ps of slew) are not the builder's
# segments, and the builder also leaves the last level of its trunks
# unbuffered, with leaf buffers up to 135 um from the buffer that drives them
# (245 ps of slew at SS at the platform's figures in a trial). Every net of
# the clock network, and every net that a combinational cell drives from
# one, gets repeaters to its buffers, gates and blocks where one of them is
# farther than clock_repeater_reach from the driver, the same number to
# each, which keeps the builder's balance (a trial that repeated each load
# by its own distance put the ingress registers 100 ps behind the counters).
# A leaf's registers stand round its buffer, and only those farther than
# clock_register_reach get repeaters.
set repeated 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set clock_net [expr {[$net getSigType] eq "CLOCK"}]
  if {$driver eq ""} {
    # the clock ports' nets
    if {!$clock_net || ![llength [$net getBTerms]]} continue
  } elseif {!$clock_net && ![[[$driver getInst] getMaster] isSequential]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
  }
  if {$clock_net} {
    incr repeated [repeat_far_clock_loads $net $clock_root_buffer $clock_repeater_reach \
      $clock_register_reach clkrep_$repeated]
  }
}
utl::info FLW 44 "$repeated repeaters on the clock network's long wires"
# Repeaters on the straight line to a far load can land on a partition or an
# SRAM's column, and legalising them later moved clock buffers up to 141.6
# um and some ends 120 ps from the balance below (a trial of run t17), so the
# network is legalised before each balance is measured.
detailed_placement

# registers off mixed nets
# The repeaters and the gates' taps leave registers on nets that also drive
# buffers, gates or partitions, which the balance below does not count as
# ends. Until run t19 the clock ECO split them off after routing and
# balanced them with no extracted wires for the new nets, and the egress
# registers of lane 7 on such a leaf stood 55 ps before the mean at SS. They
# move to leaf buffers of their own here, before the balance.
utl::info FLW 98 "[split_mixed_clock_nets [[$block findBTerm clk] getNet] $clock_delay_buffer clkleafm] mixed clock nets: their registers on a leaf buffer of their own"
detailed_placement

# one arrival for every clock end
# The builder left group 4's registers spread over about 250 ps at SS (run
# t16: ungated 864.8 to 1,156.5 ps, gated 909.4 to 1,081.8 ps right after
# it), and hold repair then buffered every path from an early register into
# a late one (6,005 hold buffers after the tree). Restoring the builder's
# own balance after the repeaters kept that spread, and balancing group 4's
# leaves alone moved them 150 ps late against the partitions and the ports
# (a trial on t16's placement). Every leaf of group 4 and every partition
# (its clk pin plus its view's insertion delay) now comes to one target,
# with the delay put as high in the tree as the ends below allow. The
# buffers' own loads move the arrivals a little, so two more rounds aim at
# the same target.
set root_net [[$block findBTerm clk] getNet]
set insertion {}
foreach view $blocks {
  dict set insertion $view [view_insertion_delay $::env(BUILD_ROOT)/$view/$view.SS.lib]
  utl::info FLW 58 [format "%s view: insertion delay %.1f ps at SS" $view [dict get $insertion $view]]
}
lassign [balance_clock_ends $root_net $insertion $clock_delay_buffer $clock_delay_step \
  $clock_balance_percentile $clock_balance_tolerance clkbal] clock_target added
detailed_placement
# The ends later than the target take an earlier net, and the rounds below
# bring them back to it.
utl::info FLW 72 "[advance_late_subtrees $root_net $clock_target $clock_balance_tolerance $clock_wire_delay \
  $clock_repeater_reach] late subtrees onto earlier nets"
detailed_placement
for {set round 1} {$round <= 2} {incr round} {
  lassign [balance_clock_ends $root_net $insertion $clock_delay_buffer $clock_delay_step \
    $clock_balance_percentile $clock_balance_tolerance clkbal${round} $clock_target] - more
  detailed_placement
  incr added $more
}
utl::info FLW 48 [format "%d delay buffers bring the clock ends to %.1f ps" $added $clock_target]
balance_clock_ends $root_net $insertion $clock_delay_buffer $clock_delay_step \
  $clock_balance_percentile 1e9 clkcheck $clock_target

# select registers on the latest gate's trunk net
# Register k drives gate k's enable, which the gate's latch takes while its
# clock is low, so no register may launch before its gate's clock edge. The
# trunk brings group 4's gate about 300 ps ahead of the partitions' gates (run
# t10), and with each register on its own gate's net the rotation from
# register 4 to register 0 would need that much hold delay. All five registers
# therefore take the trunk net of the latest gate's clock pin and stand beside
# that gate, and the rotation has no skew.
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
estimate_parasitics -placement
set latest ""
set latest_arrival -inf
foreach gate [get_cells u_test_clocks.u_group_gate*.u_cell] {
  set arrival [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest [$block findInst [get_full_name $gate]]
  }
}
set latest_net [[$latest findITerm CLK] getNet]
lassign [$latest getLocation] gate_x gate_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach iterm $select_clock_pins {
  set inst [$iterm getInst]
  $iterm connect $latest_net
  $inst setLocation [expr {$gate_x - 3 * $micron}] [expr {$gate_y - ($offset + 1) * $row_height}]
  $inst setPlacementStatus PLACED
  incr offset
}
utl::info FLW 36 [format "5 select registers on %s, beside %s at %.1f ps" [$latest_net getName] \
  [$latest getName] $latest_arrival]
read_sdc constraints/$level.flow.sdc

# SRAM clock pins onto the trees, at their registers' arrival
estimate_parasitics -placement
set targets [attach_macro_clocks $sram_clock_pins $macros $sram_clock_buffer $sram_clock_reach \
  $sram_buffer_delay $clock_wire_delay]

# the clock mux's test input
# The delay behind the mux is the APB registers' median arrival on pclk
# less the mux output's, plus one gate's delay for the mux's AND gate. With
# test_mode free, its input's data arrival runs through the mux into the
# APB registers' clock pins (about 2 ns), so it is held at 0 for this.
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
set mux_output [lindex [lmap iterm [$test_clock_mux getITerms] \
  {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set mux_output_arrival [get_property [get_pins [$test_clock_mux getName]/[[$mux_output getMTerm] getName]] arrival_max_rise]
set apb_arrivals [register_arrivals $apb_clock_net $macros]
set apb_median [lindex $apb_arrivals [expr {[llength $apb_arrivals] / 2}]]
set delay_behind [expr {$apb_median - $mux_output_arrival + $sram_buffer_delay}]
utl::info FLW 60 [format "%d APB registers at %.1f to %.1f ps on pclk (median %.1f), %.1f ps behind the clock mux's output" \
  [llength $apb_arrivals] [lindex $apb_arrivals 0] [lindex $apb_arrivals end] $apb_median \
  [expr {$apb_median - $mux_output_arrival}]]
unset_case_analysis [get_ports test_mode]
attach_test_clock $test_clock_pin $gate4_net $clock_target $delay_behind $clock_delay_buffer \
  $sram_clock_reach $sram_buffer_delay $clock_wire_delay $clock_delay_step clkbuf_test
read_sdc constraints/$level.flow.sdc

# the clock network stays where it was balanced
# Legalising the hold buffers moved clock buffers that stood in their way,
# and the ends spread from 1,164 to 1,275 ps to 1,046 to 1,225 ps (a trial
# of run t17). Every buffer and gate that drives a clock net is now firm, so
# that later legalisation places other cells round it.
detailed_placement
set firm 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr firm
    }
  }
}
utl::info FLW 63 "$firm clock buffers and gates firm"

# timing on the built tree
report_macro_clocks $sram_clock_pins $targets
foreach partition [get_cells -filter "ref_name == rl_partition"] {
  set pin [get_pins [get_full_name $partition]/clk]
  utl::info FLW 33 [format "%s/clk at %.1f ps" [get_full_name $partition] [get_property $pin arrival_max_rise]]
}
foreach gate [get_cells u_test_clocks.u_group_gate*.u_cell] {
  utl::info FLW 38 [format "%s/CLK at %.1f ps" [get_full_name $gate] [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]]
}
report_clock_skew -setup
report_clock_skew -hold

# repair
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set stage 4_cts
source $::env(FLOW_DIR)/scripts/timing_report.tcl

write_db $::env(BUILD_DIR)/4_cts.odb
