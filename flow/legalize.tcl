source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

# port buffers, then slew, load and fanout; scan_en gets its tree here
buffer_ports -inputs -outputs
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -case_ports

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set stage legalize
source $::env(FLOW_DIR)/report.tcl
write_db $build/legalize/$top.odb
write_def $build/legalize/$top.def
