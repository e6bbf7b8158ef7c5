# ============================================================================
# route.tcl : global and detailed routing, with antenna repair on the guides
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_DIR)/cts.odb
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(STAGE_DIR)/reports

# ------------------------------------------------------------ entry checks --
check_constraints
check_placement -verbose

# No net may join two pockets of the SRAM columns, because no route crosses
# a column north to south.
source $::env(FLOW_DIR)/pockets.tcl
pockets::setup
foreach kind {signal clock} {
  set crossing [pockets::crossing $kind]
  if {[llength $crossing]} {
    utl::error FLW 63 "[llength $crossing] $kind nets join two pockets, the first [[lindex $crossing 0] getName]"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------- global route --
# Signals stay on Metal2 to Metal5. The reserve is high on Metal2, so that
# pin access stays routable, and low on Metal4 and Metal5, which cross the
# SRAMs. A channel carries the signals of its two SRAMs out of its open end
# on Metal3 and Metal5 alone, up to 270 of them on 400 tracks. At reserves
# of 0.35 and 0.15 the mouths filled and 185 nets overflowed across the
# macros, and at 0.2 and 0.05 still 102, so both reserves are small.
# Reserves of 0.65 on Metal2 and 0.15 on Metal4, meant to shorten detailed
# routing, routed the tree database of run mac-sum-base without overflow,
# but that of run edge-base overflowed by 4,405 around the east column's
# forward-metric channel (run record "SRAM pin cells and exit buffers").
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00

# The congestion is judged here, and detailed routing starts only when no
# edge overflows. The congestion report shows where.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/reports/congestion.rpt -verbose
set log [utl::teeStringEnd]

set table [regexp -inline {Final congestion report:.*?\n(Total[^\n]*)\n} $log]
if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} [lindex $table 1] -> overflow]} {
  utl::error FLW 60 "global route printed no congestion table"
}
set stream [open $::env(STAGE_DIR)/reports/global_route.txt w]
puts $stream [lindex $table 0]
close $stream

# ----------------------------------------------------------------- repair --
# Setup reads about 0.8 ns worse on the global route's parasitics than on
# the placement's estimate, and the first routed sign-off missed hold at
# the slow and typical corners and on the LLR outputs. A routable global
# route is therefore repaired once more, and the changed nets are routed
# again incrementally.
#
# The repair removes no buffers: a removal inside the incremental global
# route corrupts its edge usage, and the first build of commit e1b7974
# stopped at its first move with GRT-0228 (usage 65535), as the chain
# removal had at commit 3d41da0. The same build ran through without it.
#
# Detailed routes came out longer than these estimates: the routed layout
# of commit afaab06 had 40 pins over the slew limit (3.19 ns against 2.51)
# and 40 drivers over the capacitance limit (343 fF against 300, an SRAM
# output 76 fF against 64). Both repairs here keep a quarter of each limit
# in reserve for that.
if {$overflow == 0} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -setup -repair_tns 20 -max_passes 10 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  pockets::keep signal sg13g2_buf_4
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/reports/congestion_repair.rpt

  # The mouth buffers added by the repair's new nets are repaired in turn,
  # on their own global routes (see the tree stage).
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin 25 -cap_margin 25
  detailed_placement
  pockets::keep signal sg13g2_buf_4
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/reports/congestion_mouths.rpt
}

estimate_parasitics -global_routing
utl::teeFileBegin $::env(STAGE_DIR)/reports/global_route_summary.txt
report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd

# A global route with overflow skips antenna repair and goes on to a
# detailed route of eight iterations, so that the layout reaches a GDS and
# every check can judge it. Such a layout keeps routing and antenna
# violations and is not signed off.
set iterations 64
if {$overflow > 0} {
  write_db $::env(STAGE_DIR)/global_route.odb
  utl::warn FLW 61 "global route left an overflow of $overflow, see reports/congestion.rpt"
  set iterations 8
}

