# Slew at every pin of the clock tree against the mode SDC's clock max transition
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# libraries
source [file join [file dirname [info script]] liberty.tcl]
set letters [read_kit_liberty $platform $corner [file join $::env(BUILD_ROOT) checks liberty]]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $blocks {
  read_liberty $::env(BUILD_ROOT)/$block/$block.$letters.lib
}
read_db $::env(DATABASE)

# parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# clock limit
# OpenSTA keeps the SDC's slew limit on clocks but has no command that reads
# it back, so set_max_transition is watched while the SDC is read.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
  if {[llength $clocks] && [lsearch -exact $args -data_path] < 0} {
    lappend ::clock_limits [lindex $values 0]
  }
  ::sdc_set_max_transition {*}$args
}
# The top's capture constraints leave scan_en free here, since with it at 0
# OpenSTA passes no clock edge through the group gates (checks.mk reads the
# flow constraints for the top's function mode for the same reason).
set ::clock_tree_built 1
set ::test_pins_free 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[llength $clock_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_limits]
  set source "the SDC"
} elseif {[info exists ::env(CLOCK_MAX_SLEW)]} {
  set limit $::env(CLOCK_MAX_SLEW)
  set source "CLOCK_MAX_SLEW"
} else {
  utl::error FLW 21 "$::env(SDC) sets no max transition on its clocks; give CLOCK_MAX_SLEW in ps"
}

# clock tree pins
proc pin_kind {pin} {
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return "macro clock pins"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    return "register clock pins"
  } elseif {[regexp {^ICG} $cell]} {
    return "clock gates"
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return "buffers and inverters"
  }
  return "muxes and other cells"
}

set slews {}
foreach inst [sta::network_leaf_instances] {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock $pin]} {
      lappend slews [list [sta::pin_property $pin slew_max] [get_full_name $pin] [pin_kind $pin]]
    }
  }
  $pins finish
}
set slews [lsort -real -decreasing -index 0 $slews]

# report
set report [expr {[info exists ::env(REPORT)] ? [open $::env(REPORT) w] : "stdout"}]
puts $report "clock slew, corner $corner, mode SDC $::env(SDC), parasitics $parasitics"
puts $report [format "limit %.1f ps from %s" $limit $source]
puts $report ""
puts $report [format "%-24s %6s %9s %5s  %s" kind pins "worst ps" over "worst pin"]
foreach kind {"buffers and inverters" "clock gates" "muxes and other cells" "register clock pins" "macro clock pins"} {
  set members [lsearch -all -inline -index 2 -exact $slews $kind]
  if {![llength $members]} continue
  set over 0
  foreach member $members {
    if {[lindex $member 0] > $limit} { incr over }
  }
  lassign [lindex $members 0] worst name
  puts $report [format "%-24s %6d %9.1f %5d  %s" $kind [llength $members] $worst $over $name]
}

set violations {}
foreach entry $slews {
  if {[lindex $entry 0] <= $limit} break
  lappend violations $entry
}
if {[llength $violations]} {
  puts $report ""
  puts $report "pins over the limit"
  foreach entry $violations {
    lassign $entry slew name kind
    puts $report [format "%9.1f  %s (%s)" $slew $name $kind]
  }
}
if {$report ne "stdout"} {
  close $report
}

set worst [lindex $slews 0]
if {[llength $violations]} {
  puts [format "clock_slew: FAIL, %d of %d clock pins over %.1f ps, worst %.1f ps at %s" \
    [llength $violations] [llength $slews] $limit [lindex $worst 0] [lindex $worst 1]]
  exit 1
}
puts [format "clock_slew: pass, %d clock pins at most %.1f ps (%s), limit %.1f ps" \
  [llength $slews] [lindex $worst 0] [lindex $worst 1] $limit]
