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
# Macros with their halo, and the placement blockages, partial ones too,
# which the legalizer treats as full. A group must fit beside them, in a
# pocket or channel where the grid point falls on a macro column.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set keepouts {}
set halos {}
# The band of rows beyond the halo along an SRAM's pin edge holds the
# capture flops, input buffers and ties that serve its pins (the SRAM edge
# stage puts them there before global placement, and the macro stage keeps
# the band 16 um deep). A group on that band pushed them away: in the first
# build with spares the tie of alpha0's A_BM[55..62] moved about 280 um, to
# the far side of its column, and 64 SRAM pins missed their slew limit. No
# group stands on a pin band.
set band [expr {round(16.0 * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend keepouts $halo_box
  lappend halos $halo_box
  # The SRAMs' pins are on the edge that an MX orientation turns north.
  if {[$inst getOrient] eq "MX"} {
    lappend keepouts [list [lindex $halo_box 0] [$box yMax] [lindex $halo_box 2] [expr {[lindex $halo_box 3] + $band}]]
  } else {
    lappend keepouts [list [lindex $halo_box 0] [expr {[lindex $halo_box 1] - $band}] [lindex $halo_box 2] [$box yMin]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The partial blockages mark the channel mouths, where the channels' nets
# and mouth buffers leave. A group at the east mouth's corner left the
# global-route repair's closing route congested, so groups keep 60 um
# from them.
# The full blockage in a channel's middle, clear of every halo, keeps logic
# out, because logic there sends its own nets through the mouth. A group
# has no net beyond its own ties, so it may stand there, off the pin bands;
# the blockage is cut around its cells below. The other full blockages (the
# gaps between back-to-back SRAMs) stay closed.
set middles {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage getMaxDensity] > 0} {
    set margin [expr {60 * $micron}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    continue
  }
  set middle 1
  foreach h $halos {
    if {[overlaps $b $h]} {
      set middle 0
    }
  }
  if {$middle} {
    lappend middles $blockage
  } else {
    lappend keepouts $b
  }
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
set filled {}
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
    set extent {}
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
      dict set extent $y $x
    }
    dict for {row_y row_x} $extent {
      lappend filled [list $gx $row_y $row_x [expr {$row_y + $row_height}]]
    }
  }
}
if {[llength $existing] && $made} {
  utl::error FLW 122 "$made spare cells made where the database already holds [llength $existing]"
}
utl::info FLW 123 "[expr {$rows * $columns}] spare groups, $made cells made and $moved moved, group [expr {$group_width / double($micron)}] by [expr {$group_height / double($micron)}] um"

# A channel's middle blockage gives way to the group cells in it, row by
# row, and to nothing else: the group's free sites at the row ends stay
# blocked.
proc subtract {b h} {
  if {![overlaps $b $h]} {
    return [list $b]
  }
  lassign $b bx0 by0 bx1 by1
  lassign $h hx0 hy0 hx1 hy1
  set pieces {}
  if {$bx0 < $hx0} {
    lappend pieces [list $bx0 $by0 $hx0 $by1]
  }
  if {$hx1 < $bx1} {
    lappend pieces [list $hx1 $by0 $bx1 $by1]
  }
  set x0 [expr {max($bx0, $hx0)}]
  set x1 [expr {min($bx1, $hx1)}]
  if {$by0 < $hy0} {
    lappend pieces [list $x0 $by0 $x1 $hy0]
  }
  if {$hy1 < $by1} {
    lappend pieces [list $x0 $hy1 $x1 $by1]
  }
  return $pieces
}
set opened 0
foreach blockage $middles {
  set box [$blockage getBBox]
  set whole [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  set pieces $whole
  foreach cells $filled {
    set next {}
    foreach piece $pieces {
      lappend next {*}[subtract $piece $cells]
    }
    set pieces $next
  }
  if {$pieces ne $whole} {
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
    }
    incr opened
  }
}
utl::info FLW 124 "$opened channel middles opened for spare groups"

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
