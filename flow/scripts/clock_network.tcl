# Clock network repairs of the top after the tree builder: repeaters on long
# wires, leaf buffers at the centre of their registers, every clock end
# brought to one arrival, and the clock mux's test input hung at its own

# A buffer that the tree builder hangs on a net as a dummy load, driving
# nothing, counts as no load
proc dummy_clock_load {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { return 0 }
  }
  return [expr {![llength [$net getBTerms]]}]
}

# Repeaters on a clock net's far loads
# Where a buffer, gate or block on the net stands farther than reach (um)
# from the net's driver, every such load of the net gets a chain of as many
# buffers as the farthest needs, evenly spaced on the straight line to it, so
# that no stage drives more than reach of bare wire and the loads keep the
# balance that the tree builder gave them. A register's clock pin farther
# than register_reach gets a chain of its own. Returns the number of buffers
# added.
proc repeat_far_clock_loads {net buffer reach register_reach prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set micron [$block getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] - driver_x driver_y
  } else {
    # an input port's net counts from the port's pin
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port $bterm }
    }
    if {$port eq ""} {
      utl::error FLW 42 "clock net [$net getName] has no driver"
    }
    set box [$port getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set loads {}
  set farthest 0.0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [dummy_clock_load $load]} continue
    lassign [$load getAvgXY] - x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
    set master [[$load getInst] getMaster]
    set register [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    lappend loads [list $load $x $y $distance $register]
    if {!$register} {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  set stages 0
  if {$farthest > $reach} {
    set stages [expr {int(ceil($farthest / $reach)) - 1}]
  }
  set added 0
  foreach entry $loads {
    lassign $entry load x y distance register
    if {$register} {
      if {$distance <= $register_reach} continue
      set repeaters [expr {max(1, int(ceil($distance / $reach)) - 1)}]
    } else {
      set repeaters $stages
    }
    if {$repeaters < 1} continue
    set feed $net
    for {set stage 1} {$stage <= $repeaters} {incr stage} {
      set fraction [expr {double($stage) / ($repeaters + 1)}]
      set name ${prefix}_${added}
      set inst [odb::dbInst_create $block $buffer_master $name]
      $inst setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
        [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      set feed [odb::dbNet_create $block clknet_$name]
      $feed setSigType CLOCK
      [$inst findITerm Y] connect $feed
      incr added
    }
    $load disconnect
    $load connect $feed
    utl::info FLW 43 [format "%s/%s on %s, %.1f um from its driver, %d repeaters" \
      [[$load getInst] getName] [[$load getMTerm] getName] [$net getName] $distance $repeaters]
  }
  return $added
}

# Moves each clock buffer whose loads are all registers to the centre of its
# loads. Returns the number of buffers moved.
proc centre_leaf_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set registers 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$registers || !$loads} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / $loads - $width / 2}] [expr {$sum_y / $loads - $height / 2}]
    incr moved
  }
  return $moved
}

# Registers farther than reach (um) from their leaf buffer move to a copy of
# that buffer at their centre, fed from the leaf buffer's own input net, so
# that they keep its stage count. Returns {copy's input pin, leaf's input pin}
# pairs, by name.
proc split_far_registers {reach prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pairs {}
  set k 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$output getAvgXY] - driver_x driver_y
    set far {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]]} {
        set registers 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron) > $reach} {
        # one copy for each side of the buffer the far registers stand on
        set side [expr {abs($x - $driver_x) > abs($y - $driver_y) ?
          ($x > $driver_x ? "east" : "west") : ($y > $driver_y ? "north" : "south")}]
        dict lappend far $side $iterm
      }
    }
    if {!$registers || ![dict size $far]} continue
    dict for {side iterms} $far {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set name ${prefix}_$k
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block clknet_$name]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend pairs [list $name/A [$inst getName]/A]
      utl::info FLW 51 "[llength $iterms] registers $side of [$inst getName] on its copy $name"
      incr k
    }
  }
  return $pairs
}

# The slow corner's insertion delay of a block's timing view: its clock pin's
# max_clock_tree_path arc, rising
proc view_insertion_delay {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} \
    $text - delay]} {
    utl::error FLW 53 "no max_clock_tree_path arc in $lib_file"
  }
  return $delay
}

# The clock pin of a clock network cell: the input that the clock passes
proc clock_input_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} { return [$inst findITerm A] }
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  return ""
}

