# Parasitics of the routed top for flat timing

set source_db $::env(EXTRACT_ODB)
set spef $::env(EXTRACT_SPEF)
if {![file readable $source_db]} {
  error "top_extract.tcl: no database $source_db"
}
file mkdir [file dirname $spef]
file delete -force $spef

read_db $source_db

# ASAP7 has one set of extraction rules, so this one file serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

if {![file exists $spef] || [file size $spef] == 0} {
  error "top_extract.tcl: no parasitics written to $spef"
}
puts "top_extract.tcl: wrote $spef"
