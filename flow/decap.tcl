# decoupling cells in free sites, placed before detailed routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gate capacitance of each cell, from its fin count at 0.103 fF a fin (INVx1 has
# 6 fins and 0.62 fF of input capacitance at TT)
set decap_masters {}
foreach {name capacitance} {
  DECAPx10_ASAP7_75t_R 6.18
  DECAPx6_ASAP7_75t_R 3.71
  DECAPx4_ASAP7_75t_R 2.47
  DECAPx2_ASAP7_75t_R 1.24
  DECAPx1_ASAP7_75t_R 0.62
} {
  set master [[ord::get_db] findMaster $name]
  lappend decap_masters [list $master [$master getWidth] $capacitance]
}

# planned amounts
set clock_side_width [expr {round(2.376 * $dbu)}]
set array_share 0.5
set array_bin [expr {round(10.8 * $dbu)}]
set array_units {u_interpolator.* u_gradient_bio.*}
set array_threshold 0.6

# occupied spans along each row line; rows that a macro splits share their line
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set spans [dict create]
set bin_area [dict create]
set bin_array_area [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach entry $rows {
      lassign $entry x0 x1 y0 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
        dict lappend spans $y0 [list [$box xMin] [$box xMax]]
      }
    }
    continue
  }
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue

  # standard-cell area by bin, and the arrays' share of it
  set bin [list [expr {[$box xMin] / $array_bin}] [expr {[$box yMin] / $array_bin}]]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  dict incr bin_area $bin [expr {round($area)}]
  foreach pattern $array_units {
    if {[string match $pattern [$inst getName]]} {
      dict incr bin_array_area $bin [expr {round($area)}]
    }
  }

  # clock buffers and clock gates: a cell that drives a clock net
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend clock_cells $inst
      break
    }
  }
}

# free segments of a row, in site steps from the row's start
proc free_segments {index} {
  lassign [lindex $::rows $index] x0 x1 y0 y1 site
  set segments {}
  set cursor $x0
  set occupied [expr {[dict exists $::spans $y0] ? [lsort -integer -index 0 [dict get $::spans $y0]] : {}}]
  foreach span $occupied {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} continue
    if {$a > $cursor} {
      lappend segments [list $cursor $a]
    }
    set cursor [expr {max($cursor, $b)}]
  }
  if {$x1 > $cursor} {
    lappend segments [list $cursor $x1]
  }
  return $segments
}

# fill a span with the widest cells that fit, and record them as occupied
set placed [dict create]
set decap_count 0
proc fill_span {index a b purpose} {
  lassign [lindex $::rows $index] x0 x1 y0 y1 site orient
  set a [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
  set b [expr {$x0 + (($b - $x0) / $site) * $site}]
  set x $a
  foreach entry $::decap_masters {
    lassign $entry master width capacitance
    while {$x + $width <= $b} {
      set inst [odb::dbInst_create $::block $master decap_${purpose}_$::decap_count]
      incr ::decap_count
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      dict lappend ::spans $y0 [list $x [expr {$x + $width}]]
      dict incr ::placed "$purpose [$master getName]"
      set x [expr {$x + $width}]
    }
  }
}

# beside each clock cell, up to two DECAPx10 on either side in its row
foreach inst $clock_cells {
  set box [$inst getBBox]
  set index -1
  for {set candidate 0} {$candidate < [llength $rows]} {incr candidate} {
    lassign [lindex $rows $candidate] x0 x1 y0
    if {$y0 == [$box yMin] && $x0 <= [$box xMin] && $x1 >= [$box xMax]} {
      set index $candidate
    }
  }
  if {$index < 0} continue
  foreach segment [free_segments $index] {
    lassign $segment a b
    if {$b == [$box xMin]} {
      fill_span $index [expr {max($a, $b - $clock_side_width)}] $b clock
    } elseif {$a == [$box xMax]} {
      fill_span $index $a [expr {min($b, $a + $clock_side_width)}] clock
    }
  }
}

# in bins that the filter lanes and the BIO pipeline fill, half of each free
# segment, kept two sites clear of the cells at either end
set array_bins 0
dict for {bin area} $bin_area {
  if {![dict exists $bin_array_area $bin] || [dict get $bin_array_area $bin] < $array_threshold * $area} continue
  incr array_bins
  lassign $bin bin_x bin_y
  set left [expr {$bin_x * $array_bin}]
  set right [expr {$left + $array_bin}]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] x0 x1 y0 y1 site
    if {$y0 / $array_bin != $bin_y} continue
    foreach segment [free_segments $index] {
      lassign $segment a b
      set a [expr {max($a + 2 * $site, $left)}]
      set b [expr {min($b - 2 * $site, $right)}]
      set width [expr {$b - $a}]
      if {$width < [lindex $decap_masters end 1]} continue
      set used [expr {round($width * $array_share)}]
      set start [expr {$a + ($width - $used) / 2}]
      fill_span $index $start [expr {$start + $used}] array
    }
  }
}

# what was placed
set decap_report [open $build/route/decap.txt w]
set total_capacitance 0.0
set total_area 0.0
dict for {key count} $placed {
  lassign $key purpose name
  foreach entry $decap_masters {
    lassign $entry master width capacitance
    if {[$master getName] ne $name} continue
    set total_capacitance [expr {$total_capacitance + $count * $capacitance}]
    set total_area [expr {$total_area + $count * double($width) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $decap_report [format "%-6s %-22s %6d" $purpose $name $count]
}
puts $decap_report [format "clock cells %d, array bins %d of 10.8 um" [llength $clock_cells] $array_bins]
puts $decap_report [format "decap cells %d, %.1f um2, %.1f pF" $decap_count $total_area [expr {$total_capacitance / 1000.0}]]
close $decap_report
puts "decap: $decap_count cells, [format %.1f $total_area] um2, [format %.1f [expr {$total_capacitance / 1000.0}]] pF"
global_connect
