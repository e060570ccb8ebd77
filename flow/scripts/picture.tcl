# Boxes of a placed level for its picture: cells by module, macros, blockages and pins
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes_file $::env(FLOW_BUILD)/$::env(LEVEL)/placed_boxes.txt
set out [open $boxes_file w]

proc microns {values} {
  global dbu
  set result {}
  foreach value $values {
    lappend result [format %.3f [expr {$value / double($dbu)}]]
  }
  return $result
}

# Flattened gates carry no module in their names, so each takes the module of
# a named neighbour, a few nets away at most. Nets of many pins are skipped,
# because they join modules rather than belong to one.
proc module_groups {block} {
  set group [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
      dict set group $name spare
    } elseif {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> module]} {
      dict set group $name $module
    } else {
      lappend open $inst
    }
  }
  for {set pass 0} {$pass < 6 && [llength $open]} {incr pass} {
    set still {}
    set found {}
    foreach inst $open {
      set module ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $group $name] && [dict get $group $name] ne "spare"} {
            set module [dict get $group $name]
            break
          }
        }
        if {$module ne ""} {
          break
        }
      }
      if {$module eq ""} {
        lappend still $inst
      } else {
        lappend found [$inst getName] $module
      }
    }
    foreach {name module} $found {
      dict set group $name $module
    }
    set open $still
  }
  return $group
}

# Die and core
puts $out "die [microns [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]]"

# Standard cells of this level
set group [module_groups $block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {[$master isBlock]} {
    puts $out "macro [$master getName] $corners [$inst getName] [$inst getOrient]"
  } elseif {[dict exists $group [$inst getName]]} {
    puts $out "cell [dict get $group [$inst getName]] $corners"
  } elseif {![string match TAPCELL* [$master getName]]} {
    puts $out "cell other $corners"
  }
}

# Cells of each hardened partition, from its own placed database, drawn in its
# place at the top
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path $::env(FLOW_BUILD)/[$master getName]/12_detail_place.odb
  if {![$master isBlock] || ![file exists $path]} {
    continue
  }
  if {![info exists partition([$master getName])]} {
    set partition([$master getName]) [odb::dbDatabase_create]
    odb::read_db $partition([$master getName]) $path
  }
  set inner [[$partition([$master getName]) getChip] getBlock]
  set width [[$inner getDieArea] dx]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach cell [$inner getInsts] {
    set cell_box [$cell getBBox]
    if {[string match TAPCELL* [[$cell getMaster] getName]]} {
      continue
    }
    set kind [expr {[[$cell getMaster] isBlock] ? "macro [[$cell getMaster] getName]" : "cell [$master getName]"}]
    if {$mirrored} {
      set x0 [expr {[$box xMin] + $width - [$cell_box xMax]}]
      set x1 [expr {[$box xMin] + $width - [$cell_box xMin]}]
    } else {
      set x0 [expr {[$box xMin] + [$cell_box xMin]}]
      set x1 [expr {[$box xMin] + [$cell_box xMax]}]
    }
    puts $out "$kind [microns [list $x0 [expr {[$box yMin] + [$cell_box yMin]}] $x1 [expr {[$box yMin] + [$cell_box yMax]}]]]"
  }
}

# Hard placement blockages, such as the keep-out
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $out "keepout [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
  }
}
close $out

puts [exec $::env(FLOW_PYTHON) $::env(FLOW_DIR)/scripts/picture.py $boxes_file \
  $::env(FLOW_BUILD)/$::env(LEVEL)/placed.png $::env(PICTURE_WIDTH)]
