# FLOORPLAN
set core_utilization 0.53
set core_margin 1.08
set site asap7sc7p5t
set macro_grid {0.054 0.048}
set macro_halo 1.0
set macro_pin_halo 2.0
set macro_channel 12.0
set hold_strip 4.0

# PINS
set pin_side N
set pin_layers {M5}
set pin_depth 0.5

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M5

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.0

# POWER GRID
set power_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.60
set utilization_band {0.50 0.66}
set place_threads 4
set layer_adjustment 0.25
# The routed tile lost 3.6 ps of setup against its global route, so repair keeps a margin.
set setup_margin 10.0

# CTS
set clock_routing_layers M4-M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_margin 10
