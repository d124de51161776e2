# window macros in two columns around the read channel, list-0 stores east of the lanes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

set macro_master [[find_macro *u_window_l0a*] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_halo 2.16
set stack_gap [expr {2 * $macro_halo}]
set read_channel 27.0
set output_band 27.0

# list 0 flush west with pins east, list 1 across the channel with pins west
set list0_x $core_x0
set list1_x [expr {$list0_x + $macro_width + $read_channel}]
set bank_b_y [expr {$core_y0 + $macro_height + $stack_gap}]
place_macro -macro_name [[find_macro *u_window_l0a*] getName] -location [list $list0_x $core_y0] -orientation MY
place_macro -macro_name [[find_macro *u_window_l0b*] getName] -location [list $list0_x $bank_b_y] -orientation MY
place_macro -macro_name [[find_macro *u_window_l1a*] getName] -location [list $list1_x $core_y0] -orientation R0
place_macro -macro_name [[find_macro *u_window_l1b*] getName] -location [list $list1_x $bank_b_y] -orientation R0

# list-0 stores between the lanes and the output band, pins west
set store_x [expr {$core_x1 - $output_band - $macro_width}]
place_macro -macro_name [[find_macro *u_list0_store_a*] getName] -location [list $store_x $core_y0] -orientation R0
place_macro -macro_name [[find_macro *u_list0_store_b*] getName] -location [list $store_x $bank_b_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
set window_top [expr {$bank_b_y + $macro_height + $macro_halo}]
