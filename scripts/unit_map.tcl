set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/dge/place/dge.odb"}]
set units_file [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : "[file rootname $database]_units.txt"}]
if {![file exists $database]} {
  utl::error FLW 21 "No database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Drops the closing point and the points in the middle of a straight edge, since the core
# polygon carries one point per row.
proc corners {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point x] [$point y]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set result {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {($index + $count - 1) % $count}]] x0 y0
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2)} {
      continue
    }
    lappend result [microns $x1] [microns $y1]
  }
  return $result
}

# UNIT NAMES
# A plain prefix match is used, because synthesis moves a unit's port registers to the
# top under the port's name (dma_tx_data[5]_reg).
set unit_order {ingress packer hash filter policer record_queue type_buffer dma_tx reg_port clock_tree top other}
set prefixes {
  clkbuf clock_tree
  clkload clock_tree
  clock_balance clock_tree
  delaybuf clock_tree
  cts clock_tree
  g_ingress ingress
  merge ingress
  packer packer
  hash hash
  filter filter
  policer policer
  record_queue record_queue
  g_type_buffer type_buffer
  dma_tx dma_tx
  reg_port reg_port
  regs reg_port
}

proc unit_of_name {name} {
  foreach {prefix unit} $::prefixes {
    if {[string match $prefix* $name]} {
      return $unit
    }
  }
  return ""
}

# INSTANCES
set skipped 0
set unplaced 0
set count 0
set cell_count 0
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
      || [string match TAPCELL* [$master getName]]} {
    incr skipped
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }

  set index $count
  incr count
  set name [string map {\\ {}} [$inst getName]]
  set names($index) $name
  set box [$inst getBBox]
  set boxes($index) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set areas($index) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set macro($index) [expr {$type eq "BLOCK"}]
  if {!$macro($index)} {
    incr cell_count
  }

  # Nets by direction
  set drives_clock 0
  set outputs($index) {}
  set inputs($index) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_id [$net getId]
    if {[$iterm isOutputSignal]} {
      lappend outputs($index) $net_id
      lappend net_drivers($net_id) $index
      if {[$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs($index) $net_id
      lappend net_loads($net_id) $index
    }
  }

  # Unit by name
  set unit [unit_of_name $name]
  if {$drives_clock && !$macro($index)} {
    set unit clock_tree
  } elseif {$unit eq "" && [regexp {_reg(\[[0-9]+\])?$} $name]} {
    set unit top
  }
  set units($index) $unit
  if {$unit eq ""} {
    lappend pending $index
  }
}
if {$cell_count == 0} {
  utl::error FLW 22 "No placed standard cells in $database"
}
if {$unplaced > 0} {
  utl::error FLW 23 "$unplaced instances in $database are not placed"
}

# CONNECTIVITY PASSES
proc majority {indices} {
  set votes [dict create]
  foreach index $indices {
    set unit $::units($index)
    if {$unit ni {"" clock_tree}} {
      dict incr votes $unit
    }
  }
  set best ""
  set most 0
  dict for {unit votes_for} $votes {
    if {$votes_for > $most} {
      set best $unit
      set most $votes_for
    }
  }
  return $best
}

# Loads and drivers of generic cells
foreach index $pending {
  set loads($index) {}
  foreach net_id $outputs($index) {
    if {[info exists net_loads($net_id)]} {
      lappend loads($index) {*}$net_loads($net_id)
    }
  }
  set drivers($index) {}
  foreach net_id $inputs($index) {
    if {[info exists net_drivers($net_id)]} {
      lappend drivers($index) {*}$net_drivers($net_id)
    }
  }
}

# Every pass decides from the units that the previous pass left, so the nearest named
# cells win. A cell takes the unit of its drivers only when no load will ever give it one.
# Loads are therefore followed back as far as they go before each pass that looks at
# drivers, or the packer's first crossbar level would take the merge's unit from its inputs.
set generic [llength $pending]
set passes 0
set use_drivers 0
while {[llength $pending] > 0} {
  set choices {}
  set waiting {}
  foreach index $pending {
    set unit [majority $loads($index)]
    if {$unit eq "" && $use_drivers} {
      set unit [majority $drivers($index)]
    }
    if {$unit eq ""} {
      lappend waiting $index
    } else {
      lappend choices $index $unit
    }
  }
  incr passes
  if {[llength $choices] == 0} {
    if {$use_drivers} {
      break
    }
    set use_drivers 1
    continue
  }
  foreach {index unit} $choices {
    set units($index) $unit
  }
  set pending $waiting
  set use_drivers 0
}
foreach index $pending {
  set units($index) other
}

# UNIT FILE
# UNIT_NAMES, when set, also lists each instance's unit by name, for the power split by unit.
if {[info exists ::env(UNIT_NAMES)]} {
  set stream [open $::env(UNIT_NAMES) w]
  for {set index 0} {$index < $count} {incr index} {
    puts $stream "$names($index) $units($index)"
  }
  close $stream
}

set stream [open $units_file w]
puts $stream "die [corners [$block getDieAreaPolygon]]"
puts $stream "core [corners [$block getCoreAreaPolygon]]"
for {set index 0} {$index < $count} {incr index} {
  puts $stream "$units($index) $boxes($index)[expr {$macro($index) ? " macro" : ""}]"
}
close $stream
if {[file size $units_file] == 0} {
  utl::error FLW 24 "Nothing was written to $units_file"
}

# SUMMARY
foreach unit $unit_order {
  set cells($unit) 0
  set cell_area($unit) 0.0
  set macros($unit) 0
}
for {set index 0} {$index < $count} {incr index} {
  set unit $units($index)
  if {$macro($index)} {
    incr macros($unit)
  } else {
    incr cells($unit)
    set cell_area($unit) [expr {$cell_area($unit) + $areas($index)}]
  }
}
utl::report "$database: $count instances, $skipped fill, tap and end cap instances left out"
utl::report "$generic generic names given a unit by connectivity in $passes passes"
utl::report [format "%-12s %7s %10s %7s" unit cells "area um2" macros]
foreach unit $unit_order {
  utl::report [format "%-12s %7d %10.1f %7d" $unit $cells($unit) $cell_area($unit) $macros($unit)]
}
utl::report "Unit map: $units_file"
