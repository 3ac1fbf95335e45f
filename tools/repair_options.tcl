# The router's repair leaves the nets of ports under case analysis unbuffered
# unless asked to buffer them.
set repair_design_options [list -case_ports]
