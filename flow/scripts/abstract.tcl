# Abstract views of a hardened level, for the level above
source $::env(FLOW_DIR)/scripts/load.tcl
set source $::env(BUILD_DIR)/$::env(ABSTRACT_SOURCE)
read_db $source.odb
set views $::env(BUILD_DIR)/$level

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock to output. The flow
# constraints keep scan_en free, so the view has the scan arcs too, and the
# timing view leaves out the inputs' driving cell, whose delay would otherwise
# go into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
read_spef $source.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views.$corner.lib

# Mean clock arrival of the boundary registers
# The level above balances its clock ends against this level's boundary
# registers: those that a data input reaches through logic alone, or that
# reach a data output so. The view's max_clock_tree_path is the latest
# register, which stands some 17 ps after their mean at SS, and a balance to
# it puts the registers above that much late. The walk follows nets through
# combinational cells in the database; clock, reset and scan ports start none.
proc boundary_cells {bterms direction} {
  set seen [dict create]
  set found [dict create]
  set nets {}
  foreach bterm $bterms { lappend nets [$bterm getNet] }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {$direction eq "forward" && $io ne "INPUT"} continue
      if {$direction eq "backward" && $io ne "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set oio [$other getIoType]
        if {($direction eq "forward" && $oio eq "OUTPUT") || ($direction eq "backward" && $oio eq "INPUT")} {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}
set ins {}
set outs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_in|scan_out|test_mode)} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend ins $bterm
  } else {
    lappend outs $bterm
  }
}
set registers [lsort -unique [concat [boundary_cells $ins forward] [boundary_cells $outs backward]]]
set arrivals {}
foreach name $registers {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
if {![llength $arrivals]} {
  utl::error FLW 150 "no boundary register with a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $views.$corner.clock w]
puts $file "# mean clock arrival of the boundary registers at $corner, written by flow/scripts/abstract.tcl"
puts $file "boundary_registers [llength $arrivals]"
puts $file [format "mean_arrival_ps %.2f" $mean]
puts $file [format "min_arrival_ps %.2f" [tcl::mathfunc::min {*}$arrivals]]
puts $file [format "max_arrival_ps %.2f" [tcl::mathfunc::max {*}$arrivals]]
close $file
utl::info FLW 151 [format "%d boundary registers, mean clock arrival %.1f ps at %s" [llength $arrivals] $mean $corner]

# The routed block obstructs M1 to M6 whole, which leaves M7 and above to the top.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views.lef
}
