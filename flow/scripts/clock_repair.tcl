# Clock network repairs of the routed top on extracted parasitics (the clock
# ECO, flow/scripts/eco_clock.tcl), beside those of clock_network.tcl

# Splits the leaf nets below root whose registers see more than limit (ps)
# of slew by the timer's present parasitics (the worst corner). The loads of
# each such net fall into as many groups as the slew is over a share of the
# limit, by halving the widest group along its longer side, and each group
# takes a copy of the net's driving buffer at its centre, fed from the
# driver's own input net, so that the stage count stays. The driver goes.
# A slow net above the leaves keeps its loads and takes a stronger buffer
# (two sizes up where the slew is over 1.5 times the limit): split in a
# trial on run t20's extraction, such nets near the root moved whole
# subtrees, whose new nets the balance could not time, and the median clock
# arrival rose 22 ps at SS. A net with one load, or driven by anything but
# a buffer, stays. New and changed nets take a lumped wire load of
# cap_per_um (fF) over their half perimeter until they are extracted. Run
# t20's sign-off read 103.9 ps at TT on the 8 registers of one BUFx8 leaf,
# which stood 48 um west and 34 um east of it. Returns {names of the nets
# that lost their wires or are new, names of the buffers made stronger}.
proc split_slow_clock_nets {root_net limit share cap_per_um prefix} {
  set block [ord::get_db_block]
  set touched {}
  set upsized {}
  set k 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![below_clock_root $net $root_net]} continue
    lappend nets $net
  }
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![dummy_clock_load $iterm]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} continue
    set leaf 1
    foreach iterm $loads {
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]] || [$load isBlock]} { set leaf 0 }
    }
    if {!$leaf} {
      # a net of the tree above the leaves keeps its loads, so that the
      # balance below it stands, and takes a stronger driver
      set name [$master getName]
      if {![regexp {^BUFx([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} continue
      set ladder {4 8 12 16f 24}
      set position [lsearch -exact $ladder $size]
      if {$position < 0} { set position [lsearch -exact $ladder ${size}f] }
      if {$position < 0} continue
      set steps [expr {$worst > 1.5 * $limit ? 2 : 1}]
      set new_size [lindex $ladder [expr {min($position + $steps, [llength $ladder] - 1)}]]
      set stronger [[ord::get_db] findMaster BUFx${new_size}_$suffix]
      if {$stronger eq "NULL" || [$stronger getName] eq $name} continue
      [$driver getInst] swapMaster $stronger
      lappend upsized [[$driver getInst] getName]
      lappend touched [$net getName] [[[clock_input_pin [$driver getInst]] getNet] getName]
      utl::info FLW 115 [format "%s: %.1f ps of slew on %d loads, %s from %s to %s" [$net getName] $worst \
        [llength $loads] [[$driver getInst] getName] $name [$stronger getName]]
      continue
    }
    set wanted [expr {min([llength $loads], int(ceil($worst / ($share * $limit))))}]
    # halve the widest group along its longer side until there are enough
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
    set feed [[clock_input_pin [$driver getInst]] getNet]
    utl::info FLW 101 [format "%s: %.1f ps of slew on %d loads, %d copies of %s" [$net getName] $worst \
      [llength $loads] [llength $groups] [[$driver getInst] getName]]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set name ${prefix}_$k
      incr k
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $feed
      set copy_net [odb::dbNet_create $block clknet_$name]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      estimate_net_load $copy_net $cap_per_um
      lappend touched clknet_$name
    }
    set old [$driver getInst]
    foreach iterm [$old getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $old
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    estimate_net_load $feed $cap_per_um
    lappend touched [$feed getName]
  }
  return [list [lsort -unique $touched] $upsized]
}

# Hangs the registers whose names match one of patterns on a leaf buffer of
# their own, placed at their centre and fed from the net of their present
# clock path whose arrival (at the timer's present parasitics, with the wire
# to the leaf at wire_delay ps per um and buffer_delay for the leaf) comes
# nearest to advance (ps) before target. Used after the balance, so that no
# later step brings them back. Returns the names of the nets that changed.
proc advance_registers {patterns target advance buffer buffer_delay wire_delay prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set iterms {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend iterms $iterm
          }
        }
      }
    }
  }
  if {![llength $iterms]} {
    utl::error FLW 102 "no register matches $patterns"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]
  set wanted [expr {$target - $advance}]
  # the nets of the first register's clock path, up to the clock port
  set old_net [[lindex $iterms 0] getNet]
  set net $old_net
  set best ""
  set best_error inf
  set best_estimate 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    lassign [$driver getAvgXY] - x y
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($micron)}]
    set estimate [expr {$arrival + $wire_delay * $distance + $buffer_delay}]
    if {abs($estimate - $wanted) < $best_error} {
      set best $net
      set best_error [expr {abs($estimate - $wanted)}]
      set best_estimate $estimate
    }
    set input [clock_input_pin [$driver getInst]]
    if {$input eq ""} break
    set net [$input getNet]
  }
  if {$best eq ""} {
    utl::error FLW 103 "no clock net above [$old_net getName]"
  }
  set name ${prefix}_0
  set leaf [odb::dbInst_create $block $master $name]
  $leaf setLocation $centre_x $centre_y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $best
  set leaf_net [odb::dbNet_create $block clknet_$name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  estimate_net_load $old_net $::wire_cap
  estimate_net_load $best $::wire_cap
  estimate_net_load $leaf_net $::wire_cap
  utl::info FLW 104 [format "%d register clock pins from %s onto %s from %s, about %.1f ps at SS (target %.1f less %.1f)" \
    [llength $iterms] [$old_net getName] $name [$best getName] $best_estimate $target $advance]
  return [list [$old_net getName] [$best getName] clknet_$name]
}

