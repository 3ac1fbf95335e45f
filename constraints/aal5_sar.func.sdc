create_clock -name core_clk -period 12.86 [get_ports core_clk]
create_clock -name cell_clk -period 20.0 [get_ports cell_clk]
create_clock -name pkt_clk -period 16.0 [get_ports pkt_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.3858 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cell_clk]
set_clock_uncertainty -setup 0.48 [get_clocks pkt_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is low in functional operation, so the root muxes pass the
# functional clocks and the reset synchronizers are in the reset paths
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation, so every clock gate follows its
# functional enable and every scan flop loads D
set_case_analysis 0 [get_ports scan_en]

# the chip holds the chain inputs low outside test mode, which keeps the scan
# data pins of the chain heads out of functional timing
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] aal5_sar.common.sdc]

source /opt/signoff/sdc.tcl

# UTOPIA
set utopia [at_mean_arrival cell_clk]
set utopia_inputs [get_ports utp_* -filter "direction == input"]
set utopia_outputs [get_ports utp_* -filter "direction == output"]
set_input_delay {*}$utopia -max 9.0 $utopia_inputs
set_input_delay {*}$utopia -min 0.0 $utopia_inputs
set_output_delay {*}$utopia -max 10.0 $utopia_outputs
set_output_delay {*}$utopia -min 0.0 $utopia_outputs

# packet streams
set packet [at_mean_arrival pkt_clk]
set packet_inputs [get_ports {pkt_in_* pkt_out_*} -filter "direction == input"]
set packet_outputs [get_ports {pkt_in_* pkt_out_*} -filter "direction == output"]
set_input_delay {*}$packet -max 6.5 $packet_inputs
set_input_delay {*}$packet -min 0.0 $packet_inputs
set_output_delay {*}$packet -max 7.0 $packet_outputs
set_output_delay {*}$packet -min 0.0 $packet_outputs

# DMA pass-through
set_input_delay {*}$packet -max 7.0 [get_ports {dma_in_data[*]}]
set_input_delay {*}$packet -min 0.0 [get_ports {dma_in_data[*]}]
set_output_delay {*}$packet -max 7.0 [get_ports {dma_out_data[*]}]
set_output_delay {*}$packet -min 0.0 [get_ports {dma_out_data[*]}]

# register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports csr_* -filter "direction == input"]
set register_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$register -max 16.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 16.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# the domain resets are asserted asynchronously and reach only the clear pins
# of reset synchronizers, in their own domain and in the peer domains: the FIFO
# sides, and for core_rst_n also those that clear core ready's copies and the
# register port's status. One core period bounds the wire to the farthest.
set_max_delay -ignore_clock_latency 12.86 -from [get_ports {core_rst_n cell_rst_n pkt_rst_n reg_rst_n}]
# assertion is asynchronous to every clock and has no hold relation
set_false_path -hold -from [get_ports {core_rst_n cell_rst_n pkt_rst_n reg_rst_n}]

# each crossing between two asynchronous clocks is bounded by one core period,
# the shorter period of every pair. That keeps the bits of a Gray pointer
# within one source period of each other, and keeps every crossing well inside
# the two destination cycles of its synchronizer. FIFO words, held register
# requests and read data are launched by registers whose value is used only
# after a synchronized pointer, request or acknowledge has passed two
# destination stages, so the same bound leaves them at least one period
# settled. The register side loads read data at every edge while it waits, and
# keeps the load of the edge that takes the synchronized acknowledge.

# UTOPIA to core carries the receive FIFO's write pointer and words, the
# transmit FIFO's read pointer and flush handshake, and PHY room and done
set_max_delay -ignore_clock_latency 12.86 -from [get_clocks cell_clk] -to [get_clocks core_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks cell_clk] -to [get_clocks core_clk]

# core to UTOPIA carries the transmit FIFO's write pointer and words, the
# receive FIFO's read pointer and flush handshake, and core ready
set_max_delay -ignore_clock_latency 12.86 -from [get_clocks core_clk] -to [get_clocks cell_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cell_clk]

# packet to core carries the packet-in FIFO's write pointer and words, and the
# packet-out FIFO's read pointer and flush handshake
set_max_delay -ignore_clock_latency 12.86 -from [get_clocks pkt_clk] -to [get_clocks core_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks core_clk]

# core to packet carries the packet-out FIFO's write pointer and words, the
# packet-in FIFO's read pointer and flush handshake, and core ready
set_max_delay -ignore_clock_latency 12.86 -from [get_clocks core_clk] -to [get_clocks pkt_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pkt_clk]

# the register port sends its request to the core, with address, direction
# and write data held while it is high
set_max_delay -ignore_clock_latency 12.86 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# the core returns the acknowledge, with read data held while it is high, and
# core busy and core ready
set_max_delay -ignore_clock_latency 12.86 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
