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

# the builder's balance, as the platform's clock figures estimate it
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set leaf_pins [clock_leaf_pins $blocks]
set balanced [clock_leaf_arrivals $leaf_pins]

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
foreach pair $copies {
  lassign $pair copy original
  if {[dict exists $balanced $original]} {
    dict set balanced $copy [dict get $balanced $original]
  }
}
utl::info FLW 52 "[llength $copies] leaf buffers copied for their far registers"
set leaf_pins [clock_leaf_pins $blocks]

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

# the builder's balance again
# The repeaters change each leaf's arrival by its own amount, and a trial put
# the ingress registers 100 ps behind the counters. Every leaf buffer and
# block clock pin that gained less than most gets delay buffers in front of
# it, so that the leaves keep the builder's balance.
set repeated [clock_leaf_arrivals $leaf_pins]
set added [restore_clock_balance $balanced $repeated $clock_delay_buffer $clock_delay_step \
  $clock_balance_percentile $clock_balance_tolerance clkbal]
utl::info FLW 48 "$added delay buffers restore the builder's balance"
set restored [clock_leaf_arrivals $leaf_pins]
set errors {}
dict for {name arrival} $restored {
  if {[dict exists $balanced $name]} {
    lappend errors [expr {$arrival - [dict get $balanced $name]}]
  }
}
set errors [lsort -real $errors]
utl::info FLW 49 [format "clock ends now %.1f to %.1f ps from the builder's arrivals" [lindex $errors 0] [lindex $errors end]]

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
repair_design -slew_margin $slew_margin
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
