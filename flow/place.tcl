# ============================================================================
# place.tcl : port buffers, pocket mouths, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/spares.odb
set_dont_use $::env(DONT_USE_CELLS)

model_sram_lead

# ------------------------------------------------------------ entry checks --
check_macros
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------- repair --
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every data port meets a buffer of its own beside its pin, so that the
# port's load and drive do not depend on the logic behind it. The clock
# ports go to the tree, and the scan ports get their buffers when the
# chains are stitched. The first routed layouts had 56 and 29 ports with
# no buffer (sign-off's electrical check).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Nets that join two pockets of the SRAM columns get a buffer at the mouth
# of each pocket that their driver is not in.
source $::env(FLOW_DIR)/pockets.tcl
pockets::setup
pockets::split signal sg13g2_buf_4

estimate_parasitics -placement
repair_design

# Placement buffers long nets with chains of small buffers, and the solver's
# select nets then miss by up to a nanosecond; setup repair resizes and
# rebuffers them before the tree is judged.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
remove_rebuffer_chains
detailed_placement

# Legalization moves the repaired cells and gives back part of the gain, so
# the repair runs once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100 -skip_buffering
detailed_placement
pockets::keep signal sg13g2_buf_4

# The mouth buffers of a split drive long wires that no repair has seen
# yet, and a repair can make a net cross again. With the SRAM capture flops
# at their pins, five buffers of the last split left a 4.4 ns slew on the
# sample buffer's read select, -3.9 ns, so repair and split alternate until
# a split inserts nothing.
#
# The repair in this loop can rebuffer a path into a chain of small buffers
# too. In the shrink with spare cells its last round left 24 single-drive
# buffers in a row on a fanout-one net of the MAC array (about 2.5 ns), and
# the stage ended at -0.545 ns. Such chains go again, and the repair that
# follows only resizes and swaps; with them gone the same placement reached
# -0.244 ns (run record "Spare cells: first builds and trials", trial
# spares-middle). A layout with no chain takes the loop as before.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 20
  if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 20 -skip_buffering
  }
  detailed_placement
  if {![pockets::keep signal sg13g2_buf_4]} {
    break
  }
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------- checks --
check_macros
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports

utl::teeFileBegin $::env(STAGE_DIR)/reports/place_summary.txt
report_design_area
report_cell_usage
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd

utl::redirectFileBegin $::env(STAGE_DIR)/reports/place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $::env(STAGE_DIR)/reports/place_hold.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
utl::redirectFileEnd

write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
