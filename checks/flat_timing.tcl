# Flat timing of the top with the partition netlist in all four instances, one mode and corner
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
suppress_msg 1212 198

# libraries
# One corner a session: with several loaded, generated clocks mix the
# corners' latencies.
source [file join [file dirname [info script]] liberty.tcl]
read_kit_liberty $platform $corner $report_dir/liberty
# SRAMs have a typical view only
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design powassan_rl

# parasitics
set routed [expr {[info exists ::env(TOP_SPEF)] && [info exists ::env(PARTITION_SPEF)]}]
if {$routed} {
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

# constraints
# Without parasitics the netlists have no clock tree yet, and clocks stay ideal.
# With test_mode at 0, or scan_en at 0 in capture, the group gates' enables are
# constant and OpenSTA passes no edge through them on a propagated tree, which
# would leave every register behind them untimed. Function mode is therefore
# read through the flow constraints, which keep both pins free and stop clk at
# the APB clock mux, and capture with scan_en free. Both time a superset of
# the mode's paths.
set ::clock_tree_built $routed
set ::test_pins_free 1
set ::timing_check 1
if {$mode eq "func"} {
  read_sdc constraints/powassan_rl.flow.sdc
} else {
  read_sdc constraints/powassan_rl.$mode.sdc
}

# scan_en is static around the test clock's pulses (specification, Clocks and
# modes), as the flow constraints bound it, so its free capture paths are not
# timed at the test clock.
if {$mode eq "capture"} {
  set_max_delay 4480 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
# Function mode holds test_mode and scan_en at 0, which this check can't do
# without stopping the clock at the group gates, so the paths that only the
# test modes have are taken out by hand. The reset synchronizers then pass
# their second stage (rl_reset_sync), so rst_n and presetn reach only their
# asynchronous resets; scan_in reaches only scan inputs; and the group gates'
# enables are constant, whatever the select registers hold. The test-mode
# constraints set both resets false (the tester changes them only with the
# clocks stopped) and time the other two in shift.
if {$mode eq "func"} {
  set_false_path -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -from [get_cells {u_test_clocks.group_select*}] -to [get_pins {u_test_clocks.u_group_gate*.u_cell/ENA}]
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

puts "flat_timing_step: constraints read at [clock format [clock seconds] -format %T]"

# slack
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  set slack [[lindex $ends 0] slack]
  if {$slack > 1e20} {
    return "none"
  }
  return [format "%.1f" [sta::time_sta_ui $slack]]
}

# Paths across a partition's boundary run between its group and the top's,
# so in capture they are also the paths between clock groups. They are the
# paths through the partition's pins, from registers and ports alike: asked
# from every register to every register through them, the fast corner in
# capture did not finish in 36 minutes on run t13, and through them alone it
# takes seconds.
set lines {}
lappend lines [format "%-8s %-5s %-30s %10s %10s" $mode $corner "all paths" [worst max] [worst min]]
puts "flat_timing_step: all paths at [clock format [clock seconds] -format %T]"
foreach instance $partitions {
  set crossing [list -through [get_pins $instance/*]]
  lappend lines [format "%-8s %-5s %-30s %10s %10s" $mode $corner "$instance and top" \
    [worst max {*}$crossing] [worst min {*}$crossing]]
  puts "flat_timing_step: $instance at [clock format [clock seconds] -format %T]"
}

# clock branches
# Insertion delay of each group's branch in function mode: the arrival at its
# gate's clock pin and the spread of the core clock's arrivals at its
# registers. The select registers sit on the trunk ahead of the gates.
if {$mode eq "func" && $routed} {
  set branches {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_test_clocks.group_select* $name]} continue
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
    set group 4
    if {[regexp {^u_partition([0-3])/} $name -> index]} {
      set group $index
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    dict lappend branches $group $arrival
  }
  foreach group {0 1 2 3 4} {
    set arrivals [lsort -real [dict get $branches $group]]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set gate [get_pins u_test_clocks.u_group_gate$group.u_cell/CLK]
    puts [format "flat_clock: %-5s group %d  gate %6.1f  registers %5d  mean %6.1f  min %6.1f  max %6.1f" $corner $group \
      [get_property $gate arrival_max_rise] [llength $arrivals] [expr {$sum / [llength $arrivals]}] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
}

# report
set report_file $report_dir/${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
foreach instance $partitions {
  report_checks -path_delay min_max -through [get_pins $instance/*] \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
foreach line $lines {
  puts "flat_timing: $line"
}
