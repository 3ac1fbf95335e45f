foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# The kit's technology LEF gives the cut layers no resistance, so each via is
# given the value that sign-off's extraction uses.
set tech [ord::get_db_tech]
foreach {layer resistance} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $resistance
}

extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
