# ============================================================================
# route.tcl : global and detailed routing, antennas and fill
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
if {$overflow == 0} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -repair_tns 20 -max_passes 10
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  pockets::keep signal sg13g2_buf_4
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/reports/congestion_repair.rpt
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
write_db $::env(STAGE_DIR)/route.odb

# ------------------------------------------------------------------- fill --
# The kit's fill cells carry only the rails, and its decap cells are left
# out, because they break Metal1 spacing beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ----------------------------------------------------------------- checks --
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def

# ---------------------------------------------------------------- reports --
utl::teeFileBegin $::env(STAGE_DIR)/reports/route_summary.txt
report_design_area
report_cell_usage
utl::teeFileEnd
