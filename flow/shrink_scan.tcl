# ============================================================================
# shrink_scan.tcl : scan enable buffering, base chains kept
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/place.odb
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------ chains --
# The chains stay as the base stitched them, so their order is the base's.
file copy -force $::env(BASE_DIR)/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt

# --------------------------------------------------------- repair, legalize --
# The shrink outline dropped the base's scan enable tree with the other
# placement buffers. scan_en and test_mode are constant in the functional
# constraints, and repair_design leaves constant nets alone, so both are
# released while the enable tree is built for the new placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

source $::env(FLOW_DIR)/pockets.tcl
pockets::setup
pockets::keep signal sg13g2_buf_4
check_placement -verbose
global_connect

# ----------------------------------------------------------------- checks --
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports

utl::teeFileBegin $::env(STAGE_DIR)/reports/scan_summary.txt
report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd

write_db  $::env(STAGE_DIR)/scan.odb
write_def $::env(STAGE_DIR)/scan.def