# Brings the clock ends of one root to a common arrival at the slow corner.
# The ends are the leaf buffers, each at the mean arrival of its registers,
# and the blocks' clock pins, each at its arrival plus the view's insertion
# delay (dict by master). Every end that the clock reaches from root_net
# through buffers and clock gates alone counts. The target is the given
# percentile of the ends' arrivals; an end earlier than the target by more
# than tolerance (ps) is delayed by chains of buffers of about step (ps),
# each put as high in the tree as the ends below it allow, so that a
# subtree that is early as a whole takes one chain at its root. Returns
# {target buffers_added ends}.
proc balance_clock_ends {root_net insertion buffer step percentile tolerance prefix {fixed_target ""}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  estimate_parasitics -placement
  # ends and their arrivals
  set ends {}
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $insertion $master_name]} {
      set iterm [$inst findITerm clk]
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      dict set ends [$inst getName]/clk [list $iterm [expr {$arrival + [dict get $insertion $master_name]}]]
      continue
    }
    if {![string match BUF* $master_name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sum 0.0
    set count 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]]} {
        set registers 0
        break
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {!$registers || !$count} continue
    dict set ends [$inst getName]/A [list [$inst findITerm A] [expr {$sum / $count}]]
  }
  # the path of clock pins from each end up to the root
  set paths {}
  dict for {name entry} $ends {
    lassign $entry iterm arrival
    set path [list $iterm]
    set reached 0
    while 1 {
      set net [[lindex $path end] getNet]
      if {$net eq "NULL"} break
      if {[$net getName] eq [$root_net getName]} {
        set reached 1
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} break
      set input [clock_input_pin [$driver getInst]]
      if {$input eq ""} break
      lappend path $input
    }
    if {$reached} {
      dict set paths $name [lreverse $path]
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 54 "no clock end below [$root_net getName]"
  }
  set sorted [lsort -real $arrivals]
  if {$fixed_target ne ""} {
    set target $fixed_target
  } else {
    set target [lindex $sorted [expr {int($percentile / 100.0 * ([llength $sorted] - 1))}]]
  }
  # each clock pin's smallest deficit over the ends below it, in buffers
  set least {}
  dict for {name path} $paths {
    set arrival [lindex [dict get $ends $name] 1]
    set deficit [expr {$target - $arrival}]
    set count [expr {$deficit > $tolerance ? int(round($deficit / $step)) : 0}]
    foreach iterm $path {
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $least $key] || [dict get $least $key] > $count} {
        dict set least $key $count
      }
    }
  }
  # chains where a pin's deficit exceeds its parent's
  set added 0
  set done {}
  dict for {name path} $paths {
    set above 0
    foreach iterm $path {
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set here [dict get $least $key]
      set count [expr {$here - $above}]
      set above $here
      if {$count < 1 || [dict exists $done $key]} continue
      dict set done $key 1
      set feed [$iterm getNet]
      lassign [$iterm getAvgXY] - x y
      $iterm disconnect
      for {set k 0} {$k < $count} {incr k} {
        set buffer_name ${prefix}_${added}
        set new [odb::dbInst_create $block $buffer_master $buffer_name]
        $new setLocation $x [expr {$y + 270 * ($k + 1)}]
        $new setPlacementStatus PLACED
        [$new findITerm A] connect $feed
        set feed [odb::dbNet_create $block clknet_$buffer_name]
        $feed setSigType CLOCK
        [$new findITerm Y] connect $feed
        incr added
      }
      $iterm connect $feed
    }
  }
  set last [expr {[llength $sorted] - 1}]
  utl::info FLW 55 [format "%d clock ends below %s at %.1f to %.1f ps (10%% %.1f, median %.1f, 90%% %.1f), target %.1f ps, %d buffers" \
    [llength $sorted] [$root_net getName] [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {int(0.1 * $last)}]] [lindex $sorted [expr {$last / 2}]] \
    [lindex $sorted [expr {int(0.9 * $last)}]] $target $added]
  return [list $target $added [llength $sorted]]
}

