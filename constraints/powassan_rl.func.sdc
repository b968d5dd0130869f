# powassan_rl, function mode (ps, fF)
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1120 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# clock slew
# The trees are built to 60 ps at the slow corner, which also holds them to
# the kit's 60 ps at typical.
set_max_transition -clock_path 60 [all_clocks]

# mode
# test_mode low opens the five group gates, selects pclk for the APB domain and
# puts both reset synchronizers in the reset path. scan_en low holds every scan
# flop on D and leaves the functional clock gates to their enables.
# The flow constraints leave both free. They must be free before the port
# delays below are set, because with test_mode at 0 the group gates' enables
# are constant and OpenSTA passes no clock edge through them, which leaves only
# the group select registers to set the ports' reference arrival.
if {![info exists ::test_pins_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The event SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drive and load
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# clock domain crossings
# Core and APB clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer, a Gray pointer or a handshake whose data is held, so its paths
# are bounded to one core period, which keeps the bits of a Gray pointer and
# of held data within one sampling edge of each other.
set_max_delay -ignore_clock_latency 1120 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1120 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn reach only the asynchronous reset of their synchronizers,
# bounded to one period of the clock they are released to.
set_max_delay -ignore_clock_latency 1120 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# descriptor link, west edge
set core [at_mean_arrival clk]
set descriptor_inputs [get_ports {desc_valid[*] desc_hash[*] desc_length[*] desc_class[*] desc_arrival[*]}]
set descriptor_outputs [get_ports {desc_ready[*] desc_time_now[*]}]
set_input_delay {*}$core -max 504 $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max 504 $descriptor_outputs
set_output_delay {*}$core -min 0 $descriptor_outputs

# verdict link, east edge
set_input_delay {*}$core -max 728 [get_ports {verdict_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {verdict_ready[*]}]
set_output_delay {*}$core -max 728 [get_ports {verdict_valid[*] verdict_pass[*]}]
set_output_delay {*}$core -min 0 [get_ports {verdict_valid[*] verdict_pass[*]}]

# APB, north edge
# Scan inputs into the APB domain
# The event ring's read-side flops take scan_in on pclk, whose bound to the
# core clock ignores clock latency, while the port's input delay counts from a
# core register at about 650 ps. In function mode scan_en is low and these
# flops never load scan_in, so the bound is two core cycles, which leaves the
# crossing constrained; they shift on group 4's clock through the APB clock
# mux, which the shift and capture constraints time.
set_max_delay -ignore_clock_latency 2240 -from [get_ports {scan_in[*]}] -to [get_clocks pclk]

set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# test ports, south edge, at 40% of the core period
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 448 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 448 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
