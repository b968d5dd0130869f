# Hold ECO on the routed top, from a sign-off run's own endpoint slacks
#
# Reads every mode's and corner's endpoint table (timing/MODE/CORNER/sta.tsv)
# of the sign-off run in ECO_SIGNOFF, and for each endpoint whose hold slack
# anywhere is under ECO_HOLD_TARGET (ps) puts chains of delay buffers on its
# shortest path, at the input pins where the setup slack at SS leaves room
# for them (the flow's timer on sign-off's parasitics finds the path and
# the slacks). Only the new buffers are placed; the nets whose pins changed
# lose their wires and are routed again with the rest left as they are.
# Writes 6_eco.odb, .def, .v and .spef beside the input database.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
# ECO_INPUT names the routed database it starts from (the clock ECO's
# 6_clk, or 6_final).
set final $::env(BUILD_DIR)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set eco $::env(BUILD_DIR)/6_eco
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
set step_fast 9.0
set step_slow 32.0
set setup_room 10.0

read_db $final.odb
set block [ord::get_db_block]

# endpoint slacks
# A row: slack, min or max, check, ..., slack in ns, endpoint pin, startpoint.
set hold {}
set setup {}
set tables [glob -nocomplain $signoff_run/timing/*/*/sta.tsv]
if {[llength $tables] == 0} {
  utl::error FLW 60 "no endpoint table in $signoff_run/timing"
}
foreach table $tables {
  set corner [file tail [file dirname $table]]
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} continue
    set check [lindex $fields 2]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    set pin [lindex $fields 5]
    if {$check eq "hold"} {
      if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
        dict set hold $pin $slack
      }
    } elseif {$check eq "setup" && $corner eq "SS"} {
      if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
        dict set setup $pin $slack
      }
    }
  }
  close $file
}
utl::info FLW 61 "[llength $tables] endpoint tables, [dict size $hold] hold endpoints"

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

proc hold_path_pins {pin_name} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  # The path's pins, from its start: only the input pins after its
  # last port or clock net (the startpoint) can take delay.
  set pins {}
  foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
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
  return $pins
}

set plan {}
set short 0
set on_path 0
dict for {pin slack} $hold {
  if {$slack >= $target} continue
  set need [expr {int(ceil(($target - $slack) / $step_fast))}]
  set candidates {}
  foreach candidate [hold_path_pins $pin] {
    lappend candidates [list $candidate [setup_room_at $candidate $setup $setup_room]]
  }
  if {![llength $candidates]} {
    set candidates [list [list $pin [setup_room_at $pin $setup $setup_room]]]
  }
  set spent 0.0
  set placed 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {$placed >= $need} break
    lassign $entry candidate room
    set room [expr {$room - $spent}]
    set count [expr {$room == inf ? $need - $placed : min($need - $placed, int(floor($room / $step_slow)))}]
    if {$count <= 0} continue
    if {![dict exists $plan $candidate] || [dict get $plan $candidate] < $count} {
      dict set plan $candidate $count
    }
    if {$candidate ne $pin} {
      incr on_path $count
    }
    incr placed $count
    set spent [expr {$spent + $count * $step_slow}]
  }
  if {$placed < $need} {
    utl::warn FLW 62 [format "%s: hold %.1f ps wants %d buffers, setup room for %d on its path" $pin $slack $need $placed]
    incr short
  }
}

# buffer chains
eco_begin
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set touched {}
set added 0
dict for {pin count} $plan {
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
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
utl::info FLW 63 "$added delay buffers at [dict size $plan] pins ($on_path of them on paths ahead of their endpoint), $short endpoints short of setup room"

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
