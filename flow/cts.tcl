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
# group's target arrival, an offset from the registers' mean arrival at the slow
# corner that the specification derives from the macro read and write paths
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set macro_groups [dict create \
  window [dict create pattern u_window.* offset [dict get $grade_flow window_clock_offset]] \
  store [dict create pattern u_gradient_bio.* offset [dict get $grade_flow store_clock_offset]]]
set tap_tolerance [dict get $grade_flow macro_tap_tolerance]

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
set tap_root ""
dict for {group spec} $macro_groups {
  set members {}
  foreach entry $macro_clocks {
    lassign $entry macro net
    if {[string match [dict get $spec pattern] [$macro getName]]} {
      lappend members $macro
      set tap_root $net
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
  dict set macro_groups $group members $members
  dict set macro_groups $group driver $driver
  dict set macro_groups $group stages {}
}

# Arrivals are measured as the extracted layout is: late, rising, without the
# derates, on the wires of a global route, so that long trunks are not taken short.
set macro_names [lmap entry $macro_clocks { [lindex $entry 0] getName }]
set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks mc_clk]] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    lappend register_pins $pin
  }
}

proc rising_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0} {
    error "no mc_clk arrival at $pin_name"
  }
  return $arrival
}

proc register_mean {} {
  global register_pins
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $register_pins]}
}

# offsets of a group's macros from the register mean, and the largest miss of its target
proc group_offsets {group} {
  global macro_groups
  set mean [register_mean]
  set target [dict get $macro_groups $group offset]
  set offsets [lmap macro [dict get $macro_groups $group members] { expr {[rising_arrival [$macro getName]/clk] - $mean} }]
  set miss [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset - $target)} }]]
  list $mean $offsets $miss
}