# Hangs the clock mux's test input on group 4's ungated tree at the arrival
# that brings the registers behind the mux to the target: the tap net whose
# arrival, plus the delay from the mux's pin to those registers, comes
# nearest the target from below, then buffers of about step (ps) for the
# rest. delay_behind is the mean arrival of the mux's registers less that of
# its input, taken on the functional clock. Returns the tap's estimate.
proc attach_test_clock {iterm root target delay_behind buffer reach buffer_delay wire_delay step prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set wanted [expr {$target - $delay_behind}]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_error inf
  foreach net [ungated_tree_nets $root] {
    set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {![llength $driver]} continue
    set net_arrival [get_property $driver arrival_max_rise]
    if {![string is double -strict $net_arrival]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] - x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      set repeaters [expr {max(0, int(ceil($distance / $reach)) - 1)}]
      set estimate [expr {$net_arrival + ($repeaters + 1) * $buffer_delay + $wire_delay * $distance}]
      # later than wanted cannot be mended; earlier takes delay buffers
      if {$estimate > $wanted + $step / 2.0} continue
      set error [expr {$wanted - $estimate}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_estimate $estimate
        set best_repeaters $repeaters
        set tap_x $x
        set tap_y $y
      }
    }
  }
  if {$best eq ""} {
    # none early enough: the root net, from its driver
    set driver ""
    foreach candidate [$root getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    lassign [$driver getAvgXY] - tap_x tap_y
    set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / 1000.0}]
    set best $root
    set best_error 0.0
    set best_repeaters [expr {max(0, int(ceil($distance / $reach)) - 1)}]
    set best_estimate [expr {[get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
      arrival_max_rise] + ($best_repeaters + 1) * $buffer_delay + $wire_delay * $distance}]
    utl::warn FLW 56 [format "no tap on %s early enough for %.1f ps: its root at %.1f ps" \
      [$root getName] $wanted $best_estimate]
  }
  set delays [expr {max(0, int(round($best_error / $step)))}]
  set feed $best
  set stages [expr {$best_repeaters + 1 + $delays}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {min(1.0, double($stage) / ($best_repeaters + 1))}]
    set name ${prefix}_$stage
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $fraction)}] \
      [expr {round($tap_y + ($pin_y - $tap_y) * $fraction) + ($stage > $best_repeaters + 1 ? 270 * ($stage - $best_repeaters - 1) : 0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_$name]
    $feed setSigType CLOCK
    [$inst findITerm Y] connect $feed
  }
  $iterm connect $feed
  utl::info FLW 57 [format "%s/%s on %s: tap estimate %.1f ps for %.1f ps wanted, %d repeaters, %d delay buffers" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_estimate $wanted \
    $best_repeaters $delays]
  return $best_estimate
}

# Sorted late arrivals at the slow corner of the register clock pins below a
# root net, through buffers and clock gates, macros left out
proc register_arrivals {root macros} {
  set arrivals {}
  set seen {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$master ni $macros && [[$inst getMaster] isSequential]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
          set arrival [get_property $pin arrival_max_rise]
          if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
          }
        }
      }
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 62 "no register below clock net [$root getName]"
  }
  return [lsort -real $arrivals]
}

