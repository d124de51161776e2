# usage: ABSTRACT_LEF=... PLACED_DEF=... REPORT_FILE=... openroad -no_init -exit scripts/abstract_report.tcl

set lines {}
set failures 0

proc report {text} {
  global lines
  puts $text
  lappend lines $text
}

proc fail {text} {
  global failures
  report "FAIL  $text"
  incr failures
}

# inputs
foreach name {ABSTRACT_LEF PLACED_DEF REPORT_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set abstract_file $::env(ABSTRACT_LEF)
set def_file $::env(PLACED_DEF)
set report_file $::env(REPORT_FILE)
file delete -force $report_file
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_64x256.lef
set missing [lmap path [concat $lef_files [list $abstract_file $def_file]] { if {[file readable $path]} continue else { set path } }]
if {[llength $missing]} {
  puts "FAIL  missing input [join $missing {, }]"
  exit 1
}

if {[catch {
  foreach path $lef_files {
    read_lef $path
  }
  read_lef $abstract_file
  read_def $def_file
} message]} {
  puts "FAIL  inputs not read: $message"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]
set master "NULL"
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "FAIL  $abstract_file has no macro $top"
  exit 1
}
file mkdir [file dirname $report_file]
report "abstract report of $abstract_file against the layout $def_file"

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc rect_text {rect} {
  format "(%.3f %.3f %.3f %.3f)" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc set_area {shapes} {
  set area 0.0
  foreach rect [odb::getRectangles $shapes] {
    set area [expr {$area + [um [$rect dx]] * [um [$rect dy]]}]
  }
  return $area
}

proc layer_set {layer_rects layer_name} {
  if {![dict exists $layer_rects $layer_name]} {
    return [odb::orSets {}]
  }
  odb::orSets [lmap rect [dict get $layer_rects $layer_name] { odb::newSetFromRect {*}$rect }]
}

# outline and keep-out
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
  fail [format "abstract outline %.3f x %.3f um differs from the die %.3f x %.3f um" [um $width] [um $height] [um [$die dx]] [um [$die dy]]]
} else {
  report [format "outline %.3f x %.3f um, the whole die" [um $width] [um $height]]
}
set keepout_size 20.0
set kx0 [expr {$width - round($keepout_size * $dbu)}]
set ky0 [expr {$height - round($keepout_size * $dbu)}]
set keepout [odb::newSetFromRect $kx0 $ky0 $width $height]
set rest [odb::subtractSet [odb::newSetFromRect 0 0 $width $height] $keepout]
report [format "keep-out %.3f %.3f to %.3f %.3f um" [um $kx0] [um $ky0] [um $width] [um $height]]

proc inside {x0 y0 x1 y1} {
  global kx0 ky0 width height
  expr {$x0 < $width && $x1 > $kx0 && $y0 < $height && $y1 > $ky0}
}

# obstructions and pins of the abstract, by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $obstructions]} {
  fail "the abstract has no obstruction"
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict lappend pins [[$box getTechLayer] getName] [$mterm getName]
      }
    }
  }
}

# shapes of the layout in the keep-out, by layer
set shapes [dict create]

proc add_shape {layer x0 y0 x1 y1} {
  global shapes
  if {[inside $x0 $y0 $x1 $y1]} {
    dict lappend shapes [$layer getName] [list $x0 $y0 $x1 $y1]
  }
}

proc add_via_shapes {via x y} {
  foreach box [$via getBoxes] {
    add_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via_shapes $via {*}[$box getViaXY]
      } else {
        add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {![$shape isVia]} {
        add_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          add_via_shapes $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "instance [$inst getName] of the layout lies in the keep-out"
  }
}

# layer by layer
# Below M6 the keep-out must be open. On M6 and M7, and the cuts between them,
# it may be obstructed only where the layout has a shape.
report [format "%-7s %16s %10s %16s  %s" layer "obstructed um2" rectangles "layout um2" result]
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  set level [$layer getRoutingLevel]
  if {$level == 0 && [$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set level [expr {$below eq "NULL" ? 0 : [$below getRoutingLevel] + 0.5}]
  }
  set obstruction [layer_set $obstructions $layer_name]
  set shape [odb::andSet [layer_set $shapes $layer_name] $keepout]
  set obstruction_inside [odb::andSet $obstruction $keepout]
  set inside_area [set_area $obstruction_inside]
  set shape_area [set_area $shape]
  set uncovered_area [set_area [odb::subtractSet $shape $obstruction_inside]]
  set excess_area [set_area [odb::subtractSet $obstruction_inside $shape]]
  if {![dict exists $obstructions $layer_name] && $shape_area == 0 && ![dict exists $pins $layer_name]} continue

  set rects [odb::getRectangles $obstruction_inside]
  set problems {}
  if {[dict exists $pins $layer_name]} {
    lappend problems "pins [lsort -unique [dict get $pins $layer_name]]"
  }
  if {$level < 6 && $shape_area > 0} {
    lappend problems [format "layout shapes below M6 (%.3f um2)" $shape_area]
  }
  if {$excess_area > 0} {
    lappend problems [format "%.3f um2 obstructed where the layout has no shape" $excess_area]
  }
  if {$uncovered_area > 0} {
    lappend problems [format "%.3f um2 of layout shapes not obstructed" $uncovered_area]
  }
  if {[set_area [odb::andSet $obstruction $rest]] > 0 && [set_area [odb::subtractSet $rest $obstruction]] > 0} {
    lappend problems "obstructed outside the keep-out, but not over all of it"
  }
  set line [format "%-7s %16.3f %10d %16.3f" $layer_name $inside_area [llength $rects] $shape_area]
  if {[llength $problems]} {
    fail "$line  [join $problems {, }]"
  } else {
    report "$line  pass"
  }
  foreach rect [lrange $rects 0 3] {
    report "        obstruction [rect_text $rect]"
  }
  if {[llength $rects] > 4} {
    report "        and [expr {[llength $rects] - 4}] more"
  }
}

report "abstract report: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
set file [open $report_file w]
puts $file [join $lines \n]
close $file
exit [expr {$failures ? 1 : 0}]
