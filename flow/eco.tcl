# ============================================================================
# eco.tcl : repair of the routed layout on its extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_DIR)/route.odb
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(STAGE_DIR)/reports
source $::env(FLOW_DIR)/pockets.tcl
pockets::setup

# ------------------------------------------------------------- procedures --
# The layout is extracted with the kit's rules in a process of its own,
# because extraction rewrites the database's wires. The capacitance is
# scaled by 1.12 at the slow corner and 0.88 at the fast one, as in the
# parasitics that the sign-off command writes.
proc read_extracted {odb name} {
  set spef $::env(STAGE_DIR)/$name.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/extract.tcl > $::env(STAGE_DIR)/logs/extract_$name.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(STAGE_DIR)/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF$" $scaled} count] || $count != 1} {
      utl::error FLW 94 "$scaled: capacitance unit not scaled"
    }
    read_spef -corner $corner $scaled
  }
}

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

proc route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    set violations [regexp -all {violation type:} [read $stream]]
    close $stream
  }
  return $violations
}

proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $::env(STAGE_DIR)/reports/$report
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    utl::error FLW 90 "check_antennas printed no count"
  }
  return $nets
}

# Location and master of every instance, and the pins of every net
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00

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
set antennas [antenna_nets antennas_eco.txt]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
  detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [route_violations $::env(STAGE_DIR)/reports/eco_drc.rpt]
  set antennas [antenna_nets antennas_eco_$round.txt]
}
utl::info FLW 101 "$antennas nets over the antenna ratio after $round rounds of repair"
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
