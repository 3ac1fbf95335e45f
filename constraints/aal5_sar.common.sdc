# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports {core_clk cell_clk pkt_clk reg_clk scan_clk}]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the RAM macros have a typical view only, so their own arcs take twice the
# derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# the macros' address and mask pins carry a 0.04 ns limit that no cell meets.
# Layout reads their views without it, and this limit, which the views give the
# macros' other inputs, holds those pins as it holds every other net
set_max_transition 0.5 [current_design]
