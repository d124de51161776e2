source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# outline fixed at RTL freeze, from that netlist's 10,110 um2 of cells and the
# macros at 54%; later netlists are reported against it, not fitted to it
set die_width 210.6
set die_height 175.5
set row_height 0.27
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# keep-out at the northeast corner of the die
set keepout_size 20.0
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# rows stop short of the keep-out, so rails and taps do too
set keepout_x [lindex $keepout_dbu 0]
set keepout_y [lindex $keepout_dbu 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

source $::env(FLOW_DIR)/macros.tcl

# taps, also beside the macros
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/io.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

set stage floorplan
source $::env(FLOW_DIR)/report.tcl
write_db $build/floorplan/$top.odb
write_def $build/floorplan/$top.def
