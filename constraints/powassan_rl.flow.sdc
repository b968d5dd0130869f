# powassan_rl for placement and repair: function timing with the test pins free
# The flow times the scan paths and the reset bypass too, so that placement
# and hold repair see them; the mode files fix test_mode and scan_en for
# sign-off. With test_mode free, the group gates also keep their clocks in
# OpenSTA, which stops a clock at a gate whose enable is held high.
set ::test_pins_free 1
source [file join [file dirname [info script]] powassan_rl.func.sdc]

# scan_en and test_mode are held still around the test clock's pulses: the
# test program changes them with the test clock stopped for at least two of
# its 2 ns cycles. Their paths, to either clock's registers, are bounded to
# four core cycles here, as for static inputs.
set_max_delay 4480 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# APB clock mux
# With test_mode free, group 4's clock would reach the APB registers through
# the mux on net apb_clk besides pclk. It is stopped at the mux, so that the
# APB side keeps pclk alone and its bound to the core clock, as in function
# mode; the capture constraints time the APB side on the test clock.
set apb_clock_pin [get_pins -of_objects [get_nets apb_clk] -filter "direction == output"]
# A stage on the built tree may ask for the APB side's test clock below with
# APB_TEST_CLOCK=1. The global routing stage no longer does (run t16, in
# flow/flow.mk): with both corners in one session the clock's early latency
# at the slow corner was neither corner's.
set test_clock_at_mux [expr {![info exists ::timing_check] && [info exists ::env(APB_TEST_CLOCK)]}]
if {$test_clock_at_mux} {
  # stopped at the mux output's loads, so that the clock below can count its
  # source latency through the mux
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
    [get_pins -of_objects [get_nets apb_clk] -filter "direction == input"]
} else {
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] $apb_clock_pin
}

# hold margins for repair
# Routing took 16 ps of hold off a partition path after global routing (run
# p4). The partitions' inputs and the event SRAMs' inputs take that margin
# here, so that repair can keep a small one everywhere else. The project's
# own timing checks leave it out.
if {![info exists ::timing_check]} {
  set_clock_uncertainty -hold 30 [get_pins {u_partition*/clk}]
  foreach ram [get_cells -filter "ref_name == fakeregfile_128x64"] {
    set_clock_uncertainty -hold 30 [get_pins [get_full_name $ram]/wclk]
    set_clock_uncertainty -hold 30 [get_pins [get_full_name $ram]/rclk]
  }
}

# scan_in hold for repair
# The test ports' hold counts from the register whose clock arrival is nearest
# the mean, and sign-off picks that register at each corner alone: at FF in
# run t13 one on group 4's ungated branch, 89 ps ahead of the lane counters'
# gated registers that the chains from scan_in[85] and [86] start in, while
# the flow, which picks one register for both corners, had a counters' one
# and saw no miss. The flow therefore repairs scan_in's hold 60 ps ahead of
# its reference. The project's own timing checks leave it out.
if {![info exists ::timing_check]} {
  set_input_delay {*}$core -min -60 [get_ports {scan_in[*]}]
}

# APB side on the test clock, for hold repair
# In shift and capture the APB registers take group 4's clock through the
# mux, so their paths to and from the core's registers (target_request to
# event_enable, profile_word to prof_wr_data, the synchronizers' first
# stages) are paths of one clock there, which function mode times as
# crossings without hold. No repair of the flow saw them, and sign-off of run
# t13 found hold misses of up to 58.5 ps at FF on 159 such endpoints in both
# test modes. On the built tree, group 4's clock is also defined at the mux
# output, for hold alone (a second clock at the mux stops the tree builder,
# CTS-0114): the setup of these paths is the test modes' at the 2 ns test
# clock, which their constraints time at sign-off, and the mux never passes
# this clock and pclk together. With both corners in one session, this
# clock's late latency takes the slow corner's delays up to the mux, about
# 210 ps more than at FF on run t13's database and 700 ps on run t15's deeper
# tree, while its early latency matched sign-off's within 1 ps on t13. On
# run t16's tree the early latency at the slow corner took the fast corner's
# delays up to the mux (384.8 ps at both corners), and hold repair chased
# -600 ps on the paths into the core. The hold of these paths in both
# directions is therefore left to the hold ECO on the routed database
# (flow/scripts/eco_hold.tcl), which reads sign-off's own slacks at each
# corner; on t13 the paths into the APB side were the 17 first stages of its
# synchronizers, up to 24 ps short at FF.
if {$test_clock_at_mux} {
  create_generated_clock -name apb_test -source [get_ports clk] -master_clock [get_clocks clk] \
    -combinational -add $apb_clock_pin
  set_propagated_clock [get_clocks apb_test]
  set_clock_groups -physically_exclusive -group [get_clocks pclk] -group [get_clocks apb_test]
  set_false_path -setup -from [get_clocks apb_test]
  set_false_path -setup -to [get_clocks apb_test]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_test]
}
