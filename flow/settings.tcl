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
# The outline is fixed at RTL freeze: a die of 3,164.80 um by 2,118.88 um
# (the specification's die_area_um2 of at most 6,706,000 um2). The target
# utilization and the aspect ratio are what that outline was sized from, and
# the floorplan check holds the netlist to them.
set die_size {3164.80 2118.88}
set target_utilization 0.45
set utilization_band 0.01
set aspect_ratio 1.5
set core_margin_x 10.12
set core_margin_y 10.88
set table_order {ctxa ctxb link ctxt}
# The gaps between banks carry the bank address to the west-edge pins and the
# wires between the channel and the manager band; global routing overflowed
# there at 60 um, and at 80 um once a placement drew the calendar and part of
# the register port into the manager band (201 edges short of tracks in the
# gap between banks 3 and 4).
set bank_spacing 120.0
set edge_clearance 14.0
set macro_halo 5.0
set column_min_width 150.0
set channel_track_share 0.7
set tap_distance 14
set dma_stage_rows 10
set capture_depth 21.76

# Each FIFO's storage is held at the outer edge of its column, on the side of
# the channel's middle where its pins lie. Left free, the placer spread each
# entry's registers along the read bits, up to 1.6 mm from their clock gate.
set fifo_regions {}
set fifo_storage_pattern {\W+gen_entry\W}
set fifo_region_density 0.4

# The manager band takes half the height that the macro rows and the channel
# leave, and the north band only what the register port's own registers and
# the calendar need. The channel takes the rest.
set north_band_height 80.0


# Macro columns of this kit routed with their top edges 0.6 to 1.6 um above a
# line of the 6.9 um global-routing grid, and overflowed at 2.5 um and more.
set gcell_pitch 6.9
set macro_top_window {0.6 1.6}

# pins
set pin_layer_ns met2
set pin_layer_we met3
set pin_pitch_bus 2.76
set pin_pitch_port 6.8
# scan_clk stands alone on the north edge, between the register port and the
# DMA input, where the core and packet trees end nearly together in shift
set scan_clock_pin 2300.0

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
# ohms a cut, from the kit's extraction rules; its technology LEF gives none
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set power_layers {met4 met5}
# The channel's east end, where it meets the east column, and the mouths of
# the bank gaps are filled to within a few tracks, so every layer keeps only
# 5% of its tracks in reserve for detailed routing.
set route_adjustments {met1 0.05 met2 0.05 met3 0.05 met4 0.05}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# placement
set place_density 0.25
set place_timing_driven 1

# Timing-driven placement weights the critical nets but keeps none of its
# trial buffers, so that the repair after placement buffers only what a limit
# or a path needs.
set place_keep_resize 0

# Nets with more sinks than this get a buffer tree by place before repair:
# groups of at most so many sinks within a span in um, level by level.
set fanout_tree_sinks 1000
set fanout_tree_root_cell sky130_fd_sc_hd__buf_16
set fanout_tree_levels {
  {32 200 sky130_fd_sc_hd__buf_16}
  {8 600 sky130_fd_sc_hd__buf_16}
  {6 1200 sky130_fd_sc_hd__buf_16}
  {4 2400 sky130_fd_sc_hd__buf_16}
}

