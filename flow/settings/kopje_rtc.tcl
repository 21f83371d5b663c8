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
# The column channels hold each pair's column and merge registers, and the pair's tile-in and coded-out
# wiring crosses between the rows inside them: about 600 nets a channel against about 540 vertical tracks
# in 12 um, which overflowed the global route by 8,808 (record 25). One more M7 pitch keeps every slice on
# the top's M7 grid and brought the overflow to 524.
set column_channel 22.752
set row_channel 12.0
# Cells may stand in the channel between the rows and below the south row. Without them (0) the long buses'
# repeaters moved to the column channels, but the buses still took the channel between the rows and the
# global route got worse, 861 against 530 (runs 63 and 49, record 28).
set channel_cells 1
set edge_channel 4.32
set strip_min_width 10.0
set strip_utilization 0.38

# Fences by hierarchy, first match wins (? stands for the hierarchy separator). Each pair's tile-in column
# register stands beside its slices' west pin edges and its coded-out column register beside the east ones. The rest of the steering stays at the west edge with the tile-in port registers,
# because tin_ready is decided in one cycle from the edge register, the trackers and the free-slot counts.
# Each reset copy sits with its loads.
set fence_patterns {
  u_steer0?column_* column0 u_steer0?slice_* column0 u_steer0?u_column_gate* column0
  u_steer1?column_* column1 u_steer1?slice_* column1 u_steer1?u_column_gate* column1
  u_steer2?column_* column2 u_steer2?slice_* column2 u_steer2?u_column_gate* column2
  u_steer3?column_* column3 u_steer3?slice_* column3 u_steer3?u_column_gate* column3
  u_merge0* merge0 u_merge1* merge1 u_merge2* merge2 u_merge3* merge3
  u_steer0* west0 u_steer1* west1 u_steer2* west2 u_steer3* west3
  u_reset_pipe?g_steer*0* west0 u_reset_pipe?g_steer*1* west1 u_reset_pipe?g_steer*2* west2
  u_reset_pipe?g_steer*3* west3 u_reset_pipe?g_slice*0* column0 u_reset_pipe?g_slice*1* column0
  u_reset_pipe?g_slice*2* column1 u_reset_pipe?g_slice*3* column1 u_reset_pipe?g_slice*4* column2
  u_reset_pipe?g_slice*5* column2 u_reset_pipe?g_slice*6* column3 u_reset_pipe?g_slice*7* column3
  u_reset_pipe?east* meta u_reset_pipe?g_fifo*0* east0 u_reset_pipe?g_fifo*1* east1 u_reset_pipe?g_fifo*2* east2
  u_reset_pipe?g_fifo*3* east3 u_reset_pipe?north* north
  u_cout_fifo0* east0 u_cout_fifo1* east1 u_cout_fifo2* east2 u_cout_fifo3* east3 u_meta_merge* meta
  u_regs* north u_counters* north
}
# Bands of the west and east strips, south to north, each with its unit's ports. The far columns' buses
# cross most of the die, so their bands go to the outer edges, where they take the M6 tracks over the far
# halves of the slices. The two that overlap least share a half: tile-in to column 3 and coded-out from
# column 1 in the south, tile-in to column 2 and coded-out from column 0 in the north. The metadata merge,
# whose record queue has the least slack of the east strip, stays in the middle.
set strip_bands {
  west {west3 {tin3*} west1 {tin1*} west0 {tin0*} west2 {tin2*}}
  east {east1 {cout1*} east3 {cout3*} meta {meta_*} east2 {cout2*} east0 {cout0*}}
}
set fence_net_fanout 32
set fence_rounds 12
set fence_grow {west0 west1 west2 west3 east0 east1 east2 east3 meta north}

# Power grid
# M7 takes its pitch and width from the slice's settings, which its supply pins were built for.
set m8_strap_width 2.0
set m8_strap_pitch 10.8
set m9_strap_width 2.0
set m9_strap_spacing 1.2
set m9_strap_pitch 43.008
# A rail end farther than half the M7 pitch from its net's nearest strap is fed worse than the middle of a
# rail between two straps, so it gets a narrow strap of its own
set pdn_rail_end_max 5.376
set pdn_end_strap_width 0.288
set pdn_end_strap_spacing 0.2
# Longest rail between vias: the M7 pitch
set pdn_rail_gap_max 11.0

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6
set place_padding 1
set place_keep_resize_overflow 0
set slew_margin 20
set cap_margin 20
# Repeaters on the long buses at most this far apart (um), about the pitch of the slice columns. Repair
# itself finds 151 um the length beyond which repeaters pay.
set repair_max_wire_length 150
set place_clear_blocks 1
set repair_timing_at_place 0
# The SDC's setup uncertainty, and what placement adds to it before the tree. The top's tree is about 800 ps
# deep at SS, and the SDC's 5% derates on it cost a path up to 80 ps that ideal clocks do not see: on run
# 24 the mean slack of the worst 1,000 endpoints read 105.9 ps at placement with 30 ps and 20.6 ps once the
# tree was built, before any repair (record 20).
set clock_setup_uncertainty 30
set place_clock_allowance 110
set setup_margin 0
set scan_band_height 4.32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_chains_per_clock {clk 8 clk_axi 1}

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 20
# Repair of the finished tree's long nets, with buffers at most this far apart (um). At 40 um it added
# 142 buffers to the top's tree and spread its registers' latency at SS to 796-992 ps (1st to 99th
# percentile); at 120 um it added 24 and gave 717-868 ps (trials on run 14's placed top).
set cts_max_wire_length 120
# The clock gates are built as a tree of their own: clustered the stock way (4 gates within 277 um) and
# unbalanced against the registers, they left the top's registers 583 to 830 ps after the pin. Smaller
# clusters, balanced levels and buffers every 60 um gave 482 to 729 ps with the pin in the middle.
# The tree's nets keep default rules: under congestion the global router took the double-spacing rules
# off one clock net a round, about three minutes each.
set cts_extra_args {-macro_clustering_size 8 -macro_clustering_max_diameter 40 -balance_levels -distance_between_buffers 60 \
  -apply_ndr none}
