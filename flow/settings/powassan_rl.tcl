# powassan_rl implementation settings

set macros {fakeregfile_128x64}
set blocks {rl_partition}

# scan
# Synchronizer stages and the shift sequencer stay off the chains.
set synchronizers {
  u_apb_reset_seen u_core_reset_seen u_status_sync u_apb_handshake.u_request_sync
  u_apb_handshake.u_acknowledge_sync u_event_ring.u_read_pointer_sync u_event_ring.u_write_pointer_sync
}
set scan_keep_unswapped {u_test_clocks.group_select*}
set group_gates {u_test_clocks.u_group_gate*}

# floorplan
set core_margin 1.08
set partition_channel 8.64
set spine_height 48.0
set macro_halo 1.08
set hold_channel 4.32
set group_gate_master ICGx4_ASAP7_75t_SL

# power grid
set grid_top_layer M9
set sram_power_mw {fakeregfile_128x64 1.0}
set estimate_activity 0.2
set supply_voltage 0.70
set ir_budget_pct 1.9
set bump_pitch 50.0
set bump_size 16.0
# The platform's RC file stops at M7; these are the extraction rules' figures.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
# check_setup still counts the core clock at the APB registers through the
# test clock mux, where the flow constraints stop it for timing, so the
# multiple-clock check is left out here; the mode files select one clock.
# rst_n and presetn are asynchronous and have a bound, not an input delay.
set setup_checks {-no_clock -unconstrained_endpoints -loops -generated_clocks}
set place_density 0.55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set report_path_count 40

# clock tree
set clock_leaf_registers 16
set clock_leaf_span 20
set clock_fanout 6
set clock_branch_span 40
set clock_reach 45
set clock_trunk_reach 55
set clock_region_gap 40
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_group_gate_master ICGx8DC_ASAP7_75t_SL
set clock_stage_delay 22
set clock_gate_delay 30
set clock_slew_goal 40
# The tree stage estimates clock wires on M5, the layer that the router
# mostly gives them: at the platform's clock figures (51 ohm/um) the
# repeater chains to the edge regions and the partitions read slow, and the
# balance put the delay where the routed wires don't have it (run t32).
set clock_wire_layer M5
# Every clock end (a cell that drives registers, at their mean arrival, or a
# partition at its clk pin plus its boundary registers' mean arrival) that
# stands early by more than the tolerance (ps) gets delay buffers, as high in
# the tree as the ends below allow. These are BUFx4, which take a third of a
# BUFx12's energy for each edge, about clock_delay_step ps a stage at SS.
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_step 24
# The same BUFx4 stage takes about 14 ps at FF. The top's tree balances each
# end at both corners by the mean of the stages that each corner asks for.
set clock_delay_step_fast 14
# Rounds of the balance on the tree stage's own global routes
set clock_route_balance_rounds 2
set clock_balance_tolerance 10
set cts_hold_margin 5
# Sign-off's extraction read data slews up to 49% above the flow's
# estimate (run t9), and with repair 20% under the limit 29 pins were still
# over it, by up to 24% (run t13), so repair aims 35% under it.
set slew_margin 35
# Repair after the tree also repeats data nets longer than max_wire_length
# (um): a BUFx3 drove 114 um of the west-east traffic to one inverter at
# 386.5 ps of slew by sign-off's extraction, where the flow's estimate had
# kept it under the margin (run t19).
set max_wire_length 90
# About 650 scan hops between the top's gated branches need hold buffers at
# FF, which ran into the stock limit of 20% of the instances (run t4).
set hold_buffer_percent 40
# The partitions' inputs and the event SRAMs take their larger margins from
# the flow constraints. A margin of 20 ps on every endpoint had put hold
# buffers on scan hops with slack of their own (run t9), when chains still
# crossed leaf clock gates. With 5 ps, routing left the lane counters' paths
# up to 9.7 ps short at FF in every mode, and partitions' outputs into the
# top's registers 3.0 ps short in flat timing (run t13), so global routing
# repairs hold to 12 ps.
set hold_margin 12

# routing
set routing_adjustment 0.25
# The west-east traffic crosses the spine's centre beside the event SRAMs,
# which block M1 to M4 there, and overflowed the horizontal layers (run t6:
# 979 gcells after five rounds, 27 with these).
set layer_adjustments {M4 0.1 M6 0.05}
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
