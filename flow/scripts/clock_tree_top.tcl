# Clock tree of the top, then setup and hold repair at both corners
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(BUILD_DIR)/3_3_scan.odb
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# port buffers
buffer_ports -inputs -outputs

set block [ord::get_db_block]

# clock pins off the net while the tree is built
# The event SRAMs leave their nets until the register trees stand, as in the
# partition. The test clock select registers only drive the group gates'
# enables, so they belong at the root beside the gates; left on the net, the
# builder balanced them against the gated branches with a chain of 30
# buffers (run t3).
source $::env(FLOW_DIR)/scripts/macro_clock.tcl
set sram_clock_pins [detach_macro_clocks $macros {wclk rclk}]
set select_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $select_registers [$inst getName]]} continue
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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none

# select registers onto the latest group gate clock net
# Register k drives gate k's enable, which the gate's latch must not see change
# before its clock edge, so no register may be clocked ahead of its gate. The
# partitions' gates come about 170 ps after group 4's at FF, and with each
# register on its own gate's net the rotation from register 4 to register 0
# missed hold by 200 ps, more than repair would add (run t8). All five take
# the latest of the gates' nets instead.
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
estimate_parasitics -placement
set latest ""
set latest_arrival -inf
foreach inst [$block getInsts] {
  if {![string match $group_gates [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $inst
  }
}
set latest_net [[$latest findITerm CLK] getNet]
foreach iterm $select_clock_pins {
  $iterm connect $latest_net
}
utl::info FLW 36 [format "%d select registers on %s, beside %s at %.1f ps" [llength $select_clock_pins] \
  [$latest_net getName] [$latest getName] $latest_arrival]

# SRAM clock pins onto the trees, at their registers' arrival
estimate_parasitics -placement
set targets [attach_macro_clocks $sram_clock_pins $macros $sram_clock_buffer $sram_clock_reach \
  $sram_buffer_delay $clock_wire_delay]

# timing on the built tree
report_macro_clocks $sram_clock_pins $targets
foreach partition [get_cells -filter "ref_name == rl_partition"] {
  set pin [get_pins [get_full_name $partition]/clk]
  utl::info FLW 33 [format "%s/clk at %.1f ps" [get_full_name $partition] [get_property $pin arrival_max_rise]]
}
report_clock_skew -setup
report_clock_skew -hold

# repair
repair_design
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
