source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# first placement gives the flops their places for the chains
global_placement -density $::env(PLACE_DENSITY) -skip_io
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

global_placement -density $::env(PLACE_DENSITY) -skip_io -timing_driven -routability_driven -incremental
detailed_placement
estimate_parasitics -placement

# every endpoint constrained and clocked
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[regexp -line {^Warning: There (is|are) .*} $setup_text problem]} {
  error "place: $problem"
}

# macros inside the core, on the grid, apart from each other and from the keep-out
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_size 20.0
set keepout_reach [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    error "place: macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMax] > [$die xMax] - $keepout_reach && [$box yMax] > [$die yMax] - $keepout_reach} {
    error "place: macro [$inst getName] reaches into the keep-out"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "place: macro [$inst getName] overlaps another"
    }
  }
  lappend boxes $box
}
check_placement

# supplies reach every cell and macro
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set stage place
source $::env(FLOW_DIR)/report.tcl
write_db $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v
