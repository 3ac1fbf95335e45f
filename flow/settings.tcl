# views
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set scan_out_gate sky130_fd_sc_hd__and2_1
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8

# instances found by name
set bank_pattern {u_payload_buffer\W.*(?:u_bank_|g_bank\[)(\d)\W.*macro$}
set table_patterns {link {u_buffer_manager\W.*(?:u_link_ram|g_ram\[0\])\W.*macro$} ctxa {u_buffer_manager\W.*(?:u_ctxa_ram|g_ram\[1\])\W.*macro$} ctxb {u_buffer_manager\W.*(?:u_ctxb_ram|g_ram\[2\])\W.*macro$} ctxt {u_buffer_manager\W.*(?:u_ctxt_ram|g_ram\[3\])\W.*macro$}}
set west_units {u_utopia_rx u_utopia_tx u_rx_fifo u_tx_fifo}
set east_units {u_pkt_in_port u_pkt_out_port u_pkt_in_fifo u_pkt_out_fifo}
set dma_patterns {north {u_dma_pipe\W+north_stage} south {u_dma_pipe\W+south_stage}}
set synchronizer_first {\Wfirst_stage\W}
set clock_roots {core u_core_clk_mux cell u_cell_clk_mux pkt u_pkt_clk_mux reg u_reg_clk_mux}

# floorplan
set target_utilization 0.45
set utilization_band 0.01
set aspect_ratio 1.5
set core_margin_x 10.12
set core_margin_y 10.88
set table_order {ctxa ctxb link ctxt}
set bank_spacing 60.0
set edge_clearance 14.0
set macro_halo 5.0
set column_min_width 150.0
set channel_track_share 0.7
set tap_distance 14
set dma_stage_rows 10
set capture_depth 21.76

# Macro columns of this kit routed with their top edges 0.6 to 1.6 um above a
# line of the 6.9 um global-routing grid, and overflowed at 2.5 um and more.
set gcell_pitch 6.9
set macro_top_window {0.6 1.6}

# pins
set pin_layer_ns met2
set pin_layer_we met3
set pin_pitch_bus 2.76
set pin_pitch_port 6.8

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 100.0
set gap_strap_spacing 5.0
set met5_width 3.2
set met5_pitch 100.0
set supply_pin_length 10.0

# routing
set signal_layers {met1 met4}
set power_layers {met4 met5}
set route_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2}

# placement
set place_density 0.30

# A tie cell beside some cells breaks the npc.2 rule, so it gets one site of
# room on each side.
set padded_cells {sky130_fd_sc_hd__conb_1}

# scan
set scan_chains {core 4 pkt 2 cell 1 reg 1}
