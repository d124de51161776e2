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
# cells and macros, with the supply straps left out so the placement shows
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
