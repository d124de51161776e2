# views of the delivered block at one corner: timing, or the constraints of one mode
set ::env(CORNERS) $::env(VIEW_CORNER)
# the delivered database by default; a metal revision names its own stage and view folder
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "eco"}]
set view_folder [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "views"}]
set ::env(INPUT_DB) $::env(BUILD_DIR)/$view_source/$::env(TOP).odb
set ::clock_tree_built 1
set constraints_only [expr {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""}]

# The constraints of a mode are read as the project states them, driving cells
# included; the timing views take them without the driving cells.
if {$constraints_only} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
} else {
  set ::env(SDC_FILE) $::env(BUILD_DIR)/$view_folder/$::env(TOP)_views.sdc
}
source $::env(FLOW_DIR)/setup.tcl

set view_dir $build/$view_folder
read_spef $build/$view_source/$top.spef
read_sdc $::env(SDC_FILE)
if {$constraints_only} {
  source $::env(FLOW_DIR)/views_sdc.tcl
} else {
  set view_file $view_dir/${top}_$::env(VIEW_CORNER).lib
  write_timing_model -corner $::env(VIEW_CORNER) -library_name ${top}_$::env(VIEW_CORNER) $view_file
  source $::env(FLOW_DIR)/view_derates.tcl
  if {$::env(VIEW_CORNER) eq "ss"} {
    source $::env(FLOW_DIR)/abstract.tcl
    source $::env(FLOW_DIR)/scan_view.tcl
    write_verilog $view_dir/$top.v
    file copy -force $build/$view_source/$top.spef $view_dir/$top.spef
    file copy -force $build/$view_source/$top.gds $view_dir/$top.gds
  }
}