# Each slice's clock pin gets a buffer of its own, as the SRAMs do inside the slice
set sram_clock_pin clk
set cts_sram_buffer BUFx8_ASAP7_75t_L
# First estimate of that buffer's delay with its wire, before it is measured
set cts_macro_buffer_delay 25
# clk_axi waits for clk at the crossing registers behind a chain of these, 25 to 35 ps each at SS
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_delay_step 30
set cts_delay_max 40
# clk's sinks are padded up to this percentile of the register arrivals at SS, with at most this many
# delay buffers on one net of the tree (flow/cts_delay.tcl)
set cts_balance_percentile 90
set cts_balance_max 8
# A leaf of the ungated tree more than cts_balance_late (ps) past that target moves onto a tree net whose
# driver is within cts_balance_reach (um) and whose arrival brings it nearest the target
set cts_balance_late 30
set cts_balance_reach 60
# The gates of the tile-in edge registers, which lead the registers' mean by this much at SS (ps)
set cts_tile_in_gates u_steer*.u_edge_gate.u_icg
set cts_tile_in_lead 35
# Scan chains stitched again on the built tree (flow/cts_scan.tcl)
# A flop-to-flop scan hop has about 20 ps at FF and 55 ps at SS between clock-to-QN and the SI hold check with
# its uncertainty (trial on the balanced tree, record 20). Skew and the derate on the tree below the common
# point eat into it, and hold repair keeps its own margin on top.
set cts_scan_hop_budget {fast 20 slow 55}
# The SDC's early and late derate on cells and nets
set cts_scan_derate 0.05
# A leaf is chosen from this many nearest, and each ps of predicted hold shortfall counts as this many um
set cts_scan_candidates 40
set cts_scan_hold_weight 20
# A chain's first and last flops are chosen within this far (um) of the flop nearest the port
set cts_scan_port_reach 30
# Repeaters on a hop longer than this (um), since a scan input is timed at the functional period too
set cts_scan_repeater BUFx4_ASAP7_75t_R
set cts_scan_repeater_distance $repair_max_wire_length
# A hop between branches whose hold slack at FF, stitched and with its repeaters, is below minus this (ps)
# gets a lockup latch, which more than about three hold buffers would otherwise take. The latch sits at the
# launching flop, is clocked from its leaf and is open while the clock is low, so the next flop sees the
# data half a period later.
set cts_scan_lockup_shortfall 50
set cts_scan_lockup_cell DLLx1_ASAP7_75t_R
set cts_setup_margin 10
set cts_hold_margin 10
# Hold repair may use this delay cell, which the kit's set-up bars elsewhere (flow/hold_top.tcl). HB4xp67
# overshoots a tile-in bit with two cells of about 40 ps at FF, and HB2xp67 takes 5,209 cells against
# HB3xp67's 3,795 (record 29).
set hold_delay_cells HB3xp67_ASAP7_75t_R

# Routing
# M6 over the slices is the buses' main horizontal resource, and its free tracks are clean and straight.
# It takes no adjustment, since the router rounds each routing cell's capacity down: a cell of 0.57 um
# holds two or three free tracks there, and even 5% left one or two.
set route_layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.25 M6 0.0 M7 0.25}
set route_resistance_aware 1
# The worst tenth of the nets by slack keep their short routes while the others make way. Without this
# the top's 15 congestion iterations lengthened the wiring by a fifth and took setup on the global
# route to -534.8 ps; with it 8 iterations gave -157.4 ps (both on run 17's clocked database).
set route_critical_nets_percentage 10
set route_setup_margin 0
set route_hold_margin 20
# The first pass bounds detailed routing at 12 iterations, so that a route that does not converge still
# reaches GDS and sign-off within a working session.
set route_end_iteration 12
# Ten congestion iterations: on run 43's tree, thirty cleared the routing cells but left more overflow on
# M6 (546 against 530) and detoured the clock and data nets, so that setup fell from -233.6 to -781.9 ps
# and the stage took 4 h 37 min of global route (runs 45 and 46).
set route_congestion_iterations 10
# The first pass takes the top to GDS and sign-off however dirty: what global and detailed routing leave
# is kept and reported, and sign-off's routing and drc checks judge it.
set route_allow_congestion 1
set route_keep_violations 1

# Finishing
set finish_corners {slow typical fast}
set finish_fill_pattern FILLER*
set clock_pin_slew_limit 60
set gds_allow_empty {fakeram7_.*}

# ECO
set eco_setup_margin 0
set eco_hold_margin 15