# connects a group's driver to a tree net, through a chain of delay-stage buffers
# placed beside the driver; the previous chain is removed
proc set_tap {group net stage_masters} {
  global macro_groups block
  set driver [dict get $macro_groups $group driver]
  set input [$driver findITerm A]
  $input disconnect
  foreach stage [dict get $macro_groups $group stages] {
    set stage_net [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
  lassign [$driver getLocation] x y
  set stages {}
  set feed $net
  set index 0
  foreach name $stage_masters {
    set master [[ord::get_db] findMaster $name]
    set stage [odb::dbInst_create $block $master clkbuf_macro_${group}_stage$index]
    set x [expr {$x - [$master getWidth]}]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_macro_${group}_stage$index]
    $feed setSigType CLOCK
    [$stage findITerm Y] connect $feed
    lappend stages $stage
    incr index
  }
  $input connect $feed
  dict set macro_groups $group stages $stages
  dict set macro_groups $group tap [list $net $stage_masters]
}

# first taps by the placement estimate: the tree net whose arrival, with about 90 ps
# for the two buffers and 0.25 ps a micron of trunk, comes nearest the target
estimate_parasitics -placement
unset_timing_derate
set placement_mean [register_mean]
dict for {group spec} $macro_groups {
  set target [expr {$placement_mean + [dict get $spec offset]}]
  lassign [[dict get $spec driver] getLocation] centre_x centre_y
  set best ""
  foreach entry [tree_nets $tap_root] {
    lassign $entry buffer output
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    set estimate [expr {abs([rising_arrival [$buffer getName]/Y] + 90.0 + 0.25 * $distance - $target)}]
    if {$best eq "" || $estimate < [lindex $best 0]} {
      set best [list $estimate $output]
    }
  }
  set_tap $group [lindex $best 1] {}
}

# trial global route; each group's tap is then chosen among the tree nets and
# delay stages whose estimate on the trial wires comes nearest, by routing each
# candidate and measuring again
global_route -allow_congestion

# On the trees of run R17 the global-route estimate read the clock nets' wire
# capacitance 18 to 21% and their resistance 10 to 11% above extraction, and the
# macro offsets up to 21 ps off, so the trial takes the platform's layer values
# with those factors, and the platform's values return after it.
set trial_factors {resistance 0.90 capacitance 0.84}
set channel [open $platform/setRC.tcl]
set scaled 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * [dict get $trial_factors resistance]}] \
      -capacitance [expr {$capacitance * [dict get $trial_factors capacitance]}]
    incr scaled
  }
}
close $channel
if {$scaled != 6} {
  error "trial route: $scaled of the six signal layers' values found in the platform's setRC.tcl"
}
estimate_parasitics -global_routing
set stage_options {{} BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L} {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}}
set stage_estimate {BUFx2_ASAP7_75t_L 22.0 BUFx3_ASAP7_75t_L 20.0 BUFx4_ASAP7_75t_L 19.0 BUFx12_ASAP7_75t_L 17.0}
set trunk_masters {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

foreach round {1 2 3} {
  dict for {group spec} $macro_groups {
    lassign [group_offsets $group] mean offsets miss
    if {$round > 1 && $miss <= $tap_tolerance} continue
    set driver [dict get $spec driver]
    set members [dict get $spec members]
    set macro_mean [expr {$mean + [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set input_arrival [rising_arrival [$driver getName]/A]
    set needed [expr {$mean + [dict get $spec offset] - ($macro_mean - $input_arrival)}]
    lassign [$driver getLocation] centre_x centre_y
    set candidates {}
    foreach entry [tree_nets $tap_root] {
      lassign $entry buffer output
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
      set at [expr {[rising_arrival [$buffer getName]/Y] + 0.25 * $distance}]
      foreach option $stage_options {
        set delay 0.0
        foreach name $option {
          set delay [expr {$delay + [dict get $stage_estimate $name]}]
        }
        lappend candidates [list [expr {abs($at + $delay - $needed)}] $output $option $distance]
      }
    }
    set best [list $miss {*}[dict get $spec tap]]
    puts [format "macro group %s, round %d: %.1f ps off on the trial route at tap %s %s" \
      $group $round $miss [[lindex $best 1] getName] [lindex $best 2]]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 9] {
      lassign $candidate estimate net option distance
      global_route -start_incremental
      set_tap $group $net $option
      global_route -end_incremental
      estimate_parasitics -global_routing
      lassign [group_offsets $group] mean offsets miss
      puts [format "macro group %s: tap %s (%.0f um away) with stages {%s} gives %.1f ps off" \
        $group [$net getName] $distance [join $option] $miss]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $net $option]
      }
    }
    lassign $best miss net option
    global_route -start_incremental
    set_tap $group $net $option
    global_route -end_incremental
    estimate_parasitics -global_routing

    # the trunk driver's size trims the few picoseconds that the taps leave
    set best [list [lindex [group_offsets $group] 2] [[$driver getMaster] getName]]
    foreach name $trunk_masters {
      if {$name eq [[$driver getMaster] getName]} continue
      global_route -start_incremental
      $driver swapMaster [[ord::get_db] findMaster $name]
      global_route -end_incremental
      estimate_parasitics -global_routing
      set miss [lindex [group_offsets $group] 2]
      puts [format "macro group %s: trunk driver %s gives %.1f ps off" $group $name $miss]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $name]
      }
    }
    if {[[$driver getMaster] getName] ne [lindex $best 1]} {
      global_route -start_incremental
      $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
}

# final figures on the trial route, both groups connected
dict for {group spec} $macro_groups {
  lassign [group_offsets $group] mean offsets miss
  lassign [dict get $spec tap] net option
  puts [format "macro group %s: target %.1f ps, trial route register mean %.1f ps, tap %s, stages {%s}, trunk %s, offsets %s, %.1f ps off" \
    $group [dict get $spec offset] $mean [$net getName] [join $option] [[[dict get $spec driver] getMaster] getName] \
    [lmap value $offsets { format %.1f $value }] $miss]
  if {$miss > $tap_tolerance} {
    error "macro group $group misses its clock target by [format %.1f $miss] ps on the trial route (tolerance $tap_tolerance ps)"
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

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
