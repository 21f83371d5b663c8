# kopje_rtc settings, by stage of the flow

# Synthesis
# The slice is hardened on its own, so the top reads it as a blackbox.
set synth_design_json design.json
set synth_blackboxes {rtc_slice}
set synth_blackbox_parameters {PACK_LANES}
# ABC's delay target is the 1000 ps cycle less clock-to-output, setup and uncertainty (about 150 ps at SS).
set synth_abc_delay_ps 850
# Flops stay RVT and ABC takes LVT where a path needs it. SLVT is left to timing repair, under its share limit.
set synth_vt {R L}

# Floorplan
set place_site asap7sc7p5t
set core_margin 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 2.0
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set column_channel 12.0
set row_channel 12.0
set edge_channel 4.32
set strip_min_width 10.0
set strip_utilization 0.5

# Fences by hierarchy, first match wins (? stands for the hierarchy separator). The tile-in port
# registers stay at the west edge and each pair's column registers and merge sit between its slices.
set fence_patterns {
  u_steer??edge_* west u_steer??u_edge_gate* west
  u_steer0?column_* column0 u_steer0?slice_* column0 u_steer0?u_column_gate* column0 u_merge0?* column0
  u_steer1?column_* column1 u_steer1?slice_* column1 u_steer1?u_column_gate* column1 u_merge1?* column1
  u_steer2?column_* column2 u_steer2?slice_* column2 u_steer2?u_column_gate* column2 u_merge2?* column2
  u_steer3?column_* column3 u_steer3?slice_* column3 u_steer3?u_column_gate* column3 u_merge3?* column3
  u_cout_fifo* east u_meta_merge* east
  u_regs* north u_counters* north
}

# Power grid
# M7 takes its pitch and width from the slice's settings, which its supply pins were built for.
set m8_strap_width 1.6
set m8_strap_pitch 21.6
set m9_strap_width 1.6
set m9_strap_pitch 43.008

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6
set place_padding 1
set slew_margin 20
set cap_margin 20
set repair_timing_at_place 0
set setup_margin 0
set scan_band_height 4.32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_chains_per_clock {clk 8 clk_axi 1}
