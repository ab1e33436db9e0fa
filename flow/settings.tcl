set thread_count 8

# die, written by flow/size_die.tcl from the synthesis of the frozen RTL
set die_width 203.04
set die_height 101.52

# floorplan
set target_utilization 0.46
set core_margin 2.16
set site asap7sc7p5t
set macro_grid_x 0.432
set macro_grid_y 2.16
set edge_band 15.12
set payload_band 19.44
set queue_band 30.24
set macro_halo 0.54
set macro_pin_halo 2.16
set checkpoint_gap 4.32
set checkpoint_centre_gap 12.96

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14

# pins
set pin_layers {M3 M5}
set pin_length 0.384
set misc_pin_pitch 0.144
set centre_pin_span 2.16

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 8.64
set macro_strap_width 0.12
set macro_strap_pitch 1.08
set supply_pin_length 1.0
set via67_cut_pitch 0.08

# drop estimate
set sram_power 0.001
set input_activity 0.1
set supply_voltage 0.7

# placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
set keep_port_nets 1
set scan_tree_leaf_buffer BUFx4_ASAP7_75t_L
set scan_tree_buffer BUFx8_ASAP7_75t_L
set scan_tree_fanout 24
set route_adjustment 0.25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
set scan_chains 16

# spare islands: an 8 by 4 grid, each island four rows tall, kept off the lowest 5.4 um
set spare_columns 8
set spare_rows 4
set spare_island_rows 4
set spare_gap_sites 1
set spare_pin_band 5.4
set spare_slide_limit 2.0
set spare_search_rows 40
set spare_search_width 20
set spare_cells {nand2 NAND2x1 nor2 NOR2x1 inv INVx2 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 ao22 AO22x1 buf BUFx4
    flop SDFHx1 low TIELOx1 high TIEHIx1}
set spare_mix {nand2 4 nor2 4 inv 4 aoi22 3 oai22 3 xor2 2 ao22 3 buf 3 flop 4 low 4 high 1}

# a metal-only ECO takes spares from islands at most this far, in um
set eco_spare_reach 50

# clock tree and repair behind it
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25
set cts_max_sink_slew 70
set sram_gate_lift 1
set sram_gate_cell ICGx6p67DC_ASAP7_75t_L
set tree_balance 1
set hold_margin 10

# setup repair aims at this slack from placement to global route. Without it the repair stops at
# zero, and release 1.4's flow ended at +35.7 ps at 900 MHz on one queue's occupancy count.
set setup_margin 60

# the kit's delay cells are barred with the other xp cells, and serve hold repair alone.
# One HB4xp67 gives about the delay of three BUFx2 at FF.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# the router's extraction reads up to 4 ps more hold than sign-off's near the margin,
# so the routed ECO aims at 16 ps for 12 at sign-off
set eco_hold_margin 16

# the repair may spend setup down to this slack; at 50 ps it put the hold delay of br_ckpt[0] on the
# stem ahead of the kill logic and took 900 MHz setup from +106 to +69 ps at sign-off
set eco_setup_margin 90

# the session takes the outside drivers of environment.sdc from the slow library at both corners, so
# an input's hold at the fast corner reads up to 9.4 ps better than sign-off's, which uses the fast
# library's driver and its own reference register: the routed ECO lowers the inputs' hold delay by this
set eco_input_hold_margin 10

# routing and fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