# --------------------------------------------------------------- antennas --
# Every round of antenna repair routes the changed nets again with all the
# congestion iterations; on a congested route one round took over 30 minutes
# and changed no overflow, so a congested route skips the repair and its
# antenna violations stay in the detailed report.
if {$overflow == 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
} else {
  utl::warn FLW 64 "antenna repair skipped on a global route with overflow"
}
check_antennas -report_file $::env(STAGE_DIR)/reports/antennas_global.txt

# -------------------------------------------------------- detailed route --
file delete -force $::env(STAGE_DIR)/reports/route_drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/reports/route_drc.rpt -droute_end_iter $iterations -verbose 1

set violations 0
if {[file exists $::env(STAGE_DIR)/reports/route_drc.rpt]} {
  set stream [open $::env(STAGE_DIR)/reports/route_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
if {$violations} {
  utl::warn FLW 62 "detailed route left $violations violations, see reports/route_drc.rpt"
}

check_antennas -report_file $::env(STAGE_DIR)/reports/antennas_detailed.txt

# ------------------------------------------------------------- extraction --
# The routed layout is extracted with the kit's rules in a process of its
# own. One extraction serves both corners, with the capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one, as in the parasitics
# that the sign-off command writes. Read so, the routed layout of commit
# bb3fa6e gave exactly the sign-off's setup WNS (-1.084 ns) and TNS.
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
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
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

proc route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    set violations [regexp -all {violation type:} [read $stream]]
    close $stream
  }
  return $violations
}

# Antennas on the detailed wires, each round of repair followed by an
# incremental route. The repair on the global route's guides left 138 nets
# over the ratio on the detailed wires of commit bb3fa6e.
proc repair_wire_antennas {name} {
  upvar overflow overflow violations violations
  set antennas [antenna_nets antennas_$name.txt]
  set round 0
  while {$antennas > 0 && $round < 3 && $overflow == 0} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement -verbose
    detailed_route -output_drc $::env(STAGE_DIR)/reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [route_violations $::env(STAGE_DIR)/reports/${name}_drc.rpt]
    set antennas [antenna_nets antennas_${name}_$round.txt]
  }
  utl::info FLW 92 "$name: $antennas nets over the antenna ratio after $round rounds of repair on the wires"
}

repair_wire_antennas detailed
write_db $::env(STAGE_DIR)/route_detailed.odb

# ------------------------------------------------------------ routed ECO --
# The last repair on the extracted layout. The router stays loaded and
# routes only what the repair changed. Only new and resized cells move in
# legalization, and the rest stay locked. Sizing goes first, so that few
# paths are left for buffering; rebuffer chains are not removed here,
# because removing buffers inside an incremental global route stopped it
# with GRT-0228 (an edge usage of 65535) at commit 3d41da0.
#
# The ECO is switched off: in the routing session, repair_design stopped
# with EST-0104 (inconsistent parasitics state) once the extracted
# parasitics had been read (commit 4861d36). A repair in a fresh session
# ran, but a detailed route there routes every net again over the old
# wires (run record "Sample buffer read path and the ECO stage").
set routed_eco 0
if {$routed_eco && $overflow == 0 && $violations == 0} {
  read_extracted $::env(STAGE_DIR)/route_detailed.odb route_detailed
  summary eco_before.txt

  set before [instance_state]
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffering
  repair_timing -setup -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin 0.1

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
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  pockets::keep signal sg13g2_buf_4
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/reports/congestion_eco.rpt

  file delete -force $::env(STAGE_DIR)/reports/eco_drc.rpt
  detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [route_violations $::env(STAGE_DIR)/reports/eco_drc.rpt]
} else {
  utl::warn FLW 95 "no routed ECO"
}

repair_wire_antennas eco
if {$violations} {
  utl::warn FLW 93 "routing left $violations violations, see the reports"
}

write_db $::env(STAGE_DIR)/route.odb

read_extracted $::env(STAGE_DIR)/route.odb route
summary eco_after.txt
