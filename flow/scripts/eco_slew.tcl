# Clock slew ECO on the routed top, on sign-off's extracted parasitics
#
# The project's own clock slew check reads every pin of the clock trees at
# SS against the SDC's 60 ps and failed run t27's top on 74 pins (worst
# 107.3 ps): the far loads of trunk nets whose driver the clock ECO had made
# stronger, nets of one load 82 to 96 um long, the registers of one RVT leaf,
# the AO21 of the APB clock multiplexer and the clk port's own net. Trials
# t26a and t26b mended the first two inside the clock ECO, before its
# balance, and the balance then moved the clock ends (setup -13.3 and -41.9
# ps after the setup ECO). This stage mends them after the balance, on the
# routed hold ECO's database (ECO_INPUT), with repairs that keep each net's
# stage count, or add one stage on a net of one load longer than
# single_reach, and no balance after them. The ends below a mended net move
# (trial t28 on run t27's first hold pass: from 33 ps earlier than the
# median, the 12 registers of the RVT leaf made stronger, to 25 ps later at
# SS, with the median 36 ps earlier as the root buffer went beside the
# port), and the last hold pass (6_eco2) answers for their hold and, by
# threshold swaps, for their setup. The repairs:
#  - the port's net: its one load, the tree's root buffer, goes beside the
#    port, which moves every end of that clock alike;
#  - a net whose slow loads all stand within near_reach of the driver, or
#    whose driver's own output is slow: the driver one size up, on its own
#    threshold;
#  - a net of one load farther than single_reach: repeaters of the driver's
#    cell on a path of two straight legs that keeps off the blocks;
#  - a net whose slow loads stand farther: they fall into groups of at most
#    group_span, and each group takes a copy of the driver, fed from the
#    driver's own input net and placed halfway to the group on such a path.
# Pins count as slow above target (ps at SS), 12 ps under the check's limit,
# since the hold passes after this one route again and move clock wires: on
# trial t28, with target at 54 ps, one pass moved 9 clock pins by 5 to 7 ps
# (a register's clock pin from 53.6 to 59.5 ps). Writes ECO_OUTPUT (6_slew) as .odb, .def and .v beside the input.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clock_network.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set input $::env(BUILD_DIR)/$::env(ECO_INPUT)
set output $::env(BUILD_DIR)/$::env(ECO_OUTPUT)
set signoff_run $::env(ECO_SIGNOFF)
set target 48.0
set near_reach 25.0
set single_reach 50.0
set group_span 24.0

read_db $input.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
foreach corner {SS FF} {
  set spef $signoff_run/parasitics/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 130 "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
# the slow pins, by net
# Every pin that the timer counts as a clock pin, as the own check reads
# them. An input pin counts against the net that feeds it, an output pin
# against its own net as a slow driver.
set slow_loads {}
set slow_drivers {}
set slow_count 0
set worst 0.0
foreach inst [sta::network_leaf_instances] {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} continue
    set slew [sta::pin_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 131 "no slew at clock pin [get_full_name $pin]"
    }
    if {$slew <= $target} continue
    incr slow_count
    set worst [expr {max($worst, $slew)}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      dict set slow_drivers [$net getName] $slew
    } else {
      dict lappend slow_loads [$net getName] [list $iterm $slew]
    }
  }
  $pins finish
}
utl::info FLW 132 [format "%d clock pins over %.1f ps at SS before the repairs, worst %.1f ps" \
  $slow_count $target $worst]