# clock tree
set clock_trunk_layers {met3 met4}
set clock_max_skew 0.4
# The core tree is designed (an inverting root, repeated paths of clock
# inverters from a hub beside it to branch points, taps at compact groups of
# leaf cells, gates driving their registers, delay cells at the taps and the
# early leaves, balanced on trial global routes) or stock, built whole by the
# tree builder.
set core_tree designed
set core_root_cell sky130_fd_sc_hd__mux2i_4
set core_hub_cell sky130_fd_sc_hd__clkinv_8
set core_sub_hubs 3
set core_sub_hub_cell sky130_fd_sc_hd__clkinv_8
set core_trunk_cell sky130_fd_sc_hd__clkinv_16
set core_path_cell sky130_fd_sc_hd__clkbuf_16
set core_stage_length 1150.0
set core_trunk_pitch 20.0
set core_tap_inverter sky130_fd_sc_hd__clkinv_16
set core_tap_buffer sky130_fd_sc_hd__clkbuf_16
set core_tap_leaves 16
set core_tap_span 400.0
set core_branch_taps 6
set core_branch_span 800.0
set core_group_cell sky130_fd_sc_hd__clkbuf_16
set core_group_sinks 16
set core_group_span 150.0
set core_gate_span 200.0
set core_gate_sinks 16
set core_gate_copies 32
# A copy takes at least this many registers. At four, the 19 registers of the
# TIMEOUT register's gate, spread from the manager band through a bank gap
# into the channel, kept a leaf 1,160 um wide that arrived 0.45 ns after the
# others and missed clock-pin slew by 0.01 ns at ss.
set core_gate_min_registers 2
set core_gate_drive 4
# A gate drives its registers itself while their pins and an estimated wire
# load it with at most core_gate_load pF, up to about 126 ps of clock-pin slew
# at tt against sign-off's 150 ps; a heavier one drives them through a clock
# buffer.
set core_gate_load 0.036
set core_leaf_wire_cap 0.00018
set core_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set core_leaf_sinks 24
# A gate gets more copies while one copy's registers would load its leaf
# buffer above this estimate. One clkbuf_16 on an estimate of 0.097 pF (15
# registers over 395 um, 661 um routed) gave 162 ps on a clock pin at tt
# against sign-off's 150 ps. Splitting such a leaf among several buffers left
# the gate driving wires to each and set the tree's balance 0.18 ns later, and
# a limit of 0.08 pF added 85 gate copies and moved the balance 0.08 ns later.
set core_leaf_max_load 0.09
set core_coarse_pad_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set core_coarse_pad_delay 0.9
set core_pad_cell sky130_fd_sc_hd__clkbuf_2
# Once routed, the delay cells that drive no more than a delay cell or a gate
# become clkbuf_1, which takes a quarter less power for the same delay into
# those loads; into a clkbuf_16 it is 0.045 ns slower. A tree stage built with
# clkbuf_1 came out 0.09 ns later on a new draw of the trunk's routes. Those
# above a register within core_pad_swap_slack ns of the latest stay clkbuf_2.
set core_pad_swap_cell sky130_fd_sc_hd__clkbuf_1
set core_pad_swap_load 0.005
set core_pad_swap_slack 0.1
set core_pad_delay 0.2
set core_pad_driver sky130_fd_sc_hd__clkbuf_8
set core_pad_load 0.01
# The other trees' cells are sized on the extracted routes, each step
# narrowing a tree's spread by at least balance_skew_step ns.
set balance_buffer_cells {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 bufbuf_8 bufbuf_16}
set balance_inverter_cells {clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 clkinvlp_2 clkinvlp_4 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16}
set balance_skew_step 0.003
set balance_slew_aim 0.2
set balance_rounds 40
# The packet and cell roots pass both their clocks some 0.09 ns sooner at
# drive 8, which those trees need in shift, where they come last after their
# long branches.
set root_cells {pkt sky130_fd_sc_hd__mux2_8 cell sky130_fd_sc_hd__mux2_8}
# The scan_clk branches are repeated on the core trunk's rule. A clkbuf_16
# into 1.6 mm of it reached 0.62 ns of slew, so the stage is shorter than the
# trunk's.
set scan_branch_first sky130_fd_sc_hd__clkbuf_16
set scan_branch_cell sky130_fd_sc_hd__clkinv_16
set scan_branch_pitch 1000.0
# The branches to the cell and reg roots go on from the core root, so that one
# branch, not three, runs along the north edge.
set scan_branch_from {cell core reg core}
set scan_branch_delays {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2}
set shift_mean_tolerance 0.1

# repair after the trees, on global routes and in the ECO; the hold margin
# stands for the wires that detailed routing adds to the shortest paths
set setup_margin 0.05
set hold_margin 0.05

# Each ECO round is extracted and timed again at every corner. A stage whose
# last round still leaves a negative setup or hold slack fails.
set eco_rounds 3
# On extracted routes the ECO sizes and buffers only the nets over 95% of the
# slew limit, to the repairs' 80%, and the rest keep their drivers and wires.
set eco_slew_margin 5

# In shift, a path from one tree to another sees the difference of two long
# scan_clk branches. With the routed stages extracted as sign-off extracts
# them, the flow's hold figures on such paths agree with sign-off's to 5 ps,
# so the ECO's delay cells need only the margin of every other hold path.
set crossing_hold_margin 0.05
set crossing_delay_cell sky130_fd_sc_hd__dlygate4sd1_1

# Repair after routing keeps a fifth of every slew limit in hand, for the
# wires that the ECO's own routing lengthens. Sizing ahead of each repair
# aims at the same 0.4 ns, so that the later repairs find those nets done.
set slew_margin 20
set sizing_slew_target 0.4

# Every cell keeps a site of room on each side, which leaves the router free
# tracks where the channel meets the columns. A tie cell beside some cells
# breaks the npc.2 rule, so it keeps its site even without the padding.
set cell_padding 1
set padded_cells {sky130_fd_sc_hd__conb_1}
set port_buffer sky130_fd_sc_hd__buf_4
# ports that case analysis holds in one mode or the other
set held_ports {test_mode scan_en scan_in[*]}

# scan
set scan_chains {core 4 pkt 2 cell 1 reg 1}

# spare cells
# Each group holds these gates and one tie cell, whose low output holds all
# their inputs. A region of the grid gets groups in proportion to its logic
# cells, and at least one from spare_region_min cells on.
set spare_kinds {
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
  sky130_fd_sc_hd__and2_2 sky130_fd_sc_hd__or2_2 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2
}
set spare_grid {12 8}
set spare_groups 64
set spare_region_min 100
# More groups go to the registers of these units: label, instance pattern,
# groups. The receive FIFO's flush and peer-reset registers stand apart from
# its pointers, up to 500 um east of them, and get groups of their own.
set spare_units {
  rx_fifo_read {^u_rx_fifo\.(rd_(index|lap|code)|write_pointer_sync)} 2
  rx_fifo_write {^u_rx_fifo\.(wr_(index|lap|code)|read_pointer_sync)} 2
  rx_fifo_flush {^u_rx_fifo\.(rd_flush_pending|rd_peer_|wr_peer_|read_peer_reset|write_peer_reset|read_flush_done_sync)} 2
  reassembly {^u_reassembly\.} 4
  segmenter {^u_segmenter\.} 4
  cell_scheduler {^u_cell_scheduler\.} 4
  csr_port {^u_csr_port\.} 4
}