# Mean late arrival at SS and early arrival at FF of the registers on a
# leaf net, by the timer's present parasitics: {ss ff count}.
proc leaf_arrivals {net} {
  set sum_s 0.0
  set sum_f 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    set sum_s [expr {$sum_s + $late}]
    set sum_f [expr {$sum_f + $early}]
    incr count
  }
  if {!$count} { return {} }
  return [list [expr {$sum_s / $count}] [expr {$sum_f / $count}] $count]
}

# The fast corner's balance of ungated ends
# The balance is made at SS. Registers behind a functional clock gate take
# the gate's RVT cell, whose delay falls more from SS to FF than that of the
# SLVT buffers and the wire on the other paths, so the ungated ends at the
# edges stand late at FF where they meet the target at SS: the egress
# registers 6 to 27 ps after the median at FF (run t20), which the
# verdict_ready inputs' hold then had to pay with data delay at 2.0 to 2.4
# ps of setup at SS for each ps. Each leaf whose registers stand later at FF
# than the median of all leaves by more than tolerance_ff (ps) takes RVT
# cells in its own part of the path (the leaf buffer and every buffer above
# it that drives nothing else), since swapping a cell's threshold keeps its
# footprint, pins and wires. The SS arrival this adds is then taken back by
# removing the balance's delay buffers from that part, the last first, while
# the leaf stays within tolerance_ss (ps) of the target at SS. Returns
# {leaves swapped removed touched_nets}.
proc refine_fast_corner {root_net target tolerance_ss tolerance_ff delay_prefixes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # leaves: buffers below root whose loads are all registers
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]] || [$load isBlock]} {
        set registers 0
        break
      }
      incr loads
    }
    if {!$registers || !$loads || ![below_clock_root $net $root_net]} continue
    set arrivals [leaf_arrivals $net]
    if {![llength $arrivals]} continue
    dict set leaves [$inst getName] $arrivals
  }
  # the median of the registers' FF arrivals, leaf by leaf weighted
  set weighted {}
  dict for {name arrivals} $leaves {
    lassign $arrivals ss ff count
    for {set k 0} {$k < $count} {incr k} { lappend weighted $ff }
  }
  set weighted [lsort -real $weighted]
  set median_ff [lindex $weighted [expr {[llength $weighted] / 2}]]
  utl::info FLW 106 [format "%d leaves, median FF arrival of their registers %.1f ps" [dict size $leaves] $median_ff]
  set refined 0
  set swapped 0
  set removed 0
  set touched {}
  dict for {name arrivals} $leaves {
    lassign $arrivals ss ff count
    if {$ff - $median_ff <= $tolerance_ff} continue
    set leaf [$block findInst $name]
    # the leaf's own part of the path
    set own [list $leaf]
    set inst $leaf
    while 1 {
      set input [clock_input_pin $inst]
      if {$input eq ""} break
      set net [$input getNet]
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal] && ![dummy_clock_load $iterm]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      lappend own $inst
    }
    set rvt_swaps {}
    set gone {}
    foreach inst $own {
      set master_name [[$inst getMaster] getName]
      if {![string match *_SL $master_name]} continue
      set rvt [$db findMaster [regsub {_SL$} $master_name _R]]
      if {$rvt eq "NULL"} continue
      $inst swapMaster $rvt
      lappend rvt_swaps [list $inst [$db findMaster $master_name] [$inst getName]]
    }
    if {![llength $rvt_swaps]} continue
    set leaf_net [[$leaf findITerm Y] getNet]
    lassign [leaf_arrivals $leaf_net] ss_now ff_now
    # delay buffers of the own part, nearest the leaf first, each taken out
    # only if the leaf then stays within tolerance of the target at SS
    foreach inst $own {
      if {$ss_now <= $target + $tolerance_ss} break
      if {![regexp "^([join $delay_prefixes |])_\[0-9\]+\$" [$inst getName]]} continue
      set in_pin [clock_input_pin $inst]
      set in_net [$in_pin getNet]
      set out_net [[$inst findITerm Y] getNet]
      set own_delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [$inst getName]/[[$in_pin getMTerm] getName]] arrival_max_rise]}]
      if {$ss_now - $own_delay < $target - $tolerance_ss} continue
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      dict set gone [$inst getName] 1
      odb::dbInst_destroy $inst
      if {[$out_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$out_net getWire]
      }
      odb::dbNet_destroy $out_net
      estimate_net_load $in_net $::wire_cap
      lappend touched [$in_net getName]
      incr removed
      lassign [leaf_arrivals $leaf_net] ss_now ff_now
    }
    # threshold swaps taken back, the farthest from the leaf first, while
    # the leaf stands late at SS
    set kept [llength $rvt_swaps]
    foreach entry [lreverse $rvt_swaps] {
      if {$ss_now <= $target + $tolerance_ss} break
      lassign $entry inst master name
      if {[dict exists $gone $name]} continue
      $inst swapMaster $master
      incr kept -1
      lassign [leaf_arrivals $leaf_net] ss_now ff_now
    }
    # no gain at FF: every swap back
    if {$kept && $ff_now > $ff - 2.0} {
      foreach entry $rvt_swaps {
        lassign $entry inst master name
        if {[dict exists $gone $name]} continue
        $inst swapMaster $master
      }
      set kept 0
      lassign [leaf_arrivals $leaf_net] ss_now ff_now
    }
    set count_swapped $kept
    incr swapped $kept
    utl::info FLW 108 [format "%s: %d cells to RVT; SS %.1f to %.1f ps, FF %.1f to %.1f ps (median %.1f)" \
      $name $count_swapped $ss $ss_now $ff $ff_now $median_ff]
    incr refined
  }
  return [list $refined $swapped $removed [lsort -unique $touched]]
}


