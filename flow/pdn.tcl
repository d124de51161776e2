source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M6 and M7 blocked over the keep-out while the grid is built, so that straps end at its edge
set keepout_size 20.0
set die [$block getDieArea]
set keepout_dbu [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] [$die xMax] [$die yMax]]
set grid_blockages {}
foreach layer {M6 M7} {
  lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu]
}

# rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: the core's M5 straps cross them and drop to their M4 pins
define_pdn_grid -name macros -macro -cells fakeram7_64x256 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach obstruction $grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

# feed points where the SoC's M8 straps would cross the M7 straps
set m8_pitch 21.6
set m8_offset 10.8
file mkdir $build/flow_notes
set out [open $build/flow_notes/power_sources.txt w]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y $m8_offset} {$y * $dbu < [$box yMax]} {set y [expr {$y + $m8_pitch}]} {
        if {$y * $dbu > [$box yMin]} {
          puts $out [format "%s M7 %.3f %.3f" $net_name $x $y]
        }
      }
    }
  }
}
close $out

set stage pdn
source $::env(FLOW_DIR)/report.tcl
write_db $build/pdn/$top.odb
write_def $build/pdn/$top.def
