# ============================================================================
# eco.tcl : repair of the routed layout on its extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_DIR)/route.odb
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(STAGE_DIR)/reports
source $::env(FLOW_DIR)/pockets.tcl
source $::env(FLOW_DIR)/routed.tcl
pockets::setup

# ------------------------------------------------------------- procedures --
proc summary {file} {
  utl::teeFileBegin $::env(STAGE_DIR)/reports/$file
  report_design_area
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "setup endpoints violated [sta::endpoint_violation_count max]"
  puts "hold endpoints violated [sta::endpoint_violation_count min]"
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}

# The pins of every net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $pins
}

# -------------------------------------------------------- timing before --
set start [clock seconds]
read_extracted $::env(STAGE_DIR)/route.odb eco_before
summary eco_before.txt

# --------------------------------------------------------------- routing --
set_routing_reserves

# ---------------------------------------------------------------- repair --
# Every net keeps its extracted parasitics, and the nets that the repair
# changes are timed without wire until they are routed (EST-0027), so
# slew and capacitance keep a fifth of each limit in reserve. No buffer is
# removed, because a removal inside the incremental global route corrupts
# its edge usage (GRT-0228, usage 65535).
set before [instance_state]
set pins_before [net_pins]

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# --------------------------------------------------------- legalization --
# Only new and resized cells move. The rest are locked for the legalizer
# and placed again after it.
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
pockets::keep signal sg13g2_buf_4
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------ changed wiring --
# The wires of every net whose pins changed or moved are removed, so that
# the detailed router lays them again and keeps every other net.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name [$block findNet $name]
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 100 "[dict size $changed] nets changed, $destroyed routed ones unrouted"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/reports/congestion_eco.rpt

# -------------------------------------------------------- detailed route --
file delete -force $::env(STAGE_DIR)/reports/eco_drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $::env(STAGE_DIR)/reports/eco_drc.rpt]

# --------------------------------------------------------------- antennas --
# The layout routed without overflow, so every round runs.
set overflow 0
repair_wire_antennas eco
if {$violations} {
  utl::warn FLW 102 "routing left $violations violations, see reports/eco_drc.rpt"
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Written before any extraction, which would drop the router's patches
write_db  $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
utl::info FLW 103 "repair and routing took [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------- timing after --
read_extracted $::env(STAGE_DIR)/eco.odb eco
summary eco_after.txt
