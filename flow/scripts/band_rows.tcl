# Cell area in each group of four rows (1.08 um) of the bank's port bands,
# as a share of the group's area: the rows within BAND_UM of the core's north
# and south edges, counted from the cells' boxes, taps and fill left out.
# Used for the run records (runs/17_bank_port_bands.rst); not a check.
# Run: ODB_IN=... BAND_UM=24 openroad -no_init -exit band_rows.tcl
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set group [expr {4 * 270}]
set band [expr {round([expr {[info exists ::env(BAND_UM)] ? $::env(BAND_UM) : 24}] * 1000)}]
array set width {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {TAPCELL|FILLER|DECAP} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {$y >= [$core yMax] - $band} {
    set key [list north [expr {([$core yMax] - 1 - $y) / $group}]]
  } elseif {$y < [$core yMin] + $band} {
    set key [list south [expr {($y - [$core yMin]) / $group}]]
  } else {
    continue
  }
  set width($key) [expr {([info exists width($key)] ? $width($key) : 0) + [$box getDX] * [$box getDY] / 270.0}]
}
set row_width [expr {[$core xMax] - [$core xMin]}]
foreach edge {north south} {
  set line "$edge:"
  for {set index 0} {$index * $group < $band} {incr index} {
    set key [list $edge $index]
    set share [expr {[info exists width($key)] ? $width($key) / (4.0 * $row_width) : 0}]
    append line [format " %.0f" [expr {100 * $share}]]
  }
  puts "$line   (% of each 1.08 um from the edge inwards)"
}