# helpers
proc location {object} {
  lassign [$object getAvgXY] - x y
  return [list $x $y]
}
proc port_location {bterm} {
  lassign [$bterm getFirstPinLocation] - x y
  return [list $x $y]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::micron)}]
}
set ::boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc on_block {point} {
  lassign $point px py
  foreach box $::boxes {
    lassign $box bx0 by0 bx1 by1
    if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} { return 1 }
  }
  return 0
}
# Points at the given fractions of a path of two straight legs from a to b,
# the leg order chosen with fewer points on a block.
proc path_points {a b fractions} {
  lassign $a x0 y0
  lassign $b x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best ""
  set best_hits -1
  foreach order {xy yx} {
    set points {}
    foreach fraction $fractions {
      set along [expr {$length * $fraction}]
      set first [expr {$order eq "xy" ? abs($x1 - $x0) : abs($y1 - $y0)}]
      if {$along <= $first} {
        set px [expr {$order eq "xy" ? $x0 + ($x1 > $x0 ? $along : -$along) : $x0}]
        set py [expr {$order eq "xy" ? $y0 : $y0 + ($y1 > $y0 ? $along : -$along)}]
      } else {
        set rest [expr {$along - $first}]
        set px [expr {$order eq "xy" ? $x1 : $x0 + ($x1 > $x0 ? $rest : -$rest)}]
        set py [expr {$order eq "xy" ? $y0 + ($y1 > $y0 ? $rest : -$rest) : $y1}]
      }
      lappend points [list [expr {round($px)}] [expr {round($py)}]]
    }
    set hits 0
    foreach point $points {
      incr hits [on_block $point]
    }
    if {$best_hits < 0 || $hits < $best_hits} {
      set best $points
      set best_hits $hits
    }
  }
  return $best
}
# One size up on the same threshold: buffers by their drive, other cells
# from x1 to x2.
proc stronger_master {master} {
  set name [$master getName]
  if {[regexp {^BUFx([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
    set ladder {2 4 6f 8 12 16f 24}
    set position [lsearch -exact $ladder $size]
    if {$position < 0} { set position [lsearch -exact $ladder [string trimright $size f]] }
    if {$position < 0 || $position == [llength $ladder] - 1} { return "" }
    set stronger [[ord::get_db] findMaster BUFx[lindex $ladder [expr {$position + 1}]]_$suffix]
  } elseif {[regsub {x1_ASAP7} $name {x2_ASAP7} bigger]} {
    set stronger [[ord::get_db] findMaster $bigger]
  } else {
    return ""
  }
  return [expr {$stronger eq "NULL" ? "" : $stronger}]
}
proc new_buffer {master name point feed} {
  set inst [odb::dbInst_create $::block $master $name]
  lassign $point px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# the repairs
# Decided on the extraction first, then made, so that no repair reads the
# timer on a net that another one changed.
set plans {}
foreach name [lsort -unique [concat [dict keys $slow_loads] [dict keys $slow_drivers]]] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![dummy_clock_load $iterm]} {
      lappend loads $iterm
    }
  }
  set slow [expr {[dict exists $slow_loads $name] ? [dict get $slow_loads $name] : {}}]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [llength $loads] == 1 &&
        [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend plans [list port $net [lindex $bterms 0] [lindex $loads 0]]
    } else {
      utl::warn FLW 133 "$name: slow clock net without a driving cell that this ECO can mend"
    }
    continue
  }
  set origin [location $driver]
  set far {}
  foreach entry $slow {
    if {[distance $origin [location [lindex $entry 0]]] > $near_reach} {
      lappend far [lindex $entry 0]
    }
  }
  set buffer [string match BUF* [[[$driver getInst] getMaster] getName]]
  if {[llength $loads] == 1 && $buffer && [distance $origin [location [lindex $loads 0]]] > $single_reach} {
    lappend plans [list repeat $net $driver [lindex $loads 0]]
  } elseif {![llength $far] || [dict exists $slow_drivers $name]} {
    lappend plans [list upsize $net $driver]
  } elseif {$buffer} {
    lappend plans [list copy $net $driver $far]
  } else {
    utl::warn FLW 134 "$name: far loads of [[$driver getInst] getName], which is no buffer"
  }
}

eco_begin
set touched {}
set moved {}
set count 0
set orphans {}
foreach plan $plans {
  set kind [lindex $plan 0]
  set net [lindex $plan 1]
  lappend touched [$net getName]
  switch $kind {
    port {
      lassign $plan - - bterm load
      set inst [$load getInst]
      lassign [port_location $bterm] px py
      # beside the port, inside the core rows
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax], $px))}]
      set y [expr {max([$core yMin], min([$core yMax], $py))}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      lappend moved [$inst getName]
      lappend touched [[[$inst findITerm Y] getNet] getName]
      utl::info FLW 135 [format "%s: %s beside the port %s" [$net getName] [$inst getName] [$bterm getName]]
    }
    upsize {
      lassign $plan - - driver
      set inst [$driver getInst]
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger eq ""} {
        utl::warn FLW 136 "[$net getName]: no stronger cell for [[$inst getMaster] getName]"
        continue
      }
      utl::info FLW 137 [format "%s: %s from %s to %s" [$net getName] [$inst getName] \
        [[$inst getMaster] getName] [$stronger getName]]
      $inst swapMaster $stronger
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
    repeat {
      lassign $plan - - driver load
      set length [distance [location $driver] [location $load]]
      set stages [expr {int(ceil($length / $single_reach)) - 1}]
      set fractions {}
      for {set k 1} {$k <= $stages} {incr k} {
        lappend fractions [expr {double($k) / ($stages + 1)}]
      }
      set master [[$driver getInst] getMaster]
      $load disconnect
      set feed $net
      foreach point [path_points [location $driver] [location $load] $fractions] {
        set name clkslew_$count
        incr count
        set feed [new_buffer $master $name $point $feed]
        lappend touched [$feed getName]
      }
      $load connect $feed
      utl::info FLW 138 [format "%s: one load %.1f um from %s, %d repeaters" [$net getName] $length \
        [[$driver getInst] getName] $stages]
    }
    copy {
      lassign $plan - - driver far
      set inst [$driver getInst]
      set inst_name [$inst getName]
      set net_name [$net getName]
      set master [$inst getMaster]
      set feed [[clock_input_pin $inst] getNet]
      lappend touched [$feed getName]
      # halve the widest group along its longer side until each is narrow
      set groups [list $far]
      while 1 {
        set widest -1
        set widest_span 0
        set axis 1
        for {set g 0} {$g < [llength $groups]} {incr g} {
          set xs {}
          set ys {}
          foreach iterm [lindex $groups $g] {
            lassign [location $iterm] x y
            lappend xs $x
            lappend ys $y
          }
          set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
          set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
          if {[llength [lindex $groups $g]] > 1 && $span_x + $span_y > $group_span &&
              $span_x + $span_y > $widest_span} {
            set widest $g
            set widest_span [expr {$span_x + $span_y}]
            set axis [expr {$span_x >= $span_y ? 0 : 1}]
          }
        }
        if {$widest < 0} break
        set sorted [lsort -command [list apply {{axis a b} {
          set pa [lindex [location $a] $axis]
          set pb [lindex [location $b] $axis]
          expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
        }} $axis] [lindex $groups $widest]]
        set half [expr {[llength $sorted] / 2}]
        set groups [lreplace $groups $widest $widest [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      }
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [location $iterm] x y
          incr sum_x $x
          incr sum_y $y
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set point [lindex [path_points [location $driver] $centre {0.5}] 0]
        set name clkslew_$count
        incr count
        set copy_net [new_buffer $master $name $point $feed]
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        lappend touched [$copy_net getName]
      }
      lappend orphans [list $inst_name $net_name]
      utl::info FLW 139 [format "%s: %d far loads of %s on %d copies of it" $net_name [llength $far] \
        $inst_name [llength $groups]]
    }
  }
}
# drivers whose loads all went to copies go, with their nets
foreach entry $orphans {
  lassign $entry inst_name net_name
  set net [$block findNet $net_name]
  set left 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr left }
  }
  if {$left} continue
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  set touched [lsearch -all -inline -not -exact $touched $net_name]
  utl::info FLW 141 "$inst_name: no loads left, removed"
}
set touched [lsort -unique $touched]
utl::info FLW 140 "[llength $plans] slow clock nets mended: $count new buffers, [llength $moved] cells moved or resized"

# placement of the new, moved and resized cells alone
set free {}
foreach name $moved {
  dict set free $name 1
}
set unchanged {}
foreach inst [$block getInsts] {
  if {![string match clkslew_* [$inst getName]] && ![dict exists $free [$inst getName]] &&
      [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
  }
}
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
eco_finish $touched $output "clock slew ECO"
