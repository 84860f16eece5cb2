# Tomura-QM flow settings

# Design and kit
set top tomura_qm
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set threads 4
set flavours {R L SL}
set memories {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_* SDF* ICG*}
set sdc_file constraints/$top.sdc
set shift_sdc_file constraints/${top}_shift.sdc
set reset_bypass {u_core_reset.u_mode_inv u_core_reset.u_bypass u_ring_reset.u_mode_inv u_ring_reset.u_bypass}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 2.16
set south_band_rows 56
set target_utilization 0.52
set macro_halo 2.0
set free_channel 12.0
set free_pair_gap 4.0
set link_channel 20.0
set state_share 0.55
set tap_distance 25

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set south_pin_pitch 0.432
set south_regions {rel 1 enq 1 ptr 1 deq 3 cell 3 qstat 3 drop 5 ring 5}

# Power grid
set strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 21.6
set m7_strap_width 0.544

# Placement
set place_density 0.62
set setup_margin 0

# Clock trees and hold
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set memory_clock_pins {clk wclk rclk}
set hold_margin 12

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set layer_adjustment 0.25
set route_entry_slack -25
set routed_slew_margin 5
set routed_cap_margin 5
set rc_rules $platform/rcx_patterns.rules
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Scan
set clk_chains 8
set ring_chains 1

# Stepping
set stepping_period 1111
set eco_setup_margin 5
set eco_hold_margin -0.5
