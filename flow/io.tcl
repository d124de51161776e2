# pins by edge, none beside the keep-out

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# west above the window macros, east below the keep-out, north west of it
set west_low [expr {ceil($window_top)}]
set east_high [expr {floor($die_height - $keepout_size - 1)}]
set north_high [expr {floor($die_width - $keepout_size - 1)}]
set_io_pin_constraint -region left:$west_low-[expr {floor($die_height)}] \
  -pin_names [port_names {mc_clk mc_rst_n cmd_* ref_req_* ref_row_*}]
set_io_pin_constraint -region right:0-$east_high -pin_names [port_names {pred_*}]
set_io_pin_constraint -region top:0-$north_high \
  -pin_names [port_names {pclk presetn apb_* scan_*}]

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:$north_high-[expr {ceil($die_width)}] \
  -exclude right:$east_high-[expr {ceil($die_height)}]
