# Procedures of the hold ECO on the routed top (eco_hold.tcl)

# The fill cells of every threshold flavour.
proc eco_fillers {} {
  set fillers {}
  foreach cell_name $::fill_cells {
    foreach flavour {L R SL} {
      lappend fillers [regsub {_L$} $cell_name _$flavour]
    }
  }
  return $fillers
}

# Fill out, and the global router following the edits from here: started
# after them, it routed none of the new nets (run t17's first hold ECO left
# 1,417 nets open, which sign-off's parasitics and LVS checks found).
proc eco_begin {} {
  remove_fillers
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  global_route -start_incremental
}

# The nets in names lose their wires; the global router ends its
# incremental run and detailed routing follows. Fails on any routing
# violation and on any net with a driver and a load but no wires, then
# fills and writes output.odb, .def and .v.
proc eco_finish {names output label} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/[file tail $output]_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    utl::error FLW 64 "$markers routing violations remain after the $label, see $report"
  }
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {[llength $open]} {
    utl::error FLW 75 "[llength $open] nets without wires after the $label: [lrange $open 0 4]"
  }
  set fillers [eco_fillers]
  filler_placement $fillers
  check_placement -verbose
  global_connect
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $output.v
}
