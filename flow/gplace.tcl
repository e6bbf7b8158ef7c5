# ============================================================================
# gplace.tcl : SRAM pin cells, global placement and shared ties
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/grid.odb
set_dont_use $::env(DONT_USE_CELLS)
model_sram_lead

# ------------------------------------------------------------ entry checks --
check_macros
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------- SRAM pin cells --
source $::env(FLOW_DIR)/sram_edge.tcl
set edge_cells [sram_edge::place sg13g2_buf_2]

# ------------------------------------------------------------------ place --
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
foreach cell $edge_cells {
  $cell setPlacementStatus PLACED
}

# ------------------------------------------------------------ shared ties --
# The floorplan stage gives every tied pin a tie cell of its own, about 9,400
# of them, mostly on the reset pins of flops without a reset. Pins of one
# kind within a 30 um square now share one tie, up to eight pins, the
# fanout limit. A group whose box would reach over a macro stays apart, so
# that no tie net joins two pockets of the SRAM columns.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set square [expr {30 * $micron}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set bins {}
set before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  incr before
  set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  dict lappend bins [list $master [expr {$x / $square}] [expr {$y / $square}]] [list $x $inst $net [lindex $loads 0]]
}

set removed 0
dict for {key members} $bins {
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set group [lrange $members $first [expr {$first + 7}]]
    if {[llength $group] < 2} {
      continue
    }
    lassign [list [expr {2**31}] [expr {2**31}] 0 0] x0 y0 x1 y1
    foreach member $group {
      set box [[[lindex $member 3] getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set across 0
    foreach box $macros {
      if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
        set across 1
      }
    }
    if {$across} {
      continue
    }

    lassign [lindex $group 0] x kept kept_net
    foreach member [lrange $group 1 end] {
      lassign $member x tie net load
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    $kept setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
}
utl::info FLW 74 "$removed of $before tie cells removed by sharing"

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports
utl::teeFileBegin $::env(STAGE_DIR)/reports/gplace_summary.txt
report_design_area
report_tns -digits 3
report_wns -digits 3
utl::teeFileEnd

write_db  $::env(STAGE_DIR)/gplace.odb
write_def $::env(STAGE_DIR)/gplace.def