# Moves the clock gates below root off the tree builder's own tree for
# gates onto its register tree. The builder gives the gates of a net a tree
# of their own beside the registers' tree, so a path from an ungated
# register into a gated one, however short, shares only the clock up to
# root, and 5% OCV on the rest of both clock paths (about 600 ps at FF)
# asks for about 60 ps of hold delay. Each gate now takes a buffer of its own
# beside its clock pin, fed from the register tree net whose arrival, with
# the buffers and the wire to it, comes nearest the registers' median
# arrival less the gate's own delay to its registers. Buffers left without
# loads are removed. Returns the number of gates moved.
proc rehang_clock_gates {root buffer reach buffer_delay wire_delay prefix {repeater_penalty 3}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set tree [ungated_tree_nets $root]
  # Each gate first moves beside the loads of its output, the root of its
  # own subtree that the builder put at the centre of the gated registers.
  # Placement had left the gates at their enable logic, up to 40 um from
  # those roots, and the ICGx1 gates drove that wire at up to 174 ps of slew
  # at SS (run t19). The feed from the register tree below now covers that
  # distance with buffers.
  set beside 0
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      set inst [$iterm getInst]
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal] || [dummy_clock_load $load]} continue
        lassign [$load getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
      if {!$loads || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
      $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      $inst setPlacementStatus PLACED
      incr beside
    }
  }
  detailed_placement
  utl::info FLW 88 "$beside clock gates beside the loads of their outputs"
  estimate_parasitics -placement
  # the register tree: nets on the way from root to an ungated register
  set register_nets {}
  set register_arrivals {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} continue
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival]} { lappend register_arrivals $arrival }
      set walk $net
      while {$walk ne "NULL" && ![dict exists $register_nets [$walk getName]]} {
        dict set register_nets [$walk getName] $walk
        if {[$walk getName] eq [$root getName]} break
        set driver ""
        foreach candidate [$walk getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set walk [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  if {![llength $register_arrivals]} {
    utl::error FLW 64 "no ungated register below [$root getName]"
  }
  set sorted [lsort -real $register_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  # the gates and their own delay to their registers
  set gates {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      }
    }
  }
  set tap_nets {}
  dict for {name net} $register_nets {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {![llength $driver]} continue
    set arrival [get_property $driver arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend tap_nets [list $net $arrival] }
  }
  set moved 0
  foreach iterm $gates {
    set inst [$iterm getInst]
    set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[catch {register_arrivals [[$inst findITerm GCLK] getNet] {}} below]} continue
    set own [expr {[lindex $below [expr {[llength $below] / 2}]] - $gate_arrival}]
    set wanted [expr {$median - $own}]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_error inf
    foreach entry $tap_nets {
      lassign $entry net net_arrival
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] - x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set repeaters [expr {max(0, int(ceil($distance / $reach)) - 1)}]
        set estimate [expr {$net_arrival + ($repeaters + 1) * $buffer_delay + $wire_delay * $distance}]
        set error [expr {abs($estimate - $wanted) + $repeaters * $repeater_penalty}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
          set best_estimate $estimate
          set best_repeaters $repeaters
          set tap_x $x
          set tap_y $y
        }
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    set feed $best
    for {set stage 1} {$stage <= $best_repeaters + 1} {incr stage} {
      set fraction [expr {double($stage) / ($best_repeaters + 1)}]
      set name ${prefix}_${moved}_$stage
      set new [odb::dbInst_create $block $buffer_master $name]
      $new setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $fraction)}] \
        [expr {round($tap_y + ($pin_y - $tap_y) * $fraction)}]
      $new setPlacementStatus PLACED
      [$new findITerm A] connect $feed
      set feed [odb::dbNet_create $block clknet_$name]
      $feed setSigType CLOCK
      [$new findITerm Y] connect $feed
    }
    $iterm connect $feed
    incr moved
  }
  set removed [remove_unloaded_clock_buffers]
  utl::info FLW 65 [format "%d clock gates onto the register tree (registers' median %.1f ps), %d buffers of their own tree removed" \
    $moved $median $removed]
  return $moved
}

# Removes the buffers that drive no load on a clock net, until none is left.
# Returns the number removed.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
      set used 0
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { set used 1 }
        }
        if {[llength [$net getBTerms]]} { set used 1 }
      }
      if {$used} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Feeds a clock pin from the net that the clock port's first buffer drives,
# through repeaters at most reach (um) apart on the straight line to it.
# Returns the number of buffers added.
proc hang_from_clock_root {iterm port buffer reach prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set root ""
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set root [[[$load getInst] findITerm Y] getNet]
      lassign [[[$load getInst] findITerm Y] getAvgXY] - root_x root_y
    }
  }
  if {$root eq ""} {
    utl::error FLW 66 "no buffer on the $port port's net"
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set distance [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / 1000.0}]
  set stages [expr {max(1, int(ceil($distance / $reach)))}]
  $iterm disconnect
  set feed $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set name ${prefix}_$stage
    set new [odb::dbInst_create $block $buffer_master $name]
    $new setLocation [expr {round($root_x + ($pin_x - $root_x) * $fraction)}] \
      [expr {round($root_y + ($pin_y - $root_y) * $fraction)}]
    $new setPlacementStatus PLACED
    [$new findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_$name]
    $feed setSigType CLOCK
    [$new findITerm Y] connect $feed
  }
  $iterm connect $feed
  utl::info FLW 67 [format "%s/%s from %s, %.1f um, %d buffers" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$root getName] $distance $stages]
  return $stages
}

