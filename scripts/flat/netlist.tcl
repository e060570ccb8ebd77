# Netlist of one level from its database, for flat timing
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# Fillers, decaps and taps have no Liberty view, so they stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# A partition output that the top leaves open (the banks' ctx_valid and w_last)
# is written without a connection, so sta makes no pin for it and drops the
# partition's SPEF port node with warning 1655. Each such pin gets a net of
# its own at the top. FLAT_LEAVE_OPEN names pins that a bad case leaves open.
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
set leave_open [expr {[info exists ::env(FLAT_LEAVE_OPEN)] ? $::env(FLAT_LEAVE_OPEN) : {}}]
set joined 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] ne "NULL" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $leave_open [$mterm getName]] >= 0} continue
    set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[$mterm getName]_open" _]
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    $iterm connect [odb::dbNet_create $block $name]
    puts "FLAT joined [$inst getName]/[$mterm getName] $name"
    incr joined
  }
}
puts "FLAT joined_pins $joined"

write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