# Sets a lumped wire load on a net that lost its extracted parasitics,
# at cap_per_um (fF) over its driver-to-loads half perimeter.
proc estimate_net_load {net cap_per_um} {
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
  set_load [expr {$length * $cap_per_um}] [get_nets [$net getName]]
}

# Straight feeds for subtrees late at FF
# The tree builder's trunk to the east edge climbs up and down the spine's
# centre before it turns east: in run t20 the chain from clkrep_53_2 stood
# at x = 300.8 um at y = 99.9, 80.7, 61.3, 104.5, 123.1, 104.0 and 84.8 um,
# seven BUFx12 (SLVT) and about 120 um of wire, before 97 um of wire to the
# east; its 96 registers, the egress FIFOs among them, stood 10 to 27 ps
# after the median at FF where they met the target at SS. For each highest
# buffer whose ends all stand later at FF than the median of all leaves by
# more than tolerance_ff (ps), the chain of buffers below it that drive one
# buffer each is made straight: a buffer feeds the farthest later one of the
# chain within reach (um), and those between go. The time this saves at SS
# goes back as RVT delay buffers (delay_cell) ahead of the subtree, whose
# delay falls more from SS to FF than that of the SLVT stages and wire they
# replace, so that the ends keep their arrival at SS and come earlier at FF.
# Nets whose pins changed lose their extracted parasitics in the timer and
# take a lumped wire load of cap_per_um (fF) over their half perimeter.
# Returns {subtrees buffers_removed buffers_added touched_nets}.
proc straighten_late_subtrees {root_net tolerance_ss tolerance_ff reach cap_per_um delay_cell prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  # leaves and their arrivals
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_clock_load $iterm]} continue
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]] || [$load isBlock]} {
        set registers 0
        break
      }
      incr loads
    }
    if {!$registers || !$loads || ![below_clock_root $net $root_net]} continue
    set arrivals [leaf_arrivals $net]
    if {![llength $arrivals]} continue
    dict set leaves [$inst getName] $arrivals
  }
  set weighted {}
  dict for {name arrivals} $leaves {
    lassign $arrivals ss ff count
    for {set k 0} {$k < $count} {incr k} { lappend weighted $ff }
  }
  set weighted [lsort -real $weighted]
  set median_ff [lindex $weighted [expr {[llength $weighted] / 2}]]
  # each buffer's earliest end at FF against the median, and its leaves
  set least {}
  set below {}
  set parent {}
  dict for {name arrivals} $leaves {
    lassign $arrivals ss ff count
    set late [expr {$ff - $median_ff}]
    set inst [$block findInst $name]
    set previous ""
    while {$inst ne "NULL"} {
      set key [$inst getName]
      if {![dict exists $least $key] || [dict get $least $key] > $late} {
        dict set least $key $late
      }
      dict lappend below $key $name
      if {$previous ne ""} { dict set parent $previous $key }
      set previous $key
      set input [clock_input_pin $inst]
      if {$input eq ""} break
      set driver ""
      foreach candidate [[$input getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst getName] eq [$block getName]} break
    }
  }
  set subtrees 0
  set removed 0
  set added 0
  set touched {}
  dict for {key late} $least {
    if {$late <= $tolerance_ff} continue
    if {[dict exists $parent $key] && [dict get $least [dict get $parent $key]] > $tolerance_ff} continue
    set top [$block findInst $key]
    if {![string match BUF* [[$top getMaster] getName]]} continue
    # the chain of buffers that drive one buffer each
    set chain [list $top]
    while 1 {
      set net [[[lindex $chain end] findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dummy_clock_load $iterm]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match BUF* [[$next getMaster] getName]]} break
      lappend chain $next
    }
    if {[llength $chain] < 3} continue
    # the subtree's mean arrivals before
    set leaf_nets {}
    foreach leaf [lsort -unique [dict get $below $key]] {
      lappend leaf_nets [[[$block findInst $leaf] findITerm Y] getNet]
    }
    lassign [subtree_arrivals $leaf_nets] ss_before ff_before
    # straight: each kept buffer feeds the farthest one within reach
    set kept [list [lindex $chain 0]]
    set i 0
    set gone 0
    while {$i < [llength $chain] - 1} {
      lassign [[[lindex $chain $i] findITerm Y] getAvgXY] - x y
      set j [expr {$i + 1}]
      for {set k [expr {[llength $chain] - 1}]} {$k > $i + 1} {incr k -1} {
        lassign [[[lindex $chain $k] findITerm A] getAvgXY] - kx ky
        if {(abs($kx - $x) + abs($ky - $y)) / double($micron) <= $reach} {
          set j $k
          break
        }
      }
      if {$j > $i + 1} {
        set feed [[[lindex $chain $i] findITerm Y] getNet]
        set target_pin [[lindex $chain $j] findITerm A]
        $target_pin disconnect
        for {set m [expr {$i + 1}]} {$m < $j} {incr m} {
          set inst [lindex $chain $m]
          set out [[$inst findITerm Y] getNet]
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out
          incr gone
        }
        $target_pin connect $feed
        estimate_net_load $feed $cap_per_um
        lappend touched [$feed getName]
      }
      lappend kept [lindex $chain $j]
      set i $j
    }
    if {!$gone} continue
    incr removed $gone
    lassign [subtree_arrivals $leaf_nets] ss_straight ff_straight
    # RVT delay ahead of the top until the SS arrival is back
    set top_pin [$top findITerm A]
    lassign [$top_pin getAvgXY] - x y
    set ss_now $ss_straight
    set ff_now $ff_straight
    set count 0
    set ss_steps [list $ss_now]
    set ff_steps [list $ff_now]
    while {$ss_now < $ss_before && $count < 20} {
      set feed [$top_pin getNet]
      $top_pin disconnect
      set name ${prefix}_$added
      set new [odb::dbInst_create $block $delay_master $name]
      $new setLocation $x [expr {$y + 270 * ($count + 1)}]
      $new setPlacementStatus PLACED
      [$new findITerm A] connect $feed
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      [$new findITerm Y] connect $net
      $top_pin connect $net
      lappend touched [$feed getName]
      incr added
      incr count
      lassign [subtree_arrivals $leaf_nets] ss_now ff_now
      lappend ss_steps $ss_now
      lappend ff_steps $ff_now
    }
    # The last buffer stays only if it brings the SS arrival nearer, and no
    # buffer stays that takes the FF arrival past the median. Run t21 gave
    # the egress subtrees one buffer each (FF from 452 to 468 ps against a
    # median of 460.8 ps by this timer, 22.5 ps at FF and 34.4 ps at SS by
    # sign-off's), and their verdict_ready inputs then missed hold at FF by
    # up to 21.1 ps with too little setup slack at SS for data delay: to
    # those paths a ps at FF is worth about twice a ps at SS.
    set keep $count
    if {$keep && $ss_now - $ss_before > $ss_before - [lindex $ss_steps end-1]} {
      incr keep -1
    }
    while {$keep && [lindex $ff_steps $keep] > $median_ff} {
      incr keep -1
    }
    while {$count > $keep} {
      set last [$block findInst ${prefix}_[expr {$added - 1}]]
      set feed [[$last findITerm A] getNet]
      set out [[$last findITerm Y] getNet]
      $top_pin disconnect
      foreach iterm [$last getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $out
      $top_pin connect $feed
      incr added -1
      incr count -1
    }
    set ss_now [lindex $ss_steps $count]
    set ff_now [lindex $ff_steps $count]
    utl::info FLW 113 [format "%s: subtree of %d leaves, %d of %d chain buffers out, %d %s in; SS %.1f, %.1f, %.1f ps; FF %.1f, %.1f, %.1f ps (median %.1f)" \
      $key [llength $leaf_nets] $gone [llength $chain] $count $delay_cell $ss_before $ss_straight $ss_now \
      $ff_before $ff_straight $ff_now $median_ff]
    incr subtrees
  }
  set existing {}
  foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} { lappend existing $name }
  }
  return [list $subtrees $removed $added $existing]
}

