source flow/common.tcl
load_stage 13_eco

check_placement
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/antenna_final.txt
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
