# ============================================================================
# shrink.tcl : shrink outline on the base's scan database
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(BASE_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Database units of a length in microns
proc units {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- outline --
# The width and the south-west origin are the base's, so only the north
# edge moves.
set core_x0 $::env(CORE_MARGIN_X)
set core_y0 $::env(CORE_MARGIN_Y)
set core_x1 [expr {$core_x0 + $::env(CORE_WIDTH)}]
set core_y1 [expr {$core_y0 + $::env(CORE_HEIGHT)}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [units $die_x1] ||
    [$core xMin] != [units $core_x0] || [$core yMin] != [units $core_y0] ||
    [$core xMax] != [units $core_x1]} {
  utl::error FLW 90 [format "base outline %.2f x %.2f um does not share the shrink's width %.2f and origin" \
    [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}] $die_x1]
}
if {[$die yMax] <= [units $die_y1]} {
  utl::error FLW 91 "base die is no taller than the shrink's $die_y1 um"
}

# ------------------------------------------------------------------- pins --
# Every signal pin keeps its shapes. A pin that reaches into the strip
# given up at the north edge stops the ECO.
proc pin_shapes {} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}

set base_pins [pin_shapes]
set strip 0
dict for {name boxes} $base_pins {
  if {![llength $boxes]} {
    utl::error FLW 92 "port $name has no pin in the base"
  }
  foreach box $boxes {
    if {[lindex $box 4] > [units $die_y1]} {
      utl::warn FLW 93 "pin $name reaches [expr {[lindex $box 4] / double($micron)}] um, above the shrink die edge at $die_y1 um"
      incr strip
    }
  }
}
if {$strip} {
  utl::error FLW 94 "$strip pin shapes lie in the removed strip"
}

# ------------------------------------------------------------ base layout --
# The supply straps, their pins and the blockages follow the base outline
# and are drawn again by the grid and macro stages.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# --------------------------------------------------------------- buffers --
# The placement buffers of the base (port, SRAM pin, pocket mouth and repair
# buffers) served its own placement, and the stages below insert their own.
# Only the chains' port buffers and the spare cells stay. The spare stage
# places the spares on the shrink's grid, ties them again and marks them
# untouchable again.
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    $inst setDoNotTouch false
  } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match scan_*_buffer_* $name]} {
    lappend buffers $name
  }
}
utl::info FLW 95 "[llength $buffers] base placement buffers"
# remove_buffers with no names strips every buffer.
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# One tie cell a pin again, to be shared by location after global placement.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Placement starts over, macros and the new ties too. Global placement
# would replace every start location anyway, and the cells in the strip
# have no legal site near where they were.
foreach inst [$block getInsts] {
  $inst setPlacementStatus UNPLACED
}

# ------------------------------------------------------------ new outline --
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------- checks --
set moved 0
dict for {name boxes} [pin_shapes] {
  if {$boxes ne [dict get $base_pins $name]} {
    utl::warn FLW 96 "pin $name differs from the base: $boxes"
    incr moved
  }
}
if {$moved || [dict size [pin_shapes]] != [dict size $base_pins]} {
  utl::error FLW 97 "$moved pins differ from the base"
}

check_constraints

# ----------------------------------------------------------------- report --
file mkdir $::env(STAGE_DIR)/reports
utl::teeFileBegin $::env(STAGE_DIR)/reports/floorplan_cells.txt
report_design_area
report_cell_usage
utl::teeFileEnd

write_db $::env(STAGE_DIR)/floorplan.odb
