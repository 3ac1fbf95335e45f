source $::env(FLOW_SETTINGS)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's technology LEF gives its cuts no resistance, so each via gets the
# value of the kit's extraction rules, as at sign-off.
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
