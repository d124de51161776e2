# views of the delivered block at one corner: timing, or the constraints of one mode
set ::env(CORNERS) $::env(VIEW_CORNER)
set ::env(INPUT_DB) $::env(BUILD_DIR)/eco/$::env(TOP).odb
set ::clock_tree_built 1
set constraints_only [expr {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""}]

# The constraints of a mode are read as the project states them, driving cells
# included; the timing views take them without the driving cells.
if {$constraints_only} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
} else {
  set ::env(SDC_FILE) $::env(BUILD_DIR)/views/$::env(TOP)_views.sdc
}
source $::env(FLOW_DIR)/setup.tcl

read_spef $build/eco/$top.spef
read_sdc $::env(SDC_FILE)
if {$constraints_only} {
  source $::env(FLOW_DIR)/views_sdc.tcl
} else {
  write_timing_model -corner $::env(VIEW_CORNER) -library_name ${top}_$::env(VIEW_CORNER) $build/views/${top}_$::env(VIEW_CORNER).lib
  if {$::env(VIEW_CORNER) eq "ss"} {
    source $::env(FLOW_DIR)/abstract.tcl
    source $::env(FLOW_DIR)/scan_view.tcl
    write_verilog $build/views/$top.v
    file copy -force $build/eco/$top.spef $build/views/$top.spef
    file copy -force $build/eco/$top.gds $build/views/$top.gds
  }
}
