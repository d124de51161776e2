# abstract of the block, with the northeast keep-out open wherever the block has no shape

set lef_file $view_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_size 20.0
set kx0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set ky0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set kx1 [$die xMax]
set ky1 [$die yMax]

proc overlaps_keepout {x0 y0 x1 y1} {
  global kx0 ky0 kx1 ky1
  expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}
}

# the block's shapes in the keep-out, clipped to it, by layer
set inside [dict create]

proc add_inside {layer x0 y0 x1 y1} {
  global inside kx0 ky0 kx1 ky1
  if {![overlaps_keepout $x0 $y0 $x1 $y1]} return
  dict lappend inside [$layer getName] \
    [list [expr {max($x0, $kx0)}] [expr {max($y0, $ky0)}] [expr {min($x1, $kx1)}] [expr {min($y1, $ky1)}]]
}

proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_inside [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# the via that a wire or special-wire shape stands for
proc via_of {shape getter} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $getter]
  }
  return $via
}

# A via shape of a routed wire is its box on one layer, so its origin is found
# from the via's own box on that layer.
proc add_wire_via {shape layer} {
  set via [via_of $shape getVia]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      add_via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
      return
    }
  }
  error "abstract: via [$via getName] has no box on [$layer getName]"
}

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      if {[$box isVia]} {
        add_via [via_of $box getBlockVia] {*}[$box getViaXY]
      } else {
        add_inside [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![overlaps_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {[$shape isVia]} {
        add_wire_via $shape $layer
      } else {
        add_inside $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  add_inside [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# no cell or pin may stand in the keep-out, so none is carried into it
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "abstract: [$inst getName] lies in the keep-out"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "abstract: pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}

# new obstructions: each layer of the written ones without the keep-out, plus the shapes in it
set file [open $lef_file r]
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "abstract: no obstruction section in $lef_file"
}

set layers {}
set written [dict create]
foreach line [lrange $lines $start+1 $end-1] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer_name]} {
    lappend layers $layer_name
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1] && [llength $layers]} {
    dict lappend written [lindex $layers end] [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  } else {
    error "abstract: obstruction line not read: $line"
  }
}
foreach layer_name [dict keys $inside] {
  if {$layer_name ni $layers} {
    lappend layers $layer_name
  }
}

proc micron {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  string trimright [string trimright $text 0] .
}

set keepout [odb::newSetFromRect $kx0 $ky0 $kx1 $ky1]
set obstruction_lines [list "  OBS"]
foreach layer_name $layers {
  set sets {}
  if {[dict exists $written $layer_name]} {
    set sets [lmap rect [dict get $written $layer_name] { odb::newSetFromRect {*}$rect }]
  }
  set outside [odb::subtractSet [odb::orSets $sets] $keepout]
  set shapes {}
  if {[dict exists $inside $layer_name]} {
    set shapes [lmap rect [dict get $inside $layer_name] { odb::newSetFromRect {*}$rect }]
  }
  set rects [odb::getRectangles [odb::orSets [concat [list $outside] $shapes]]]
  if {![llength $rects]} continue
  lappend obstruction_lines "    LAYER $layer_name ;"
  foreach rect $rects {
    lappend obstruction_lines "     RECT  [micron [$rect xMin]] [micron [$rect yMin]] [micron [$rect xMax]] [micron [$rect yMax]] ;"
  }
}

set file [open $lef_file w]
puts -nonewline $file [join [concat [lrange $lines 0 $start-1] $obstruction_lines [lrange $lines $end end]] \n]
close $file

set carried [lmap layer_name [dict keys $inside] { format "%s (%d)" $layer_name [llength [dict get $inside $layer_name]] }]
puts "abstract: $lef_file, keep-out open except for the block's shapes on [expr {[llength $carried] ? [join $carried {, }] : "no layer"}]"
