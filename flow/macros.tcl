# ============================================================================
# macros.tcl : SRAM columns, channels, halos and row cuts
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/floorplan.odb
set block [ord::get_db_block]

set core    [$block getCoreArea]
set micron  [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
set row     3.78
set channel $::env(CHANNEL)
set halo    $::env(MACRO_HALO)

# Pinless edges back to back keep two halos apart, because the kit's Metal2
# shapes lie 0.025 um inside the macro edge and the supply pins of two macro
# types reach their edges at different places. At two halos no sliver of a
# row is left between them.
set apart   [expr {2 * $halo}]

# Macros start on a row boundary above the south band.
proc row_above {y} {
  upvar core_y0 core_y0 row row
  return [expr {$core_y0 + ceil(($y - $core_y0) / $row - 1e-6) * $row}]
}

# The instances of one SRAM by their index in the wrapper's name.
proc srams {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp $pattern $name -> index]} {
      utl::error FLW 10 "$name does not match $pattern"
    }
    dict set found $index $name
  }
  return $found
}

# Width and height of a master in microns.
proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($micron)}] [expr {[$cell getHeight] / double($micron)}]]
}

# Pins of these SRAMs lie on their bottom edge: R0 faces them south, MX north.
# The pin edge moves up to the first height that puts it on a Metal3 track,
# so that every pin has a horizontal access point, and 0.5 to 1.5 um into
# the global router's 7.2 um cell beyond the macro. A pin whose router cell
# lies mostly over the macro has no capacity out of it, and its net
# overflowed across the macro in the first routes.
proc place_sram {name x y orientation} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set height [expr {round([$master getHeight] * 1000.0 / [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edge [expr {round($y * 1000)}]
  if {$orientation eq "MX"} {
    incr edge $height
  }
  set edge [expr {(($edge + 419) / 420) * 420}]
  while {1} {
    set into [expr {$edge % 7200}]
    if {$orientation eq "MX" && $into >= 500 && $into <= 1500} {
      break
    }
    if {$orientation eq "R0" && $into >= 5700 && $into <= 6700} {
      break
    }
    incr edge 420
  }
  if {$orientation eq "MX"} {
    set edge [expr {$edge - $height}]
  }
  set y [expr {$edge / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  return $y
}

set base_y [row_above [expr {$core_y0 + $::env(SOUTH_BAND)}]]

# ------------------------------------------------------------ west column --
# Four 512x64 SRAMs flush with the west core edge, as two face-to-face pairs
# around a channel each, the pairs back to back.
set samples [srams RM_IHPSG13_1P_512x64_c2_bm_bist {u_ram([0-3])}]
lassign [size_of RM_IHPSG13_1P_512x64_c2_bm_bist] width height
set west_x1 [expr {$core_x0 + $width}]
set y $base_y
set west_mouths {}
foreach index {0 1 2 3} orientation {MX R0 MX R0} {
  set y [place_sram [dict get $samples $index] $core_x0 $y $orientation]
  if {$orientation eq "MX"} {
    lappend west_mouths [expr {$y + $height}]
    set gap $channel
  } else {
    set gap $apart
  }
  set y [row_above [expr {$y + $height + $gap}]]
}

# ------------------------------------------------------------ east column --
# The two 256x16 SRAMs sit at the column's south end facing the output
# packer, with the four 256x64 SRAMs above them as two face-to-face pairs.
set results [srams RM_IHPSG13_1P_256x16_c2_bm_bist {u_llr([01])}]
lassign [size_of RM_IHPSG13_1P_256x16_c2_bm_bist] width height
set result_y [place_sram [dict get $results 1] [expr {$core_x1 - $width}] $base_y R0]
place_sram [dict get $results 0] [expr {$core_x1 - 2 * $width - $channel / 2}] $base_y R0
set y [row_above [expr {$result_y + $height + $apart}]]

set metrics [srams RM_IHPSG13_1P_256x64_c2_bm_bist {u_(alpha[0-2]|mf)[./]}]
lassign [size_of RM_IHPSG13_1P_256x64_c2_bm_bist] width height
set east_x0 [expr {$core_x1 - $width}]
set east_mouths {}
foreach name {alpha0 alpha1 alpha2 mf} orientation {MX R0 MX R0} {
  set y [place_sram [dict get $metrics $name] $east_x0 $y $orientation]
  if {$orientation eq "MX"} {
    lappend east_mouths [expr {$y + $height}]
    set gap $channel
  } else {
    set gap $apart
  }
  set y [row_above [expr {$y + $height + $gap}]]
}

# --------------------------------------------------------- halos and rows --
# No row remains under a macro or within its halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# A channel's mouth stays half empty for the wires that leave it.
set mouth 40.0
foreach y $west_mouths {
  set region [list [expr {$west_x1 - $mouth}] $y [expr {$west_x1 + $mouth}] [expr {$y + $channel}]]
  create_blockage -region $region -max_density 50
}
foreach y $east_mouths {
  set region [list [expr {$east_x0 - $mouth}] $y [expr {$east_x0 + $mouth}] [expr {$y + $channel}]]
  create_blockage -region $region -max_density 50
}

# Logic placed deep inside a channel sends its own nets out through the
# mouth besides the SRAM signals. In the first route the east forward-metric
# channel held 1,349 cells and 451 nets crossed its mouth, where the two
# SRAMs need about 280, and the overflow spilled across the macros. Only a
# band of rows along each pin edge stays open for the cells that serve the
# pins, and the middle of the channel is blocked. The band holds four rows:
# with three, the SRAM pin cells filled 70% of them, and the tree stage's
# legalization pushed ties and buffers into the next pocket.
set band 16.0
foreach y [concat $west_mouths $east_mouths] {
  set bottom [expr {$y + $halo + $band}]
  set top    [expr {$y + $channel - $halo - $band}]
  if {$y in $west_mouths} {
    set region [list $core_x0 $bottom [expr {$west_x1 - $mouth}] $top]
  } else {
    set region [list [expr {$east_x0 + $mouth}] $bottom $core_x1 $top]
  }
  create_blockage -region $region
}

# The gaps between back-to-back SRAMs face no pins, and a cell placed there
# can reach the rest of the die only through its open end.
foreach column {west east} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      if {($x < ($core_x0 + $core_x1) / 2) == ($column eq "west")} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($micron)}}]
      }
    }
  }
  set boxes [lsort -real -index 1 $boxes]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {$gap > 0 && $gap < $channel} {
      set x0 [expr {min([lindex $lower 0], [lindex $upper 0])}]
      set x1 [expr {max([lindex $lower 2], [lindex $upper 2])}]
      create_blockage -region [list $x0 [lindex $lower 3] $x1 [lindex $upper 1]]
    }
  }
}

# ----------------------------------------------------------------- checks --
check_macros

write_db $::env(STAGE_DIR)/macros.odb
