set settings [dict create top aal5_sar depth "" rtl rtl out build/synth threads 4 effort high \
    sdc constraints/aal5_sar.func.sdc]
foreach word $argv {
    set split [string first = $word]
    dict set settings [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# libraries, slow corner first for its units
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# scan flops are left to the scan swap and enable flops would become the slow
# sedfxtp there. Clock buffers and delay cells are kept for the tree and hold
# repair, whose cells are counted apart. Probe, multi-supply and spare cells
# do not belong in a single-supply block.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell*
}

# sources
set sources [lsort [glob [dict get $settings rtl]/*.sv]]
if {[dict get $settings depth] ne ""} {
    read_rtl -top $top -parameter FIFO_DEPTH=[dict get $settings depth] {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# registers stay as written and store their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# paths are built 5% longer than the constraints' own derate, as room for the
# wires across the macro field that the estimate does not see
set_layout_estimate -figures {derate 0.05}

# instantiated clock gates, root muxes and RAM macros stay as written
set_dont_touch [get_cells -quiet -hierarchical {*gate_cell *mux_cell *macro}]

synthesize -effort [dict get $settings effort] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 40 > $out/estimate.txt
report_checks -group_path_count 5 -fields {fanout} > $out/paths.txt
report_memories > $out/memories.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
