# Clock network repairs of the top after the tree builder: repeaters on long
# wires, leaf buffers at the centre of their registers, and the builder's
# balance restored afterwards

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
    if {![$load isInputSignal]} continue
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
      if {![$iterm isInputSignal]} continue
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

# The clock network's ends below the trunks: the input of every buffer whose
# loads are all registers, and the clock pin of every block
proc clock_leaf_pins {blocks} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $blocks} {
      lappend pins [$inst findITerm clk]
      continue
    }
    if {![string match BUF* [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]]} {
        set registers 0
        break
      }
    }
    if {$registers} {
      lappend pins [$inst findITerm A]
    }
  }
  return $pins
}

# Each pin's late clock arrival at the slow corner, by pin name
proc clock_leaf_arrivals {pins} {
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# Delays the clock ends that gained less than the others from a change of
# the tree, so that the tree keeps the balance it had before: each end whose
# gain is below the given percentile of all gains by more than tolerance
# (ps) gets a chain of buffers of about step (ps) each in front of it.
# Returns the number of buffers added.
proc restore_clock_balance {before after buffer step percentile tolerance prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set gains {}
  dict for {name arrival} $after {
    if {[dict exists $before $name]} {
      dict set gains $name [expr {$arrival - [dict get $before $name]}]
    }
  }
  if {![dict size $gains]} {
    utl::error FLW 46 "no clock end to balance"
  }
  set sorted [lsort -real [dict values $gains]]
  set target [lindex $sorted [expr {int($percentile / 100.0 * ([llength $sorted] - 1))}]]
  set last [expr {[llength $sorted] - 1}]
  utl::info FLW 47 [format "%d clock ends gained %.1f to %.1f ps from the repeaters (median %.1f, 90%% %.1f), target %.1f ps" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$last / 2}]] \
    [lindex $sorted [expr {int(0.9 * $last)}]] $target]
  dict for {name gain} $gains {
    if {$gain > $target + $tolerance} {
      utl::info FLW 50 [format "%s gained %.1f ps, over the target" $name $gain]
    }
  }
  set added 0
  dict for {name gain} $gains {
    set missing [expr {$target - $gain}]
    if {$missing <= $tolerance} continue
    set count [expr {int(round($missing / $step))}]
    if {$count < 1} continue
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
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
  return $added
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
      if {![$iterm isInputSignal]} continue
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
