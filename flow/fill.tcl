# ============================================================================
# fill.tcl : fill cells and the final database
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_DIR)/eco3.odb

# The kit's fill cells carry only the rails, and its decap cells are left
# out, because they break Metal1 spacing beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

# Written before any extraction, which would drop the router's patches
write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
file delete -force $::env(STAGE_DIR)/fill.odb
file link -symbolic $::env(STAGE_DIR)/fill.odb final.odb

file mkdir $::env(STAGE_DIR)/reports
utl::teeFileBegin $::env(STAGE_DIR)/reports/route_summary.txt
report_design_area
report_cell_usage
utl::teeFileEnd
