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
source $::env(FLOW_DIR)/routed.tcl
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
set_routing_reserves

# The congestion is judged here, and detailed routing starts only when no
# edge overflows. The congestion report shows where.
pin_access

# A global route of every net, judged by its congestion table, which goes
# to reports/global_route<suffix>.txt. Returns the total overflow and the
# route's log.
proc full_global_route {suffix} {
  utl::teeStringBegin
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/reports/congestion$suffix.rpt -verbose
  set log [utl::teeStringEnd]
  set table [regexp -inline {Final congestion report:.*?\n(Total[^\n]*)\n} $log]
  if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} [lindex $table 1] -> overflow]} {
    utl::error FLW 60 "global route printed no congestion table"
  }
  set stream [open $::env(STAGE_DIR)/reports/global_route$suffix.txt w]
  puts $stream [lindex $table 0]
  close $stream
  return [list $overflow $log]
}
lassign [full_global_route ""] overflow

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/reports/global_route_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout input_pin} -digits 3 \
  > $::env(STAGE_DIR)/reports/global_route_paths.txt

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
#
# The incremental routes allow congestion from the start, as the closing
# one does. Without it, the hold repair of the spare-cell build stopped on
# GRT-0232 when the routes of its changed nets crowded a few edges, and
# the closing route's report is where such edges are judged.
set congested 0
if {$overflow == 0} {
  global_route -start_incremental -allow_congestion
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
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_design -slew_margin 25 -cap_margin 25
  detailed_placement
  pockets::keep signal sg13g2_buf_4
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/reports/congestion_mouths.rpt
  set congested [regexp {GRT-0115} [utl::teeStringEnd]]
}

# The closing route can end congested where the first route did not: in
# the shrink of commit 08cd0e0, seven horizontal edges at the mouth of the
# east column's lower channel were over by one track. Antenna repair then
# routes its changed nets again on those guides, and its first round had
# not ended after 40 minutes. A congested closing route is therefore
# routed again from the start, as the first route was. If that leaves an
# overflow, the layout takes the overflow path below: in the shrink of
# commit c911141 the second route left 16 tracks over on the same mouth,
# the detailed route ended clean, and the antenna repair on the wires
# then stopped the stage, since the detailed router refuses congested
# guides for the diodes' nets (DRT-0352).
if {$congested} {
  utl::warn FLW 65 "the repairs' closing route is congested, see reports/congestion.rpt; routing every net again"
  lassign [full_global_route _again] overflow log
  set congested [expr {$overflow > 0 || [regexp {GRT-0115} $log]}]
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
if {$overflow == 0 && !$congested} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
} else {
  utl::warn FLW 64 "antenna repair on the guides skipped on a global route with overflow or congestion"
}
check_antennas -report_file $::env(STAGE_DIR)/reports/antennas_global.txt

# -------------------------------------------------------- detailed route --
file delete -force $::env(STAGE_DIR)/reports/route_drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/reports/route_drc.rpt -droute_end_iter $iterations -verbose 1
set violations [route_violations $::env(STAGE_DIR)/reports/route_drc.rpt]
if {$violations} {
  utl::warn FLW 62 "detailed route left $violations violations, see reports/route_drc.rpt"
}

check_antennas -report_file $::env(STAGE_DIR)/reports/antennas_detailed.txt

# ---------------------------------------------------------------- reports --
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

repair_wire_antennas detailed
write_db $::env(STAGE_DIR)/route_detailed.odb

# A second round of antenna repair on the wires, with reports of its own
repair_wire_antennas detailed2
if {$violations} {
  utl::warn FLW 93 "routing left $violations violations, see the reports"
}

write_db $::env(STAGE_DIR)/route.odb

read_extracted $::env(STAGE_DIR)/route.odb route
summary route_extracted.txt
