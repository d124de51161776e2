set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# global route, then repair on its wires
file mkdir $build/route
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
global_route -start_incremental
repair_timing -setup -hold -setup_margin 5 -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

# decoupling cells go in before detailed routing, which then routes around them
source $::env(FLOW_DIR)/decap.tcl

# detailed route and antennas, then plain fill in every row
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $build/route/antenna.rpt
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

estimate_parasitics -global_routing
set stage route
source $::env(FLOW_DIR)/report.tcl
write_db $build/route/$top.odb
write_def $build/route/$top.def
