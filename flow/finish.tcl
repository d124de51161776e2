set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set output $::env(OUTPUT_DIR)

# database, DEF and netlist before extraction, which drops the router's patches
write_db $output/$top.odb
write_def $output/$top.def
write_verilog $output/$top.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/$top.spef
read_spef $output/$top.spef
read_sdc $::env(SDC_FILE)
write_sdc $output/$top.sdc

set stage [file tail $output]
source $::env(FLOW_DIR)/report.tcl
drt::check_drc -output_file $output/drc.rpt
