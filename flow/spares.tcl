# ============================================================================
# spares.tcl : spare-cell groups on a grid over the core
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/gplace.odb

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $micron)}]
set site_width [expr {round(0.48 * $micron)}]

# ------------------------------------------------------------- group plan --
set columns [expr {int($::env(SPARE_COLUMNS))}]
set rows    [expr {int($::env(SPARE_ROWS))}]
set content {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] master count
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 120 "spare master $master is not in the library"
  }
  dict set content $master $count
}

# Spare names drop the kit prefix and the drive (spare_c03_r05_nand2_1).
proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# ---------------------------------------------------------- free area --
# Macros with their halo and the placement blockages, partial ones too,
# which the legalizer treats as full. A group must fit beside them, in a
# pocket or channel where the grid point falls on a macro column.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# The partial blockages mark the channel mouths, where the channels' nets
# and mouth buffers leave. A group at the east mouth's corner left the
# global-route repair's closing route congested, so groups keep 60 um
# from them.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set margin [expr {[$blockage getMaxDensity] > 0 ? 60 * $micron : 0}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Footprint of one group: its cells side by side in three rows.
set area 0
set inputs 0
dict for {master count} $content {
  set m [$db findMaster $master]
  set area [expr {$area + $count * [$m getWidth] * [$m getHeight]}]
  foreach mterm [$m getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
set ties [expr {($inputs + 7) / 8}]
set tie_master [$db findMaster sg13g2_tielo]
set area [expr {$area + $ties * [$tie_master getWidth] * [$tie_master getHeight]}]
set group_rows 3
set group_width [expr {round(1.4 * $area / ($group_rows * $row_height) / $site_width) * $site_width}]
set group_height [expr {$group_rows * $row_height}]

# Row segments by height, since the macro stage cuts the rows around the
# SRAMs and their halos
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {x x1 y} {
  global row_segments
  if {![dict exists $row_segments $y]} {
    return ""
  }
  foreach segment [dict get $row_segments $y] {
    lassign $segment x0 x2 orient
    if {$x0 <= $x && $x1 <= $x2} {
      return $orient
    }
  }
  return ""
}

proc fits {x y} {
  global keepouts group_width group_height group_rows placed row_height
  set x1 [expr {$x + $group_width}]
  set y1 [expr {$y + $group_height}]
  for {set row 0} {$row < $group_rows} {incr row} {
    if {[row_orient $x $x1 [expr {$y + $row * $row_height}]] eq ""} {
      return 0
    }
  }
  foreach box [concat $keepouts $placed] {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The free footprint nearest to a grid point, searched ring by ring on the
# row and site grid.
proc nearest_free {cx cy} {
  global core row_height site_width group_width group_height
  set x0 [expr {$cx - $group_width / 2}]
  set y0 [expr {$cy - $group_height / 2}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
  set step_x [expr {5 * $site_width}]
  for {set ring 0} {$ring < 400} {incr ring} {
    set best {}
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      set j [expr {$ring - abs($i)}]
      foreach dy [lsort -unique [list $j [expr {-$j}]]] {
        set x [expr {$x0 + $i * $step_x}]
        set y [expr {$y0 + $dy * $row_height}]
        if {[fits $x $y]} {
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 121 "no free place for a spare group near ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}])"
}

# ------------------------------------------------------------------ ties --
# Each group ties its own inputs low, eight pins to a tie cell, the fanout
# limit. The shrink starts with the base's spares, whose ties the outline
# stage gave one cell a pin, so their old ties go first.
proc untie {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
        && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      set tie [$driver getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# --------------------------------------------------------------- groups --
set existing {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch false
    lappend existing $inst
  }
}
set placed {}
set spacing [expr {60 * $micron}]
# The base's pitch in both revisions, so that the shrink's groups stand
# where the base's do and its top row goes below the lower north edge.
set pitch_x [expr {$::env(SPARE_PITCH_X) * $micron}]
set pitch_y [expr {$::env(SPARE_PITCH_Y) * $micron}]
set made 0
set moved 0
set untouchable {}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set prefix [format "spare_c%02d_r%02d" $column $row]
    set cx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set cy [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lassign [nearest_free $cx $cy] gx gy

    # No group stands within 60 um of another, so that two grid rows
    # whose centres fall on one SRAM column do not share its channel.
    lappend placed [list [expr {$gx - $spacing}] [expr {$gy - $spacing}] \
                         [expr {$gx + $group_width + $spacing}] [expr {$gy + $group_height + $spacing}]]

    # Cells of the group, made or found by name
    set cells {}
    dict for {master count} $content {
      for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_[spare_kind $master]_$index
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [odb::dbInst_create $block [$db findMaster $master] $name]
          incr made
        } else {
          untie $inst
          incr moved
        }
        lappend cells $inst
      }
    }

    # Old ties of a found group
    for {set index 0} {[set tie [$block findInst ${prefix}_tie_$index]] ne "NULL"} {incr index} {
      set net [[$tie findITerm L_LO] getNet]
      odb::dbInst_destroy $tie
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }

    # New ties, each placed just ahead of the pins it drives, so that no
    # tie net crosses the group
    set tie_index 0
    set load 8
    set order {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$load == 8} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
          set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
          [$tie findITerm L_LO] connect $net
          lappend order $tie
          incr tie_index
          set load 0
        }
        $iterm connect $net
        incr load
      }
      lappend order $inst
    }

    # Cells side by side in the group's rows, fixed there, so that
    # legalization moves the logic around a group and not the group. The
    # flops stay touchable, because the tree builder stops on an untouchable
    # flop, and their tied clock pins keep them out of the tree.
    set x $gx
    set y $gy
    foreach inst $order {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $gx + $group_width} {
        set x $gx
        set y [expr {$y + $row_height}]
      }
      $inst setOrient [row_orient $x [expr {$x + $width}] $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        lappend untouchable $inst
      }
      set x [expr {$x + $width}]
    }
  }
}
if {[llength $existing] && $made} {
  utl::error FLW 122 "$made spare cells made where the database already holds [llength $existing]"
}
utl::info FLW 123 "[expr {$rows * $columns}] spare groups, $made cells made and $moved moved, group [expr {$group_width / double($micron)}] by [expr {$group_height / double($micron)}] um"

# global_connect skips untouchable cells, so the supplies come first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch true
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports --
file mkdir $::env(STAGE_DIR)/reports
utl::teeFileBegin $::env(STAGE_DIR)/reports/spares_summary.txt
report_design_area
utl::teeFileEnd

write_db  $::env(STAGE_DIR)/spares.odb
write_def $::env(STAGE_DIR)/spares.def
