# The router's repair leaves the nets of ports under case analysis unbuffered
# unless asked to buffer them.
set repair_design_options [list -case_ports]

# The setup repair's default first sizes up every cell on a failing path and
# then buffers, and ignores -skip_buffering. With -few_cells it changes only
# the cells that the worst paths need.
set setup_repair_options [list -few_cells]
