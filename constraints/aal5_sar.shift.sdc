create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is high for the whole of shift, so scan_clk drives all four trees
# through the root muxes, the reset synchronizers are bypassed and every RAM
# macro is deselected
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] aal5_sar.common.sdc]

source /opt/signoff/sdc.tcl

set tester [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# the tester sets scan_en with the chain inputs, and the 38.5 ns left of the
# cycle is far more than its tree across every scan flop and clock gate needs
set_input_delay {*}$tester -max 10.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]

# functional ports and resets, driven and strobed by the tester
set tester_inputs [get_ports {utp_* pkt_in_* pkt_out_* dma_in_data[*] csr_* *_rst_n} -filter "direction == input"]
set tester_outputs [get_ports {utp_* pkt_in_* pkt_out_* dma_out_data[*] csr_*} -filter "direction == output"]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 10.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
