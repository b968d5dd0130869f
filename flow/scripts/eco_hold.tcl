# Hold ECO on the routed top, from a sign-off run's own endpoint slacks
#
# Reads every mode's and corner's endpoint table (timing/MODE/CORNER/sta.tsv)
# of the sign-off run in ECO_SIGNOFF, and for each endpoint whose hold slack
# anywhere is under ECO_HOLD_TARGET (ps) puts chains of delay buffers on its
# shortest path, at the input pins where the setup slack at SS leaves room
# for them (the flow's timer on sign-off's parasitics finds the path and
# the slacks). Only the new buffers are placed; the nets whose pins changed
# lose their wires and are routed again with the rest left as they are.
# Writes ECO_OUTPUT (6_eco unless named) as .odb, .def, .v and .spef beside
# the input database.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
# ECO_INPUT names the routed database it starts from (6_final, or the first
# hold ECO's 6_eco).
set final $::env(BUILD_DIR)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
# ECO_OUTPUT names the database it writes (6_eco, or 6_eco2 for the pass
# on the first one's result).
set eco $::env(BUILD_DIR)/[expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_eco"}]
# New cells and nets take the pass's name (eco for 6_eco, eco2 for 6_eco2),
# so that a later pass never reuses a name of an earlier one.
regsub {^[0-9]+_} [file tail $eco] {} pass
set signoff_run $::env(ECO_SIGNOFF)
set target $::env(ECO_HOLD_TARGET)
# The chains are of BUFx2 (R), about 9 ps a stage at FF beside the pin, and
# 10 ps of setup slack at SS must stay. A stage was taken at 16 ps at SS
# until run t20, whose first hold ECO then cost the endpoints 2.0 ps of setup
# at SS for each ps of hold gained at FF (median of 1,317 endpoints, 2.4 at
# the 90th percentile) and up to 31 ps a stage at SS among the egress
# registers, where the legaliser puts the buffers further away: 28 endpoints
# fell below zero, the worst from +61.5 to -30.9 ps. A stage now counts 32 ps
# at SS.
set cell BUFx2_ASAP7_75t_R
set step_slow 32.0
set setup_room 10.0
# Where RVT stages don't fit, SLVT BUFx4 stages go in. Run t21's 3,039 ECO
# buffers on sign-off's parasitics took 11.4 ps at FF and 29.5 ps at SS
# (medians, 42.9 ps at the 90th percentile), and BUFx4 SLVT cells in their
# place 12.7 ps and 25.8 ps (35.4 ps), so an SLVT stage counts as an RVT one
# at FF and 28 ps at SS.
set fast_cell BUFx4_ASAP7_75t_SL
set fast_step_slow 28.0
# An SLVT stage gives 1.28 RVT stages' delay at FF (11.5 ps against 9 ps,
# under the 12.5 ps that nine in ten of them took).
set fast_worth 1.28
# A miss is counted in stages of its own corner: 9 ps at FF, 14 at TT and
# 24 at SS. Run t21's first pass counted every miss at 9 ps a stage, put
# about 16 stages in front of inputs that missed hold by 129 ps at SS in
# capture, and left those inputs' capture setup at -98 ps.
set hold_steps {FF 9.0 TT 14.0 SS 24.0}

read_db $final.odb
set block [ord::get_db_block]

# endpoint slacks
# A row: slack, min or max, check, ..., slack in ns, endpoint pin, startpoint.
# Hold from a partition's pin counts ECO_BOUNDARY_MARGIN ps less: sign-off
# times the partitions by their views, and the flat timing of both levels'
# netlists read 8.1 ps less hold at FF from u_partition2/event_rate[17] into
# the event ring than sign-off did in run t25.
set boundary_margin [expr {[info exists ::env(ECO_BOUNDARY_MARGIN)] ? $::env(ECO_BOUNDARY_MARGIN) : 0}]
set boundary_endpoints {}
set hold {}
set hold_corners {}
set setup {}
set setup_start {}
set setup_test {}
set tables [glob -nocomplain $signoff_run/timing/*/*/sta.tsv]
if {[llength $tables] == 0} {
  utl::error FLW 60 "no endpoint table in $signoff_run/timing"
}
foreach table $tables {
  set corner [file tail [file dirname $table]]
  set mode [file tail [file dirname [file dirname $table]]]
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} continue
    set check [lindex $fields 2]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    set pin [lindex $fields 5]
    if {$check eq "hold" && [string match u_partition*/* [lindex $fields 6]]} {
      set slack [expr {$slack - $boundary_margin}]
      dict set boundary_endpoints $pin 1
    }
    if {$check eq "hold"} {
      if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
        dict set hold $pin $slack
      }
      if {![dict exists $hold_corners $pin $corner] || $slack < [dict get $hold_corners $pin $corner]} {
        dict set hold_corners $pin $corner $slack
      }
    } elseif {$check eq "setup" && $corner eq "SS"} {
      if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
        dict set setup $pin $slack
        dict set setup_start $pin [lindex $fields 6]
      }
      if {$mode ne "func" && (![dict exists $setup_test $pin] || $slack < [dict get $setup_test $pin])} {
        dict set setup_test $pin $slack
      }
    }
  }
  close $file
}
utl::info FLW 61 "[llength $tables] endpoint tables, [dict size $hold] hold endpoints, [dict size $boundary_endpoints] from partitions at $boundary_margin ps of margin"

# the flow's timer on sign-off's parasitics
# Sign-off's tables say which endpoints are short of hold and by how much;
# the flow's timer, on sign-off's extraction of the same database with the
# flow constraints (test pins free, so every mode's paths are timed), gives
# each one's shortest path and the setup slack at every pin along it.
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
source $platform/setRC.tcl
foreach corner {SS FF} {
  set spef $signoff_run/parasitics/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 100 "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# setup by threshold swaps (the last pass)
# The clock slew ECO ahead of the last pass mends slow clock nets with local
# repairs, and the clock ends below them move by a few ps (run t28: the event
# ring's hold_valid[2] into the enable of clock gate _34805_ from +2.9 to
# -5.7 ps at SS, as the gate's clock branch lost the far share of its
# driver's loads and came earlier). Where ECO_SETUP_TARGET is given, every
# endpoint under it (ps of setup at SS in sign-off's tables) takes SLVT cells
# on sign-off's worst path to it (through its startpoint, in the flow's
# timer), the slowest stage first, until the flow's timer has gained the
# shortfall on that path or no stage is left. The gain is counted, not the
# flow's slack, since the flow's constraints leave the test pins free and
# time other paths as worst. A swap keeps the cell's footprint and pins, so
# no net is routed again, and the hold repair below times the swapped cells.
proc setup_path_stages {pin_name start} {
  if {[string first / $start] >= 0} {
    set ends [find_timing_paths -through [get_pins $start] -to [get_pins $pin_name] -path_delay max]
  } else {
    set ends [find_timing_paths -from [get_ports $start] -to [get_pins $pin_name] -path_delay max]
  }
  if {![llength $ends]} { return {} }
  # The path end goes stale at the next query of the timer, so its slack
  # and pins are read first.
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set pins [lreverse [[$end path] pins]]
  set stages {}
  set previous ""
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      set previous ""
      continue
    }
    if {[$iterm isInputSignal]} {
      set previous $pin
      continue
    }
    set inst [$iterm getInst]
    if {$previous ne "" && ![[$inst getMaster] isSequential]} {
      set arrival_out [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set arrival_in [expr {max([get_property $previous arrival_max_rise], [get_property $previous arrival_max_fall])}]
      lappend stages [list [expr {$arrival_out - $arrival_in}] [$inst getName]]
    }
    set previous ""
  }
  return [list $slack [lsort -real -decreasing -index 0 $stages]]
}
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set setup_target $::env(ECO_SETUP_TARGET)
  set setup_swaps 0
  dict for {pin slack} $setup {
    if {$slack >= $setup_target} continue
    set start [dict get $setup_start $pin]
    lassign [setup_path_stages $pin $start] first_slack
    if {$first_slack eq ""} {
      utl::warn FLW 144 "$pin: no path from $start in the flow's timer, no swaps"
      continue
    }
    set need [expr {$setup_target - $slack}]
    set swapped {}
    set path_slack $first_slack
    while {$path_slack - $first_slack < $need} {
      lassign [setup_path_stages $pin $start] path_slack stages
      if {$path_slack - $first_slack >= $need} break
      set next ""
      foreach stage $stages {
        set inst [$block findInst [lindex $stage 1]]
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
          set master [[ord::get_db] findMaster $fast]
          if {$master ne "NULL"} {
            set next [list $inst $master]
            break
          }
        }
      }
      if {$next eq ""} break
      lassign $next inst master
      lappend swapped "[$inst getName] [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr setup_swaps
      lassign [setup_path_stages $pin $start] path_slack
    }
    utl::info FLW 142 [format "%s from %s: %.1f ps of setup in sign-off's tables, %.1f ps gained in the flow's timer by %d swaps: %s" \
      $pin $start $slack [expr {$path_slack - $first_slack}] [llength $swapped] [join $swapped {; }]]
  }
  utl::info FLW 143 "$setup_swaps cells to SLVT on paths under $setup_target ps of setup"
}

# The global router follows every edit from here (eco_begin).
eco_begin

# Data nets with slow edges
# Run t21's second hold ECO left 35 loads of one net of the core reset's
# buffer tree (place5314, BUFx10 with 118 loads in a strip of 3.5 by 22 um)
# at up to 339 ps of slew at SS against 320, with 108 ps of delay in its
# wire, and its parent net at 245 ps; the first pass, routed otherwise,
# had passed. Each data net driven by a buffer whose loads see more than
# data_slew_split (ps) at SS on sign-off's parasitics falls into groups, by
# halving the widest along its longer side, as many as the slew is over
# 60% of the limit, and each group takes a copy of the driver at its centre,
# fed from the driver's own input net. The new nets and the changed feeds
# take a lumped wire load of 0.29 fF a micron until they are extracted.
set data_slew_split 230.0
set data_slew_limit 320.0
proc estimate_data_net_load {net} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} return
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  set_load [expr {$length * 0.29}] [get_nets [$net getName]]
}
set split_touched {}
set split_count 0
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0.0
  foreach iterm $loads {
    set slew [get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  if {$worst > $data_slew_split} { lappend slow_nets [list [$net getName] $worst] }
}
foreach entry $slow_nets {
  lassign $entry net_name worst
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set old [$driver getInst]
  set master [$old getMaster]
  set feed [[$old findITerm A] getNet]
  set wanted [expr {min([llength $loads], int(ceil($worst / (0.6 * $data_slew_limit))))}]
  set groups [list $loads]
  while {[llength $groups] < $wanted} {
    set widest -1
    set widest_span -1
    set axis 1
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set xs {}
      set ys {}
      foreach iterm [lindex $groups $g] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength [lindex $groups $g]] > 1 && max($span_x, $span_y) > $widest_span} {
        set widest $g
        set widest_span [expr {max($span_x, $span_y)}]
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
      }
    }
    if {$widest < 0} break
    set sorted [lsort -command [list apply {{axis a b} {
      set pa [lindex [$a getAvgXY] $axis]
      set pb [lindex [$b getAvgXY] $axis]
      expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
    }} $axis] [lindex $groups $widest]]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $widest $widest [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  utl::info FLW 116 [format "%s: %.1f ps of slew on %d loads, %d copies of %s" $net_name $worst [llength $loads] \
    [llength $groups] [$old getName]]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${pass}_split_$split_count
    incr split_count
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $feed
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    estimate_data_net_load $copy_net
  }
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
  }
  odb::dbInst_destroy $old
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  odb::dbNet_destroy $net
  estimate_data_net_load $feed
  lappend split_touched [$feed getName]
}
utl::info FLW 117 "[llength $slow_nets] data nets over $data_slew_split ps of slew split into $split_count copies of their drivers"

# Clock nets with slow edges
# Run t34's extraction read 8 clock pins over the own check's 60 ps at SS
# (worst 68.3 ps) on 3 nets of group 4's tree: two branch nets whose delay
# stages the tree stage's routed balance had taken out after it sized their
# BUFx12 drivers, and group 4's gate's own net, 131 um of wire to 3 loads.
# The tree stage's estimates had missed them: 19 to 37 ps on the placement's,
# and a global route of the same tree read the nets 20 ps apart either way
# (trials on run t34's tree). So the hold passes mend them on sign-off's
# extraction, where ECO_CLOCK_SLEW_TARGET (ps at SS) is given. A clock net
# counts when a load sees more than the target while its driver's input
# sees less, so the cause is the net itself and not the edge it is given:
#  - its driver takes the next size, where it has one;
#  - each slow load that is a buffer moves to a third of its distance from
#    the driver and takes the largest buffer, so that the long wire is
#    driven by it, with the same number of stages;
#  - where the driver has no larger size, its slow loads that are not
#    buffers take one largest buffer at their centre.
# The ends below move by a few ps; the next pass answers for their hold and,
# by threshold swaps, for their setup.
set clock_moved {}
set clock_touched {}
set clock_sized 0
set clock_relocated 0
set clock_buffered 0
if {[info exists ::env(ECO_CLOCK_SLEW_TARGET)]} {
  set clock_slew_target $::env(ECO_CLOCK_SLEW_TARGET)
  set largest_buffer $clock_trunk_buffer
  proc sta_pin_of {iterm} {
    return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  proc pin_slew {iterm} {
    set slew [get_property [sta_pin_of $iterm] slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 157 "no slew at clock pin [get_full_name [sta_pin_of $iterm]]"
    }
    return $slew
  }
  proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  set slow_clock_nets {}
  set worst_clock 0.0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell] && ![string match ICG* $cell]} continue
    set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [pin_slew $iterm]
      if {$slew > $clock_slew_target} { lappend slow [list $iterm $slew] }
    }
    if {![llength $slow]} continue
    set worst [tcl::mathfunc::max {*}[lmap entry $slow {lindex $entry 1}]]
    set worst_clock [expr {max($worst_clock, $worst)}]
    set input_slew [pin_slew [clock_input $inst]]
    if {$input_slew > $clock_slew_target} {
      utl::info FLW 158 [format "%s: %.1f ps at its loads, and its input already %.1f ps, left to the net before it" \
        [$net getName] $worst $input_slew]
      continue
    }
    lappend slow_clock_nets [list $inst $net $slow $worst]
  }
  foreach entry $slow_clock_nets {
    lassign $entry inst net slow worst
    set cell [[$inst getMaster] getName]
    set sizes [expr {[string match ICG* $cell] ? $clock_gate_sizes : $clock_tree_buffers}]
    set index [lsearch -exact $sizes $cell]
    set actions {}
    lassign [[$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getAvgXY] - x0 y0
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      $inst setPlacementStatus PLACED
      lappend clock_moved $inst
      lappend clock_touched [[clock_input $inst] getNet]
      incr clock_sized
      lappend actions "driver to [lindex $sizes [expr {$index + 1}]]"
      set largest_driver 0
    } else {
      set largest_driver 1
    }
    lappend clock_touched $net
    set others {}
    foreach load $slow {
      set iterm [lindex $load 0]
      set load_inst [$iterm getInst]
      if {[string match BUF* [[$load_inst getMaster] getName]]} {
        lassign [$iterm getAvgXY] - x1 y1
        set origin [$load_inst getLocation]
        $load_inst setPlacementStatus PLACED
        $load_inst setLocation [expr {[lindex $origin 0] + int(($x0 - $x1) * 2 / 3)}] \
          [expr {[lindex $origin 1] + int(($y0 - $y1) * 2 / 3)}]
        $load_inst swapMaster [[ord::get_db] findMaster $largest_buffer]
        lappend clock_moved $load_inst
        lappend clock_touched [[$load_inst findITerm Y] getNet]
        incr clock_relocated
        lappend actions "[$load_inst getName] moved towards it"
      } else {
        lappend others $iterm
      }
    }
    if {$largest_driver && [llength $others]} {
      set sum_x 0
      set sum_y 0
      foreach iterm $others {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set name ${pass}_clock_$clock_buffered
      incr clock_buffered
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $largest_buffer] $name]
      $buffer setLocation [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm Y] connect $buffer_net
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      lappend clock_touched $buffer_net
      lappend actions "[llength $others] loads behind $name"
    }
    utl::info FLW 159 [format "%s: %.1f ps at %d loads; %s" [$net getName] $worst [llength $slow] [join $actions {; }]]
  }
  foreach net $clock_touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend split_touched [$net getName]
  }
  utl::info FLW 160 [format "clock nets over %.1f ps at SS: worst %.1f ps; %d mended: %d drivers sized up, %d buffers moved towards their drivers, %d buffers added" \
    $clock_slew_target $worst_clock [llength $slow_clock_nets] $clock_sized $clock_relocated $clock_buffered]
}

# Where the delay goes
# Until run t20 every chain stood in front of its endpoint, and so delayed
# the endpoint's every path: the verdict_ready inputs' shortest path into an
# egress FIFO register (through an OR3) and their longest (through an OAI21)
# meet only at the last gate, and the endpoint's setup slack at SS left no
# room for the hold delay that the shortest one needed at FF. The delay now
# goes on the shortest path at the input pins whose setup slack (the worst
# over every path through the pin, both corners) has room for it, the most
# room first. Each pin's room counts the delay already put on the same path,
# since one setup path may pass both pins. The endpoint's own pin stands for
# sign-off's setup slack there too. A pin keeps the longest chain that any
# endpoint asks of it.
proc setup_room_at {pin_name setup_dict margin} {
  set pin [get_pins $pin_name]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    set slack inf
  }
  if {[dict exists $setup_dict $pin_name]} {
    set slack [expr {min($slack, [dict get $setup_dict $pin_name])}]
  }
  return [expr {$slack - $margin}]
}

# The shortest paths to an endpoint in the flow's timer, up to count, each
# as {input pins after its start, slack in ps}
proc hold_paths {pin_name count} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay min -group_path_count $count \
    -endpoint_path_count $count -unique_paths_to_endpoint]
  set paths {}
  foreach end $ends {
    # The path's pins, from its start: only the input pins after its
    # last port or clock net (the startpoint) can take delay.
    set pins {}
    foreach pin [lreverse [[$end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        set pins {}
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        set pins {}
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [string map {\\[ [ \\] ]} [get_full_name $pin]]
      }
    }
    if {[llength $pins]} {
      lappend paths [list $pins [expr {[$end slack] * 1e12}]]
    }
  }
  return $paths
}

set plan {}
set short 0
proc plan_add {pin kind count} {
  upvar #0 plan plan
  set counts [expr {[dict exists $plan $pin] ? [dict get $plan $pin] : {0 0}}]
  set index [expr {$kind eq "slow" ? 0 : 1}]
  lset counts $index [expr {[lindex $counts $index] + $count}]
  dict set plan $pin $counts
}
dict for {pin slack} $hold {
  if {$slack >= $target} continue
  set worst_corner FF
  dict for {corner corner_slack} [dict get $hold_corners $pin] {
    if {$corner_slack == $slack} { set worst_corner $corner }
  }
  set step [dict get $hold_steps $worst_corner]
  set need 0
  dict for {corner corner_slack} [dict get $hold_corners $pin] {
    if {$corner_slack < $target} {
      set need [expr {max($need, int(ceil(($target - $corner_slack) / [dict get $hold_steps $corner])))}]
    }
  }
  # The flow constraints keep the test pins free and cut hold between the
  # core and APB clocks, so where the flow's shortest path is not the one
  # sign-off failed (the synchronisers' first hop, timed in shift and
  # capture where both domains take the test clock), or no path is found,
  # the delay goes in front of the endpoint alone. The room at a pin ahead
  # is never more than the endpoint's own setup slack in shift and capture,
  # whose clocks and port budgets (the APB inputs against the tester's 800
  # ps in capture) the flow's timer does not have. Every shortest path that
  # the flow's timer finds short, by sign-off's measure, takes its own
  # share: run t21's second hold ECO mended the worst path into the lane
  # counters' snapshot registers and left the next one at -14.7 ps.
  set own_room [setup_room_at $pin $setup $setup_room]
  set test_room [expr {[dict exists $setup_test $pin] ? [dict get $setup_test $pin] - $setup_room : inf}]
  set paths [hold_paths $pin 8]
  set jobs {}
  if {[llength $paths] && [lindex $paths 0 1] <= $slack + 15.0} {
    set offset [expr {$slack - [lindex $paths 0 1]}]
    foreach path $paths {
      lassign $path path_pins path_slack
      set path_need [expr {int(ceil(($target - ($path_slack + $offset)) / $step))}]
      if {[lindex $paths 0] eq $path} { set path_need [expr {max($path_need, $need)}] }
      if {$path_need > 0} { lappend jobs [list $path_pins $path_need] }
    }
  } else {
    lappend jobs [list [list $pin] $need]
  }
  foreach job $jobs {
    lassign $job path_pins path_need
    set have 0
    set spent 0.0
    foreach candidate $path_pins {
      if {[dict exists $plan $candidate]} {
        lassign [dict get $plan $candidate] slow_count fast_count
        set have [expr {$have + $slow_count + $fast_count * $fast_worth}]
        set spent [expr {$spent + $slow_count * $step_slow + $fast_count * $fast_step_slow}]
      }
    }
    if {$have >= $path_need} continue
    set rooms {}
    foreach candidate $path_pins {
      lappend rooms [expr {$candidate eq $pin ? $own_room : min($test_room, [setup_room_at $candidate $setup $setup_room])}]
    }
    # The whole rest goes at the pin nearest the endpoint that has room for
    # it, so that every path through that pin shares it, and otherwise at
    # the pins with the most room, in RVT stages if they fit and else in
    # SLVT ones. Run t21's ECO gave each of the event ring's 8 shortest paths
    # into ram_write_data[9] its own chain at the mux inputs, where the setup
    # slack was largest, and a later pass, whose timer saw one short path,
    # put it all on that path's mux input: either way the next path, from
    # another record, stayed 8.6 ps short by sign-off's measure.
    set placed $have
    foreach kind {slow fast} {
      set kind_step [expr {$kind eq "slow" ? $step_slow : $fast_step_slow}]
      set worth [expr {$kind eq "slow" ? 1.0 : $fast_worth}]
      set rest [expr {int(ceil(($path_need - $have) / $worth - 1e-6))}]
      for {set index [expr {[llength $path_pins] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $rooms $index] - $spent >= $rest * $kind_step} {
          plan_add [lindex $path_pins $index] $kind $rest
          set placed $path_need
          break
        }
      }
      if {$placed >= $path_need} break
      set candidates {}
      set fits 0
      foreach candidate $path_pins room $rooms {
        lappend candidates [list $candidate $room]
        set fits [expr {$fits + ($room == inf ? $rest : max(0, int(floor(($room - $spent) / $kind_step))))}]
      }
      if {$fits < $rest && $kind eq "slow"} continue
      foreach entry [lsort -real -decreasing -index 1 $candidates] {
        if {$rest <= 0} break
        lassign $entry candidate room
        set room [expr {$room - $spent}]
        set count [expr {$room == inf ? $rest : min($rest, int(floor($room / $kind_step)))}]
        if {$count <= 0} continue
        plan_add $candidate $kind $count
        set placed [expr {$placed + $count * $worth}]
        incr rest -$count
        set spent [expr {$spent + $count * $kind_step}]
      }
      if {$rest <= 0} {
        set placed $path_need
        break
      }
    }
    if {$placed < $path_need} {
      utl::warn FLW 62 [format "%s: hold %.1f ps wants %d stages on a path, setup room for %.1f" $pin $slack $path_need $placed]
      incr short
    }
  }
}
set on_path 0
set at_ends 0
set fast_added 0
dict for {candidate counts} $plan {
  set count [tcl::mathop::+ {*}$counts]
  incr fast_added [lindex $counts 1]
  if {[dict exists $hold $candidate]} { incr at_ends $count } else { incr on_path $count }
}

# buffer chains
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${pass}_split_* [$inst getName]] &&
      ![string match ${pass}_clock_* [$inst getName]] && $inst ni $clock_moved} {
    lappend unchanged $inst
  }
}
set touched $split_touched
set added 0
dict for {pin counts} $plan {
  set sta_pin [get_pins $pin]
  set separator [string last / $pin]
  # the database escapes the brackets of bus registers' names
  set inst_name [string map {[ {\[} ] {\]}} [string range $pin 0 [expr {$separator - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 65 "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
  lappend touched [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] - x y
  lassign $counts slow_count fast_count
  foreach chain_cell [concat [lrepeat $slow_count $cell] [lrepeat $fast_count $fast_cell]] {
    insert_buffer -buffer_cell $chain_cell -load_pins $sta_pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${pass}_hold_$added -net_name ${pass}_hold_net_$added
    incr added
  }
}
utl::info FLW 63 "$added delay buffers at [dict size $plan] pins ($at_ends in front of endpoints, $on_path on paths ahead of them, $fast_added of them SLVT), $short paths short of setup room"

# placement of the new buffers alone
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# access points of every pin
# Detailed routing stopped on a register's SE pin beside the new buffers,
# on a scan enable net that the ECO had not touched, for want of an access
# point (run t20's first hold ECO, DRT-1231, also with a free site kept beside
# each new buffer), so the access points of every instance are
# computed first.
pin_access

# routing of the changed nets, fill and results
eco_finish $touched $eco "hold ECO"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco.spef
