source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# macro clock pins leave the tree while it is built, so the macros join the register tree later
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

estimate_parasitics -placement
# LVT buffers take about 100 ps off the insertion delay against RVT, and the derates act on less
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -max_skew 25

# spare flops are sinks of the tree; from here on repair leaves them alone
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# macro clocks: one driver for each macro group, tapped where the tree reaches the
# group's target arrival, which the specification derives from the macro read and
# write paths as an offset from the registers' mean arrival at the slow corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set register_mean [mean_clock_arrival mc_clk ss]
set macro_groups [dict create \
  window [dict create pattern u_window.* offset [dict get $grade_flow window_clock_offset]] \
  store [dict create pattern u_gradient_bio.* offset [dict get $grade_flow store_clock_offset]]]

proc clock_arrival {pin_name corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
  if {![regexp {\(mc_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising mc_clk arrival at $pin_name"
  }
  return $late
}

# every net that a buffer of the tree drives, with its driver
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_macro_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend found [list $inst $output]
      lappend nets $output
    }
  }
  return $found
}

set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
dict for {group spec} $macro_groups {
  set target [expr {$register_mean + [dict get $spec offset]}]
  set members {}
  set root ""
  foreach entry $macro_clocks {
    lassign $entry macro net
    if {[string match [dict get $spec pattern] [$macro getName]]} {
      lappend members $macro
      set root $net
    }
  }
  if {![llength $members]} {
    error "macro group $group has no macro"
  }

  # a buffer beside each macro's clock pin, and a trunk driver at the centre of the
  # group that feeds them: the wires here cost about 1.5 ps per micron into a macro pin
  set group_net [odb::dbNet_create $block clknet_macro_$group]
  $group_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach macro $members {
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
    set box [$macro getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set local [odb::dbInst_create $block $driver_master clkbuf_macro_[string map {. _} [$macro getName]]]
    set offset [expr {$side > 0 ? $dbu : -$dbu - [$driver_master getWidth]}]
    $local setLocation [expr {$pin_x + $offset}] [expr {$pin_y - [$driver_master getHeight]}]
    $local setPlacementStatus PLACED
    set local_net [odb::dbNet_create $block clknet_macro_[string map {. _} [$macro getName]]]
    $local_net setSigType CLOCK
    [$local findITerm Y] connect $local_net
    $pin connect $local_net
    [$local findITerm A] connect $group_net
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set driver [odb::dbInst_create $block $driver_master clkbuf_macro_$group]
  $driver setLocation $centre_x $centre_y
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $group_net

  # candidate taps nearest the target first, each tried and measured
  set candidates {}
  foreach entry [tree_nets $root] {
    lassign $entry buffer output
    set at [clock_arrival [$buffer getName]/Y ss]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    # the two buffers and their wires cost about 90 ps, and each micron to the trunk driver 0.25 ps
    lappend candidates [list [expr {abs($at + 90.0 + 0.25 * $distance - $target)}] $output $at $distance]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 9] {
    lassign $candidate estimate net at distance
    [$driver findITerm A] connect $net
    estimate_parasitics -placement
    set arrivals [lmap macro $members { clock_arrival [$macro getName]/clk ss }]
    set error [expr {max(abs([tcl::mathfunc::max {*}$arrivals] - $target), abs([tcl::mathfunc::min {*}$arrivals] - $target))}]
    puts [format "macro group %s: tap %s (%.1f ps, %.0f um away) gives %.1f ps off" $group [$net getName] $at $distance $error]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $arrivals]
    }
    [$driver findITerm A] disconnect
  }
  lassign $best error net arrivals
  [$driver findITerm A] connect $net
  puts [format "macro group %s: target %.1f ps at ss (register mean %.1f), tap %s, arrivals %s" \
    $group $target $register_mean [$net getName] [lmap value $arrivals { format %.1f $value }]]
  if {$error > 25.0} {
    error "macro group $group misses its clock target by [format %.1f $error] ps"
  }
}

# port budgets follow the built tree
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

repair_timing -setup -hold -setup_margin 10 -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

set stage cts
source $::env(FLOW_DIR)/report.tcl
report_clock_skew >> $report_file
report_clock_latency >> $report_file
write_db $build/cts/$top.odb
write_def $build/cts/$top.def
