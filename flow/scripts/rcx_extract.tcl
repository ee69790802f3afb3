# Parasitics of a routed DEF by OpenRCX, as the sign-off extracts them

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# The technology LEF has no via resistance, so the platform's values are set on the cut layers.
foreach {layer ohms} $::env(RCX_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
