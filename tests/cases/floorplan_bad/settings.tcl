# Settings of a bad floorplan
set core_margin_x 10.12
set core_margin_y 10.88
set utilization_base 42.0
set utilization_strip 47.0
set macro_halo 10.0
set site_width 0.46
set row_height 2.72
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set signal_layers met1-met5
set max_signal_layer met5
set macro_south_clearance 300.0
set snapshot_column_gap 80.0
set snapshot_channel 120.0
set west_pin_floor 300.0
set scan_chains 8
set sync_flop_pattern {sync[./]stage}
