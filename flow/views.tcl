# abstract and timing view of the delivered block at one corner
set ::env(CORNERS) $::env(VIEW_CORNER)
set ::env(SDC_FILE) $::env(BUILD_DIR)/views/$::env(TOP)_views.sdc
set ::env(INPUT_DB) $::env(BUILD_DIR)/eco/$::env(TOP).odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

read_spef $build/eco/$top.spef
read_sdc $::env(SDC_FILE)
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${top}_$::env(VIEW_CORNER) $build/views/${top}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
  write_verilog $build/views/$top.v
  write_sdc $build/views/$top.sdc
  file copy -force $build/eco/$top.spef $build/views/$top.spef
  file copy -force $build/eco/$top.gds $build/views/$top.gds
}
