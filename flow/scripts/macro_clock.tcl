# SRAM clock pins off the tree while it is built, and back on at the
# registers' arrival afterwards
#
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers and makes hold repair buffer their inputs by the
# thousand. Their pins leave the net until the register tree stands. Each then
# gets a buffer of its own beside the pin, fed from the ungated tree net whose
# arrival, with the buffers and the wire to it, comes nearest the mean arrival
# of the registers that the same net clocks. A tap farther than the reach gets
# repeaters on the way, since a longer bare wire breaks the clock slew limit at
# the slow corner (89 ps at 110 um), and taps within the reach alone were too
# late for the SRAMs far from the early nets (80 ps).

# Takes the named clock pins of every instance of the masters off their nets.
# Returns a list of {iterm net} pairs.
proc detach_macro_clocks {masters pins} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets below a root net through buffers alone, root included
proc ungated_tree_nets {root} {
  set tree {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $tree} continue
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $tree
}

# Mean arrival of the register clock pins below a root net, through buffers
# and clock gates
proc register_mean_arrival {root macros} {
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
    utl::error FLW 34 "no register below clock net [$root getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Hangs each detached pin on its own net's tree through a buffer of its own.
# buffer: master name; reach: um; buffer_delay: ps; wire_delay: ps per um
# A repeater costs repeater_penalty ps in the choice of tap.
proc attach_macro_clocks {detached macros buffer reach buffer_delay wire_delay {repeater_penalty 3}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set targets {}
  set k 0
  foreach entry $detached {
    lassign $entry iterm root
    set root_name [$root getName]
    if {![dict exists $targets $root_name]} {
      dict set targets $root_name [register_mean_arrival $root $macros]
      dict set trees $root_name [ungated_tree_nets $root]
    }
    set target [dict get $targets $root_name]
    set macro_box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set buffer_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ?
      [$macro_box xMin] - 3000 : [$macro_box xMax] + 3000}]
    set best ""
    set best_error inf
    foreach net [dict get $trees $root_name] {
      set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
      if {[llength $driver]} {
        set net_arrival [get_property $driver arrival_max_rise]
      } else {
        set net_arrival 0.0
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] - x y
        set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / 1000.0}]
        set repeaters [expr {max(0, int(ceil($distance / $reach)) - 1)}]
        set estimate [expr {$net_arrival + ($repeaters + 1) * $buffer_delay + $wire_delay * $distance}]
        set error [expr {abs($estimate - $target) + $repeaters * $repeater_penalty}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
          set best_distance $distance
          set best_repeaters $repeaters
          set tap_x $x
          set tap_y $y
        }
      }
    }

    # repeaters from the tap, evenly spaced, then the buffer beside the pin
    set feed $best
    for {set stage 1} {$stage <= $best_repeaters + 1} {incr stage} {
      set fraction [expr {double($stage) / ($best_repeaters + 1)}]
      if {$stage > $best_repeaters} {
        set name clkbuf_sram_$k
        set location [list $buffer_x $pin_y]
      } else {
        set name clkbuf_sram_${k}_$stage
        set location [list [expr {round($tap_x + ($buffer_x - $tap_x) * $fraction)}] \
          [expr {round($tap_y + ($pin_y - $tap_y) * $fraction)}]]
      }
      set inst [odb::dbInst_create $block $buffer_master $name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      set feed [odb::dbNet_create $block clknet_[string range $name 7 end]]
      $feed setSigType CLOCK
      [$inst findITerm Y] connect $feed
    }
    $iterm connect $feed
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    utl::info FLW 30 "$pin_name by clkbuf_sram_$k on [$best getName], [format %.1f $best_distance] um away,\
      $best_repeaters repeaters"
    incr k
  }
  global_connect
  return $targets
}

# Reports each attached pin's arrival against its registers' mean
proc report_macro_clocks {detached targets} {
  estimate_parasitics -placement
  foreach entry $detached {
    lassign $entry iterm root
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    utl::info FLW 32 [format "%s at %.1f ps, registers' mean %.1f ps" $name \
      [get_property [get_pins $name] arrival_max_rise] [dict get $targets [$root getName]]]
  }
}