# Takes out the tree builder's delay buffers (delaybuf_*), which balance its
# own trees against each other, joining each one's loads to its input net.
# Returns the number removed.
proc remove_builder_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[llength [$output getBTerms]]} continue
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Moves each subtree whose ends all stand later than the target by more than
# tolerance (ps) onto an earlier net of its own path, the one whose arrival
# (with the wire to it at wire_delay ps per um) brings its earliest end
# nearest the target without going below it by more than tolerance. The
# builder's tree reaches some far registers by a detour (the egress
# registers at the east edge came 70 ps after the others in run t17's
# tree), which delay buffers cannot mend. Only nets whose driver stands
# within reach (um) of the subtree's root count. Returns the number of
# subtrees moved.
proc advance_late_subtrees {root_net target tolerance wire_delay reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  # ends: leaf buffers at their registers' mean arrival
  set ends {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sum 0.0
    set count 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]]} {
        set registers 0
        break
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$registers && $count} {
      dict set ends [$inst getName]/A [expr {$sum / $count}]
    }
  }
  # each clock pin's earliest end below it, over paths that reach the root
  set earliest {}
  set parent {}
  dict for {name arrival} $ends {
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set path [list $iterm]
    set reached 0
    while 1 {
      set net [[lindex $path end] getNet]
      if {$net eq "NULL"} break
      if {[$net getName] eq [$root_net getName]} { set reached 1; break }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} break
      set input [clock_input_pin [$driver getInst]]
      if {$input eq ""} break
      lappend path $input
    }
    if {!$reached} continue
    set previous ""
    foreach pin $path {
      set key [[$pin getInst] getName]/[[$pin getMTerm] getName]
      if {![dict exists $earliest $key] || [dict get $earliest $key] > $arrival} {
        dict set earliest $key $arrival
      }
      dict set pins $key $pin
      if {$previous ne ""} { dict set parent $previous $key }
      set previous $key
    }
  }
  # the highest pins whose every end is late
  set moved 0
  dict for {key first} $earliest {
    if {$first <= $target + $tolerance} continue
    if {[dict exists $parent $key] && [dict get $earliest [dict get $parent $key]] > $target + $tolerance} continue
    set pin [dict get $pins $key]
    set net [$pin getNet]
    set net_driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    set net_arrival [get_property $net_driver arrival_max_rise]
    lassign [$pin getAvgXY] - pin_x pin_y
    set late [expr {$first - $target}]
    # candidate nets: the input nets of the pins above
    set best ""
    set best_left $late
    set walk $key
    while {[dict exists $parent $walk]} {
      set walk [dict get $parent $walk]
      set candidate [[dict get $pins $walk] getNet]
      set driver [get_pins -quiet -of_objects [get_nets [$candidate getName]] -filter "direction == output"]
      if {![llength $driver]} continue
      set arrival [get_property $driver arrival_max_rise]
      set driver_iterm ""
      foreach it [$candidate getITerms] {
        if {[$it isOutputSignal]} { set driver_iterm $it }
      }
      lassign [$driver_iterm getAvgXY] - x y
      set old_driver ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set old_driver $it }
      }
      lassign [$old_driver getAvgXY] - old_x old_y
      set old_distance [expr {(abs($pin_x - $old_x) + abs($pin_y - $old_y)) / double($micron)}]
      set new_distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($micron)}]
      set left [expr {$late + ($arrival - $net_arrival) + $wire_delay * ($new_distance - $old_distance)}]
      if {$left < -$tolerance} break
      if {$new_distance > $reach} continue
      if {$left < $best_left} {
        set best $candidate
        set best_left $left
      }
    }
    if {$best eq ""} continue
    $pin disconnect
    $pin connect $best
    utl::info FLW 71 [format "%s from %s to %s: its ends %.1f ps late, about %.1f ps after" $key \
      [$net getName] [$best getName] $late $best_left]
    incr moved
  }
  return $moved
}

# A clock net that drives registers and also buffers, gates or blocks is no
# leaf, so its registers were never a clock end of the balance: the ingress
# registers of lanes 0 and 1 hung on such a net beside a repeater, and stood
# 102.5 ps before the mean at SS after a first clock ECO (run t19). The
# registers of each such net below root move to a leaf buffer of their own
# at their centre, fed from the same net, and become an end. The net loses
# its wires, if it had any. Returns the number of nets split.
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

proc split_mixed_clock_nets {root_net buffer prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![below_clock_root $net $root_net]} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isSequential] && ![string match ICG* [$load getName]] && ![$load isBlock]} {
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
    set name ${prefix}_$split
    set leaf [odb::dbInst_create $block $master $name]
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
  return $split
}
