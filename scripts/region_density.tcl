# usage: DENSITY_DEF=... openroad -no_init -no_splash -exit scripts/region_density.tcl

set def_file $::env(DENSITY_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $def_file]} {
  puts "region_density: FAIL no placed design at $def_file"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# macro columns by instance name
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $macro_boxes] != 6} {
  puts "region_density: FAIL found [dict size $macro_boxes] macros, expected 6"
  exit 1
}

proc column {pattern} {
  global macro_boxes
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  dict for {name box} $macro_boxes {
    if {![string match $pattern $name]} continue
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  if {$x1 < $x0} {
    puts "region_density: FAIL no macro matches $pattern"
    exit 1
  }
  list $x0 $y0 $x1 $y1
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set keepout_x [expr {[um [$die xMax]] - 20.0}]
set keepout_y [expr {[um [$die yMax]] - 20.0}]

lassign [column *u_window_l0*] list0_x0 - list0_x1 -
lassign [column *u_window_l1*] list1_x0 - list1_x1 window_y1
lassign [column *u_list0_store*] store_x0 - store_x1 -

# regions from the macro columns
set regions [list \
  "read channel"         [list $list0_x1 $core_y0 $list1_x0 $window_y1] \
  "lanes and BIO"        [list $list1_x1 $core_y0 $store_x0 $window_y1] \
  "east band"            [list $store_x1 $core_y0 $core_x1 $keepout_y] \
  "north band, west"     [list $core_x0 $window_y1 $list1_x1 $core_y1] \
  "north band, east"     [list $list1_x1 $window_y1 $store_x1 $core_y1] \
  "whole core"           [list $core_x0 $core_y0 $core_x1 $core_y1]]

proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# free row area and placed cell area in each region
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {![$inst isPlaced]} {
    puts "region_density: FAIL [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $unit]
}

puts [format "%-18s %-30s %10s %10s %8s  %s" region "box (um)" "rows um2" "cells um2" density "largest units by area"]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, $x0)}]
    set ry0 [expr {max($ry0, $y0)}]
    set rx1 [expr {min($rx1, $x1)}]
    set ry1 [expr {min($ry1, $y1)}]
    if {$rx1 <= $rx0 || $ry1 <= $ry0} continue
    set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    dict for {macro mbox} $macro_boxes {
      lassign $mbox mx0 my0 mx1 my1
      set row_area [expr {$row_area - [overlap $rx0 $rx1 $mx0 $mx1] * [overlap $ry0 $ry1 $my0 $my1]}]
    }
  }
  set cell_area 0.0
  set units [dict create]
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1 unit
    set area [expr {[overlap $x0 $x1 $cx0 $cx1] * [overlap $y0 $y1 $cy0 $cy1]}]
    if {$area == 0.0} continue
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $units $unit]} {
      set area [expr {[dict get $units $unit] + $area}]
    }
    dict set units $unit $area
  }
  if {$row_area <= 0.0} {
    puts "region_density: FAIL region $name has no rows"
    exit 1
  }
  set largest {}
  foreach {unit area} [lrange [lsort -stride 2 -index 1 -real -decreasing $units] 0 5] {
    lappend largest [format "%s %.0f%%" $unit [expr {100.0 * $area / $cell_area}]]
  }
  puts [format "%-18s %-30s %10.0f %10.0f %7.1f%%  %s" $name \
    [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] $row_area $cell_area [expr {100.0 * $cell_area / $row_area}] [join $largest ", "]]
}
