# spare groups on a grid over the rows, placed after global placement and fixed, so that
# a later change can be made in metal alone; the specification derives the grid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

# macro columns and the regions between them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}
proc column {pattern} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach entry $::macro_boxes {
    lassign $entry name box
    if {![string match $pattern $name]} continue
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 < $x0} {
    error "spares: no macro matches $pattern"
  }
  list $x0 $y0 $x1 $y1
}
lassign [column *u_window_l0*] - - list0_x1 -
lassign [column *u_window_l1*] list1_x0 - list1_x1 window_y1
lassign [column *u_list0_store*] store_x0 - store_x1 -
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set band_split [expr {($window_y1 + $core_y1) / 2}]

# first match wins; the blend and output region takes the east band and the north band east of the lanes
set regions [list \
  port_band     [list $core_x0 $window_y1 $list1_x1 $band_split] \
  command_band  [list $core_x0 $band_split $list1_x1 $core_y1] \
  read_channel  [list $list0_x1 $core_y0 $list1_x0 $window_y1] \
  lanes_bio     [list $list1_x1 $core_y0 $store_x0 $window_y1] \
  store_column  [list $store_x0 $core_y0 $store_x1 $core_y1] \
  blend_output  [list $list1_x1 $window_y1 $store_x0 $core_y1] \
  blend_output  [list $store_x1 $core_y0 $core_x1 $core_y1]]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# the group: two rows of cells, flops first
set group_rows {
  {flop0 SDFHx1 nand0 NAND2x1 nor0 NOR2x1 inv0 INVx2 aoi22 AOI22x1 xor2 XOR2x1 buf4 BUFx4f tie TIELOx1}
  {flop1 SDFHx1 nand1 NAND2x1 nor1 NOR2x1 inv1 INVx2 oai21 OAI21x1 ao22 AO22x1 buf2 BUFx2}
}

# areas a group must stay clear of: macros with their halo, the keep-out, and the first
# 5 um inside the west, north and east pin edges
set halo [expr {round(2.16 * $dbu)}]
set clear {}
foreach entry $macro_boxes {
  set box [lindex $entry 1]
  lappend clear [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set keepout [expr {round(20.0 * $dbu)}]
set pin_band [expr {round(5.0 * $dbu)}]
lappend clear [list [expr {[$die xMax] - $keepout - $halo}] [expr {[$die yMax] - $keepout - $halo}] [$die xMax] [$die yMax]]
lappend clear [list [$die xMin] [$die yMin] [expr {[$die xMin] + $pin_band}] [$die yMax]]
lappend clear [list [$die xMin] [expr {[$die yMax] - $pin_band}] [$die xMax] [$die yMax]]
lappend clear [list [expr {[$die xMax] - $pin_band}] [$die yMin] [$die xMax] [$die yMax]]

proc blocked {x0 y0 x1 y1} {
  foreach box $::clear {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# fixed cells already in the rows (taps), by row
set row_height [expr {round(0.27 * $dbu)}]
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

# rows are cut at the macros, so a row is found by both coordinates
proc find_row {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return ""
}

# left edge for a run of cells at x in the row at y, moved east past any fixed cell in the way
proc free_x {x y width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $::fixed_by_row $y] ? [dict get $::fixed_by_row $y] : {}}] {
      lassign $span sx0 sx1
      if {$x < $sx1 && $x + $width > $sx0} {
        set x $sx1
        set moved 1
      }
    }
  }
  return $x
}

# grid points half a pitch in from the core's northeast corner, so that the last row and column of
# groups clear the north and east pin bands; 16.2 um is 60 rows and 300 sites
set pitch [expr {round(16.2 * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create mc_clk [[$block findBTerm mc_clk] getNet] pclk [[$block findBTerm pclk] getNet]]

# a group's two runs of cells from the row pair under (x, y), each east of any tap, or
# nothing where that lands in a macro's halo, the keep-out or a pin band
proc group_runs {x y} {
  global core_x0 core_y0 row_height site_width group_rows db
  set row_y [expr {$core_y0 + (($y - $core_y0) / (2 * $row_height)) * 2 * $row_height}]
  set runs {}
  foreach cells $group_rows offset {0 1} {
    set yy [expr {$row_y + $offset * $row_height}]
    set row [find_row $x $yy]
    if {$row eq ""} {
      return {}
    }
    set width 0
    foreach {role cell} $cells {
      incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
    set start [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    set start [free_x $start $yy $width]
    set row_box [$row getBBox]
    if {$start + $width > [$row_box xMax] || [blocked $start $yy [expr {$start + $width}] [expr {$yy + $row_height}]]} {
      return {}
    }
    lappend runs [list $cells $start $yy [$row getOrient]]
  }
  return $runs
}

# a grid point whose group would reach into a macro's halo, a tap or an edge moves to the
# nearest place within a fifth of a pitch; points in those areas themselves drop out
set offsets {}
set step [expr {6 * $row_height}]
for {set dy -3} {$dy <= 3} {incr dy} {
  for {set dx -3} {$dx <= 3} {incr dx} {
    lappend offsets [list [expr {hypot($dx, $dy)}] [expr {$dx * $step}] [expr {$dy * $step}]]
  }
}
set offsets [lsort -real -index 0 $offsets]

set placements {}
for {set y [expr {$core_y1 - $pitch / 2}]} {$y > $core_y0} {incr y -$pitch} {
  for {set x [expr {$core_x1 - $pitch / 2}]} {$x > $core_x0} {incr x -$pitch} {
    if {[region_of $x $y] eq "" || [blocked $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
    foreach offset $offsets {
      set px [expr {$x + [lindex $offset 1]}]
      set py [expr {$y + [lindex $offset 2]}]
      set region [region_of $px $py]
      if {$region eq ""} continue
      set runs [group_runs $px $py]
      if {[llength $runs]} {
        lappend placements [list $region $runs]
        break
      }
    }
  }
}

set count 0
set by_region [dict create]
foreach placement [lsort -index 0 $placements] {
  lassign $placement region runs
  set group [format spare_%02d $count]
  set tie_net [odb::dbNet_create $block ${group}_low]
  foreach run $runs {
    lassign $run cells cx cy orient
    foreach {role cell} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient $orient
      $inst setLocation $cx $cy
      $inst setPlacementStatus FIRM
      incr cx [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        switch -- $pin {
          CLK {
            set clock [expr {$role eq "flop1" && $region eq "command_band" ? "pclk" : "mc_clk"}]
            $iterm connect [dict get $clock_nets $clock]
          }
          SE {
            $iterm connect $scan_enable
          }
          SI {}
          default {
            $iterm connect $tie_net
          }
        }
      }
      if {$role eq "tie"} {
        [$inst findITerm L] connect $tie_net
      }
      # gates keep their master through repair and recovery; the flops are taken by the
      # tree builder as sinks and are held once the tree is built
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  dict incr by_region $region
  incr count
}

dict for {region groups} $by_region {
  puts "spares: $region $groups groups"
}
puts "spares: $count groups, [expr {15 * $count}] cells"
