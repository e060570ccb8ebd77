# Netlist of one level from its database, for flat timing
read_db $::env(FLAT_ODB)

# Fillers, decaps and taps have no Liberty view, so they stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
