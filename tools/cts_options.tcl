# The place and route tool's tree builder spends skew on timing unless a
# limit bounds it, and copies plain gates of the clock network, the root
# multiplexers among them, unless told not to.
set tree_options [list -max_skew $clock_max_skew -no_gate_clones]

# Left to pick its own cells it also takes logic buffers and inverters, so the
# core tree's leaf trees name the clock cells.
set core_leaf_options [concat $tree_options [list -buf_list {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}]]
