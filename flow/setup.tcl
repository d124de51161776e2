# platform and corners, read by every stage

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/grades.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# slow corner for setup, fast corner for hold; views and leakage name their own
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners
set library_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_date $group].lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # the macro has only a typical view, so every corner shares it
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# cells kept out of placement and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_SL}

# design: the previous stage's database, or the netlist for the floorplan
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $top
}
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells
# the delay cells stay free for hold repair, which pads every scan chain hop
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# layers: M8 and M9 belong to the SoC
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
