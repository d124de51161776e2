# layout picture of the delivered block
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
set source [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$::env(BUILD_DIR)/eco/$::env(TOP).def"}]
read_def $source
set picture [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::env(BUILD_DIR)/reports/layout.png"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# the spare groups' picture keeps only the macros and the cells that IMAGE_CELLS matches, without wiring,
# because the viewer cannot highlight without a window
if {[info exists ::env(IMAGE_CELLS)]} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match $::env(IMAGE_CELLS) [$inst getName]]} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
    }
  }
  if {!$kept} {
    error "image: no cell matches $::env(IMAGE_CELLS)"
  }
  lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

# cells and macros, with the supply straps left out so the placement shows
save_image -resolution $resolution {*}$hidden $picture
