# Hold ECO on the routed top, from a sign-off run's own endpoint slacks
#
# Reads every mode's and corner's endpoint table (timing/MODE/CORNER/sta.tsv)
# of the sign-off run in ECO_SIGNOFF, and puts a chain of delay buffers in
# front of each endpoint whose hold slack anywhere is under ECO_HOLD_TARGET
# (ps), as long as its setup slack at the slow corner leaves room for them.
# Only the new buffers are placed; the nets whose pins changed lose their
# wires and are routed again with the rest left as they are. Writes
# 6_eco.odb, .def, .v and .spef beside the input database.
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
set short 0
dict for {pin slack} $hold {
  if {$slack >= $target} continue
  set count [expr {int(ceil(($target - $slack) / $step_fast))}]
  set room inf
  if {[dict exists $setup $pin]} {
    set room [expr {[dict get $setup $pin] - $setup_room}]
  }
  set allowed [expr {$room == inf ? $count : int(floor($room / $step_slow))}]
  if {$allowed < $count} {
    utl::warn FLW 62 [format "%s: hold %.1f ps wants %d buffers, setup room for %d" $pin $slack $count $allowed]
    set count [expr {max(0, $allowed)}]
    incr short
  }
  if {$count == 0} continue
  set sta_pin [get_pins $pin]
  set separator [string last / $pin]
  # the database escapes the brackets of bus registers' names
  set inst_name [string map {[ {\[} ] {\]}} [string range $pin 0 [expr {$separator - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 65 "no instance for endpoint $pin"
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
utl::info FLW 63 "$added delay buffers in front of [llength $touched] endpoints, $short short of setup room"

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