# Mean SS and FF arrivals over the registers of leaf nets: {ss ff}.
proc subtree_arrivals {leaf_nets} {
  set sum_s 0.0
  set sum_f 0.0
  set count 0
  foreach net $leaf_nets {
    set arrivals [leaf_arrivals $net]
    if {![llength $arrivals]} continue
    lassign $arrivals ss ff n
    set sum_s [expr {$sum_s + $ss * $n}]
    set sum_f [expr {$sum_f + $ff * $n}]
    incr count $n
  }
  if {!$count} { return {0 0} }
  return [list [expr {$sum_s / $count}] [expr {$sum_f / $count}]]
}

# Feeds for capture registers early at FF
# The input budgets count from the register at the mean clock arrival, with
# 5% OCV on that register's whole clock path and on the capture register's,
# so an input's hold window at FF shrinks where its capture registers stand
# late at FF. The egress registers' clock climbs the spine's centre and runs
# 290 um east on SLVT stages and wire, which slow 1.45 times from FF to SS
# against about 1.6 for the mean (runs/closure_t22.rst), and the
# verdict_ready inputs missed hold at FF by up to 16.4 ps in run t23 with too
# little setup at SS for data delay. Each highest buffer below tap_net whose
# registers all match one of patterns, and whose input is not on tap_net,
# leaves its net; the tops within reach/2 of each other share one chain of
# buffers from tap_net, spread evenly on the straight line from the tap's
# driver to their centre. Stages go in one at a time, each slow_cell (RVT,
# whose delay falls about 2.6 times from SS to FF) or fast_cell (SLVT, about
# 1.5 times) by what the rest of the way asks: until the group's registers
# are back at their SS arrival (mean) and advance_ff ps earlier at FF than
# before. New and changed nets take a lumped wire load of cap_per_um (fF)
# over their half perimeter until they are extracted. Returns
# {groups buffers_added touched_nets}.
proc advance_fast_corner {tap_net patterns advance_ff reach cap_per_um slow_cell fast_cell prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set masters [dict create slow [[ord::get_db] findMaster $slow_cell] fast [[ord::get_db] findMaster $fast_cell]]
  # registers below every clock cell: {matching other}
  set counts {}
  set leaf_nets {}
  proc ::advance_below {inst patterns} {
    upvar counts counts leaf_nets leaf_nets
    set key [$inst getName]
    if {[dict exists $counts $key]} { return [dict get $counts $key] }
    set matching 0
    set other 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK"} continue
      set registers 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [dummy_clock_load $load]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock]} {
          incr other 1000
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set name [string map {\\ {}} [$load_inst getName]]
          set hit 0
          foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
          }
          if {$hit} { incr matching; incr registers } else { incr other }
        } else {
          lassign [::advance_below $load_inst $patterns] m o
          incr matching $m
          incr other $o
        }
      }
      if {$registers} { dict set leaf_nets $key [$net getName] }
    }
    dict set counts $key [list $matching $other]
    return [list $matching $other]
  }
  set tap_driver ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} { set tap_driver $iterm }
  }
  if {$tap_driver eq ""} {
    utl::error FLW 118 "tap net [$tap_net getName] has no driver"
  }
  ::advance_below [$tap_driver getInst] $patterns
  # the highest all-matching buffers
  set parent {}
  dict for {key -} $counts {
    set inst [$block findInst $key]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [dict exists $counts [[$load getInst] getName]]} {
          dict set parent [[$load getInst] getName] $key
        }
      }
    }
  }
  set tops {}
  dict for {key count} $counts {
    lassign $count matching other
    if {!$matching || $other} continue
    set inst [$block findInst $key]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[dict exists $parent $key]} {
      set up [dict get $parent $key]
      lassign [dict get $counts $up] up_matching up_other
      if {!$up_other && [string match BUF* [[[$block findInst $up] getMaster] getName]]} continue
    }
    if {[[$inst findITerm A] getNet] eq $tap_net} continue
    lappend tops $inst
  }
  # groups of tops within reach/2
  set groups {}
  foreach inst [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $tops] {
    lassign [[$inst findITerm A] getAvgXY] - x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [[[lindex $groups $g 0] findITerm A] getAvgXY] - gx gy
      if {(abs($gx - $x) + abs($gy - $y)) / double($micron) <= $reach / 2.0} {
        lset groups $g [concat [lindex $groups $g] [list $inst]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $inst] }
  }
  lassign [$tap_driver getAvgXY] - tap_x tap_y
  set added 0
  set touched [list [$tap_net getName]]
  foreach group $groups {
    # the group's leaf nets and arrivals before
    set nets {}
    set stack $group
    while {[llength $stack]} {
      set inst [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $leaf_nets [$inst getName]]} {
        lappend nets [$block findNet [dict get $leaf_nets [$inst getName]]]
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [dict exists $counts [[$load getInst] getName]]} {
            lappend stack [$load getInst]
          }
        }
      }
    }
    lassign [subtree_arrivals $nets] ss_before ff_before
    set ff_target [expr {$ff_before - $advance_ff}]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach inst $group {
      set pin [$inst findITerm A]
      lassign [$pin getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      lappend touched [[$pin getNet] getName]
      $pin disconnect
      lappend pins $pin
    }
    set end_x [expr {$sum_x / [llength $group]}]
    set end_y [expr {$sum_y / [llength $group]}]
    # The chain grows one stage at a time at the tap, so that its first
    # stage, an SLVT one, stays the one that drives the tops.
    set stages {}
    set kinds {}
    set ss_now 0.0
    set ff_now 0.0
    set ss_steps {}
    while {[llength $stages] < 40} {
      if {![llength $stages]} {
        set kind fast
      } else {
        set rest_ss [expr {$ss_before - $ss_now}]
        set rest_ff [expr {$ff_target - $ff_now}]
        set kind [expr {$rest_ff <= 0 || $rest_ss > 2.0 * $rest_ff ? "slow" : "fast"}]
      }
      set name ${prefix}_$added
      set new [odb::dbInst_create $block [dict get $masters $kind] $name]
      $new setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      [$new findITerm Y] connect $net
      if {[llength $stages]} {
        set first_pin [[lindex $stages 0] findITerm A]
        $first_pin disconnect
        $first_pin connect $net
      } else {
        foreach pin $pins { $pin connect $net }
      }
      [$new findITerm A] connect $tap_net
      set stages [linsert $stages 0 $new]
      set kinds [linsert $kinds 0 $kind]
      incr added
      advance_spread $stages $tap_x $tap_y $end_x $end_y $cap_per_um
      lassign [subtree_arrivals $nets] ss_now ff_now
      lappend ss_steps $ss_now
      if {$ss_now >= $ss_before} break
    }
    # The last stage stays only if it brings the SS arrival nearer.
    if {[llength $stages] > 1 && $ss_now - $ss_before > $ss_before - [lindex $ss_steps end-1]} {
      set last [lindex $stages 0]
      set out [[$last findITerm Y] getNet]
      set next_pin [[lindex $stages 1] findITerm A]
      foreach iterm [$last getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $out
      $next_pin connect $tap_net
      set stages [lrange $stages 1 end]
      set kinds [lrange $kinds 1 end]
      incr added -1
      advance_spread $stages $tap_x $tap_y $end_x $end_y $cap_per_um
      lassign [subtree_arrivals $nets] ss_now ff_now
    }
    foreach stage $stages {
      lappend touched [[[$stage findITerm Y] getNet] getName]
    }
    utl::info FLW 119 [format "%s: %d tops, %d leaf nets, %d stages (%d %s, %d %s) from %s over %.1f um; SS %.1f to %.1f ps, FF %.1f to %.1f ps (target %.1f)" \
      [[lindex $group 0] getName] [llength $group] [llength $nets] [llength $stages] \
      [llength [lsearch -all $kinds slow]] $slow_cell [llength [lsearch -all $kinds fast]] $fast_cell \
      [$tap_net getName] [expr {(abs($end_x - $tap_x) + abs($end_y - $tap_y)) / double($micron)}] \
      $ss_before $ss_now $ff_before $ff_now $ff_target]
  }
  rename ::advance_below {}
  set existing {}
  foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} { lappend existing $name }
  }
  return [list [llength $groups] $added $existing]
}

