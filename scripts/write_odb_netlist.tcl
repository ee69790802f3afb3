# Netlist of a saved layout database without its physical-only cells (ODB, OUT from the environment)

read_db $::env(ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(OUT)
