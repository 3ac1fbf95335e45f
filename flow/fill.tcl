source flow/common.tcl
load_stage 11_detailed_route

filler_placement $fill_cells
global_connect
check_placement
check_supplies
save_stage 12_fill