# Places a chain's stages (from its tap) evenly on the straight line from the
# tap's driver to the end, the last stage at the end, and gives their nets a
# lumped wire load of cap_per_um (fF) over their half perimeter.
proc advance_spread {stages tap_x tap_y end_x end_y cap_per_um} {
  set n [llength $stages]
  for {set k 0} {$k < $n} {incr k} {
    [lindex $stages $k] setLocation [expr {int($tap_x + ($end_x - $tap_x) * ($k + 1.0) / $n)}] \
      [expr {int($tap_y + ($end_y - $tap_y) * ($k + 1.0) / $n)}]
  }
  foreach stage $stages {
    estimate_net_load [[$stage findITerm Y] getNet] $cap_per_um
  }
}

# Threshold of the capture registers' own chains on extracted parasitics
# The clock ECO builds the chains of advance_fast_corner on its own estimate
# of their new nets; on sign-off's extraction of run t25's first clock ECO
# the two egress chains came 47 to 61 ps earlier at FF than before, where the
# ECO had aimed at 35, and the long one (lanes 0 and 1, 181 um) also 30 ps
# earlier at SS, which left their verdict_ready inputs 58 to 61 ps short of
# setup. Threshold swaps keep every pin and wire, so the extraction still
# holds after them: each chain's SLVT stages, from the tap, take the RVT cell
# one at a time, while the worst setup at SS of the paths into its
# registers (sign-off's endpoint tables in signoff_run) is under
# setup_target (ps), as long as the worst hold at FF of those paths stays at
# hold_floor (ps) or more, and the worst setup of the paths that its
# registers launch stays at setup_target or more. Hold counts only at the
# endpoints with less than free_setup (ps) of setup at SS: the others (scan
# hops above all) take the hold ECO's delay. The swaps' effect on the
# registers' clock is read from the timer: the mean late arrival at SS and
# the mean early arrival at FF of the chain's registers, with the OCV
# derates of the sign-off constraints (5%) on their other sides. Returns the
# names of the swapped cells.
proc tune_fast_chains {tap_net prefix signoff_run setup_target hold_floor free_setup} {
  set block [ord::get_db_block]
  # sign-off's endpoint rows: {slack endpoint startpoint}
  set setup_rows {}
  set hold_rows {}
  foreach table [glob -nocomplain $signoff_run/timing/*/*/sta.tsv] {
    set corner [file tail [file dirname $table]]
    if {$corner ni {SS FF}} continue
    set file [open $table]
    while {[gets $file line] >= 0} {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "slack"} continue
      set check [lindex $fields 2]
      set row [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5] [lindex $fields 6]]
      if {$corner eq "SS" && $check in {setup {output setup}}} { lappend setup_rows $row }
      if {$corner eq "FF" && $check in {hold {output hold}}} { lappend hold_rows $row }
    }
    close $file
  }
  if {![llength $setup_rows] || ![llength $hold_rows]} {
    utl::error FLW 121 "no setup or hold rows in $signoff_run/timing"
  }
  set swapped {}
  foreach head_term [$tap_net getITerms] {
    if {![$head_term isInputSignal] || ![string match ${prefix}_* [[$head_term getInst] getName]]} continue
    # the chain from the tap
    set chain [list [$head_term getInst]]
    while 1 {
      set loads {}
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || ![string match ${prefix}_* [[[lindex $loads 0] getInst] getName]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    # its registers
    set registers {}
    set pins {}
    set stack [list [[[lindex $chain end] findITerm Y] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          dict set registers [string map {\\ {}} [$inst getName]] 1
          lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
          }
        }
      }
    }
    # worst slacks round the registers
    set setup_in inf
    set setup_out inf
    set hold_in inf
    set endpoint_setup {}
    foreach row $setup_rows {
      lassign $row slack endpoint startpoint
      if {![dict exists $endpoint_setup $endpoint] || [dict get $endpoint_setup $endpoint] > $slack} {
        dict set endpoint_setup $endpoint $slack
      }
      set end_in [dict exists $registers [file dirname $endpoint]]
      set start_in [dict exists $registers [file dirname $startpoint]]
      if {$end_in && !$start_in} { set setup_in [expr {min($setup_in, $slack)}] }
      if {$start_in && !$end_in} { set setup_out [expr {min($setup_out, $slack)}] }
    }
    # Only the inputs with little setup room count for hold: the rest (scan
    # hops, slow paths) take the hold ECO's delay.
    foreach row $hold_rows {
      lassign $row slack endpoint startpoint
      if {[dict exists $registers [file dirname $endpoint]] && ![dict exists $registers [file dirname $startpoint]] &&
          [dict exists $endpoint_setup $endpoint] && [dict get $endpoint_setup $endpoint] < $free_setup} {
        set hold_in [expr {min($hold_in, $slack)}]
      }
    }
    set before [list $setup_in $setup_out $hold_in]
    lassign [fast_chain_arrivals $pins] ss ff
    set count 0
    foreach stage $chain {
      if {$setup_in >= $setup_target} break
      set master [[$stage getMaster] getName]
      if {![string match *_SL $master]} continue
      set slower [[ord::get_db] findMaster [regsub {_SL$} $master _R]]
      if {$slower eq "NULL"} continue
      $stage swapMaster $slower
      lassign [fast_chain_arrivals $pins] ss_now ff_now
      set delta_ss [expr {$ss_now - $ss}]
      set delta_ff [expr {$ff_now - $ff}]
      # late SS arrivals carry 1.05, early FF ones 0.95
      set new_in [expr {$setup_in + $delta_ss * 0.95 / 1.05}]
      set new_out [expr {$setup_out - $delta_ss}]
      set new_hold [expr {$hold_in - $delta_ff * 1.05 / 0.95}]
      if {$new_hold < $hold_floor || $new_out < $setup_target} {
        $stage swapMaster [[ord::get_db] findMaster $master]
        break
      }
      set setup_in $new_in
      set setup_out $new_out
      set hold_in $new_hold
      set ss $ss_now
      set ff $ff_now
      lappend swapped [$stage getName]
      incr count
    }
    utl::info FLW 122 [format "%s: chain of %d stages to %d registers, %d stages to RVT; setup in %.1f to %.1f ps, setup out %.1f to %.1f ps, hold in %.1f to %.1f ps (estimate)" \
      [[lindex $chain 0] getName] [llength $chain] [dict size $registers] $count \
      [lindex $before 0] $setup_in [lindex $before 1] $setup_out [lindex $before 2] $hold_in]
  }
  return $swapped
}

# Mean late arrival (SS) and mean early arrival (FF) of clock pins: {ss ff}.
proc fast_chain_arrivals {pins} {
  set sum_s 0.0
  set sum_f 0.0
  set count 0
  foreach pin $pins {
    if {![llength $pin]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    set sum_s [expr {$sum_s + $late}]
    set sum_f [expr {$sum_f + $early}]
    incr count
  }
  if {!$count} {
    utl::error FLW 123 "no clock arrival at the chain's registers"
  }
  return [list [expr {$sum_s / $count}] [expr {$sum_f / $count}]]
}
