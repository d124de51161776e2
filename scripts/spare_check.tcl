# usage: PLACED_DEF=... CHAIN_FILE=... STITCHED_CHAINS=... [CHANGE_TABLE=... BASE_DEF=...] openroad -exit scripts/spare_check.tcl

set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc give_up {text} {
  puts "FAIL  $text"
  puts "spare check: FAIL, cannot run"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    give_up "$variable $::env($variable) cannot be read"
  }
  return $::env($variable)
}

set layout_file [input_file PLACED_DEF]
set chain_file [input_file CHAIN_FILE]
set stitched_file [input_file STITCHED_CHAINS]
set table_file ""
if {[info exists ::env(CHANGE_TABLE)] && $::env(CHANGE_TABLE) ne ""} {
  set table_file [input_file CHANGE_TABLE]
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $layout_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $layout_file"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

proc few {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown ...
  }
  return $shown
}

# groups by name, each cell checked against its role
set roles {
  flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx2 inv1 INVx2
  aoi22 AOI22x1 oai21 OAI21x1 xor2 XOR2x1 ao22 AO22x1 buf4 BUFx4f buf2 BUFx2 tie TIELOx1
}
set groups [dict create]
set strangers {}
set wrong_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_([a-z]+\d*)$} $name -> number role] || ![dict exists $roles $role]} {
    lappend strangers $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne "[dict get $roles $role]_ASAP7_75t_R"} {
    lappend wrong_masters "$name:$master"
  }
  dict set groups $number $role $inst
}
set group_count [dict size $groups]
check {[llength $strangers] == 0} "every spare is named by group and role ([few $strangers])"
check {[llength $wrong_masters] == 0} "every spare has the RVT master of its role ([few $wrong_masters])"
check {$group_count >= 85 && $group_count <= 115} "$group_count groups (about 100, 85 to 115)"

set incomplete {}
dict for {number cells} $groups {
  set absent [lmap role [dict keys $roles] { if {[dict exists $cells $role]} continue else { set role } }]
  if {[llength $absent]} {
    lappend incomplete "spare_$number:[join $absent ,]"
  }
}
check {[llength $incomplete] == 0} "every group has its 15 cells ([few $incomplete])"

# group extent and centre; the two rows of a group can sit apart where one steps past a tap cell
set spread_limit 8.0
set centres [dict create]
set spread {}
set widest 0.0
dict for {number cells} $groups {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  dict for {role inst} $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set size [expr {max([um [expr {$x1 - $x0}]], [um [expr {$y1 - $y0}]])}]
  set widest [expr {max($widest, $size)}]
  if {$size > $spread_limit} {
    lappend spread [format "spare_%s:%.2f" $number $size]
  }
  dict set centres $number [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
}
check {[llength $spread] == 0} [format "every group fits in %.0f x %.0f um, widest %.2f um (%s)" $spread_limit $spread_limit $widest [few $spread]]

# placement status and legality
set spares {}
dict for {number cells} $groups {
  lappend spares {*}[dict values $cells]
}
set loose {}
set statuses [dict create]
foreach inst $spares {
  set status [$inst getPlacementStatus]
  dict incr statuses $status
  if {$status ni {FIRM LOCKED FIXED}} {
    lappend loose "[$inst getName]:$status"
  }
}
check {[llength $loose] == 0} "every spare is fixed in place ([join [dict keys $statuses] ,]) ([few $loose])"
puts "note  DEF writes FIRM and LOCKED as FIXED and carries no dont_touch, so the masters by role stand in for it"

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set off_grid {}
foreach inst $spares {
  set box [$inst getBBox]
  set on_row 0
  foreach row [expr {[dict exists $rows_at [$box yMin]] ? [dict get $rows_at [$box yMin]] : {}}] {
    lassign $row rx0 rx1 orient site
    if {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && ([$box xMin] - $rx0) % $site == 0 && [$inst getOrient] eq $orient} {
      set on_row 1
    }
  }
  if {!$on_row} {
    lappend off_grid [$inst getName]
  }
}
check {[llength $off_grid] == 0} "every spare sits on a row site in the row's orientation ([few $off_grid])"

# cells by row for the overlap search
set row_height [dbu 0.27]
set cells_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend cells_at $y [list [$box xMin] [$box xMax] $inst]
  }
}
set overlapping {}
foreach inst $spares {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    foreach cell [dict get $cells_at $y] {
      lassign $cell cx0 cx1 other
      if {$other ne $inst && $cx0 < [$box xMax] && $cx1 > [$box xMin]} {
        lappend overlapping "[$inst getName]/[$other getName]"
      }
    }
  }
}
check {[llength $overlapping] == 0} "no spare overlaps another cell ([few $overlapping])"

# keep-out, pin edges and macro halos
set die [$block getDieArea]
set keepout [dbu 20.0]
set edge [dbu 5.0]
set halo [dbu 2.16]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set in_keepout {}
set near_edge {}
set in_halo {}
foreach inst $spares {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMax] > [$die xMax] - $keepout && [$box yMax] > [$die yMax] - $keepout} {
    lappend in_keepout $name
  }
  if {[$box xMin] < [$die xMin] + $edge || [$box xMax] > [$die xMax] - $edge || [$box yMax] > [$die yMax] - $edge} {
    lappend near_edge $name
  }
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo && \
        [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
      lappend in_halo "$name/[$macro getName]"
    }
  }
}
check {[llength $in_keepout] == 0} "no spare in the 20 um keep-out ([few $in_keepout])"
check {[llength $near_edge] == 0} "no spare within 5 um of the west, north or east edge ([few $near_edge])"
check {[llength $in_halo] == 0} "no spare on a macro or its 2.16 um halo ([few $in_halo])"

# regions from the macro columns, the north-west band halved at mid-height
proc column {pattern} {
  global macros
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach macro $macros {
    if {![string match $pattern [$macro getName]]} continue
    set box [$macro getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  if {$x1 < $x0} {
    give_up "no macro matches $pattern"
  }
  list $x0 $y0 $x1 $y1
}
check {[llength $macros] == 6} "six macros ([llength $macros])"
lassign [column *u_window_l0*] - - list0_x1 -
lassign [column *u_window_l1*] list1_x0 - list1_x1 window_y1
lassign [column *u_list0_store*] store_x0 - store_x1 -
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set band_middle [expr {($window_y1 + $core_y1) / 2}]

# the east band runs to the top, so that the rows west of the keep-out belong to a region
set regions [list \
  "read channel"     [list $list0_x1 $core_y0 $list1_x0 $window_y1] \
  "lanes and BIO"    [list $list1_x1 $core_y0 $store_x0 $window_y1] \
  "east band"        [list $store_x1 $core_y0 $core_x1 $core_y1] \
  "port band"        [list $core_x0 $window_y1 $list1_x1 $band_middle] \
  "command band"     [list $core_x0 $band_middle $list1_x1 $core_y1] \
  "north band, east" [list $list1_x1 $window_y1 $store_x1 $core_y1]]

proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# free rows: row boxes less macros and the keep-out
set blocked {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lappend blocked [list [um [expr {[$die xMax] - $keepout}]] [um [expr {[$die yMax] - $keepout}]] [um [$die xMax]] [um [$die yMax]]]

proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set row_area [dict create]
set total_area 0.0
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, $x0)}]
    set ry0 [expr {max($ry0, $y0)}]
    set rx1 [expr {min($rx1, $x1)}]
    set ry1 [expr {min($ry1, $y1)}]
    if {$rx1 <= $rx0 || $ry1 <= $ry0} continue
    set area [expr {$area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    foreach bbox $blocked {
      lassign $bbox bx0 by0 bx1 by1
      set area [expr {$area - [overlap $rx0 $rx1 $bx0 $bx1] * [overlap $ry0 $ry1 $by0 $by1]}]
    }
  }
  dict set row_area $name $area
  set total_area [expr {$total_area + $area}]
}
set all_rows 0.0
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1
  set area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  foreach bbox $blocked {
    lassign $bbox bx0 by0 bx1 by1
    set area [expr {$area - [overlap $rx0 $rx1 $bx0 $bx1] * [overlap $ry0 $ry1 $by0 $by1]}]
  }
  set all_rows [expr {$all_rows + $area}]
}
check {abs($all_rows - $total_area) < 1.0} [format "the regions hold all %.0f um2 of free rows (%.0f)" $all_rows $total_area]

set region_of_group [dict create]
set groups_in [dict create]
foreach {name box} $regions {
  dict set groups_in $name 0
}
dict for {number centre} $centres {
  set region [region_of {*}$centre]
  dict set region_of_group $number $region
  if {$region ne ""} {
    dict incr groups_in $region
  }
}
set outside [lmap number [dict keys $region_of_group] { if {[dict get $region_of_group $number] eq ""} { set number } else continue }]
check {[llength $outside] == 0} "every group lies in a region ([few $outside])"

# distance from the rows to the nearest group, on a 2 um grid
set step 2.0
set worst [dict create]
set worst_point ""
set worst_distance 0.0
set samples 0
set row_spans [dict create]
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1
  dict lappend row_spans [format %.3f $ry0] [list $rx0 $rx1 $ry1]
}
set centre_list [dict values $centres]
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
  set spans {}
  dict for {ry0 list} $row_spans {
    foreach span $list {
      if {$ry0 <= $y && $y < [lindex $span 2]} {
        lappend spans $span
      }
    }
  }
  if {![llength $spans]} continue
  for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
    set in_row 0
    foreach span $spans {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
        set in_row 1
      }
    }
    if {!$in_row} continue
    set free 1
    foreach bbox $blocked {
      lassign $bbox bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        set free 0
      }
    }
    if {!$free} continue
    incr samples
    set nearest 1e9
    foreach centre $centre_list {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set region [region_of $x $y]
    if {![dict exists $worst $region] || $nearest > [dict get $worst $region]} {
      dict set worst $region $nearest
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst_point [format "%.0f, %.0f" $x $y]
    }
  }
}
check {$samples > 0 && $worst_distance <= 13.0} [format "largest distance from the rows to a group %.1f um at (%s), %d points (13 um)" $worst_distance $worst_point $samples]

puts [format "%-18s %9s %7s %9s %7s %9s" region "rows um2" share expected groups "worst um"]
foreach {name box} $regions {
  set area [dict get $row_area $name]
  set expected [expr {$total_area > 0 ? $group_count * $area / $total_area : 0}]
  puts [format "%-18s %9.0f %6.1f%% %9.1f %7d %9.1f" $name $area [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0}] \
    $expected [dict get $groups_in $name] [expr {[dict exists $worst $name] ? [dict get $worst $name] : 0.0}]]
}

# a grid of about 16 um fits a whole number of columns across a region, so a narrow region's share
# can miss its row share by a column; the density of each region is held within 2/3 to 3/2 of the block's
foreach {name box} $regions {
  set area [dict get $row_area $name]
  if {$area <= 0.0} continue
  set count [dict get $groups_in $name]
  set ratio [expr {$group_count > 0 ? $count * $total_area / ($area * $group_count) : 0.0}]
  check {$count >= 1 && $ratio >= 2.0 / 3.0 && $ratio <= 1.5} [format "%s: %d groups, %.2f times its row share" $name $count $ratio]
}
set channel [dict get $groups_in "read channel"]
check {$channel >= 4} "$channel groups in the read channel (at least 4)"
set command [dict get $groups_in "command band"]
check {$command >= 10 && $command <= 16} "$command groups in the command and register band (about 12, 10 to 16)"

# net tracing
proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# the input port behind a pin through buffers and inverter pairs, or what stops the trace
proc source_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
      }
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers on [$net getName]"
    }
    set inst [[lindex $drivers 0] getInst]
    set kind [repeater_kind $inst]
    if {$kind eq ""} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

# scan inputs and scan out ports that a net reaches through repeaters
proc scan_reach {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[repeater_kind $inst] ne ""} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $inputs $ports
}

# chains as laid out, from each scan_in port
set traced [dict create]
set traced_length [dict create]
set chain_problems {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set position 0
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain open after $position flops"
      break
    }
    lassign [scan_reach $net] inputs ports
    if {[llength $inputs] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} break
    if {[llength $inputs] != 1 || [llength $ports]} {
      lappend chain_problems "chain $chain: [$net getName] reaches [llength $inputs] scan inputs and ports {$ports}"
      break
    }
    set inst [lindex $inputs 0]
    if {[dict exists $seen $inst]} {
      lappend chain_problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen $inst 1
    incr position
    dict set traced [$inst getName] [list $chain $position]
    set net [[$inst findITerm QN] getNet]
  }
  dict set traced_length $chain $position
}
check {[dict size $traced_length] > 0 && [llength $chain_problems] == 0} "[dict size $traced_length] chains traced from scan_in to scan_out ([few $chain_problems])"

# the stitched order, and the chain list that the shift simulation reads
proc read_lines {path} {
  set file [open $path r]
  set lines [split [read $file] \n]
  close $file
  return $lines
}
set stitched [dict create]
set stitched_length [dict create]
set chain_clock [dict create]
set chain -1
set unparsed {}
foreach line [read_lines $stitched_file] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) clock (\S+) .*length (\d+)$} $line -> chain clock length]} {
    dict set stitched_length $chain $length
    dict set chain_clock $chain $clock
    set position 0
  } elseif {$chain >= 0 && [llength $line] == 1} {
    incr position
    dict set stitched [string trim $line] [list $chain $position]
  } else {
    lappend unparsed $line
  }
}
check {[dict size $stitched_length] > 0 && [llength $unparsed] == 0} "stitched chains read, [dict size $stitched_length] chains ([few $unparsed])"

set listed_length [dict create]
set unparsed {}
foreach line [read_lines $chain_file] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
    dict set listed_length $chain $length
  } else {
    lappend unparsed $line
  }
}
check {[dict size $listed_length] > 0 && [llength $unparsed] == 0} "chain list read, [dict size $listed_length] chains ([few $unparsed])"
set mismatched {}
dict for {chain length} $traced_length {
  set listed [expr {[dict exists $listed_length $chain] ? [dict get $listed_length $chain] : "none"}]
  set stitched_count [expr {[dict exists $stitched_length $chain] ? [dict get $stitched_length $chain] : "none"}]
  if {$listed ne $length || $stitched_count ne $length} {
    lappend mismatched "chain $chain: $length laid out, $listed listed, $stitched_count stitched"
  }
}
check {[llength $mismatched] == 0 && [dict size $listed_length] == [dict size $traced_length]} \
  "chain lengths agree in layout, chain list and stitching ([few $mismatched])"

# spare flops: chains, scan enable and clock root
set flops {}
dict for {number cells} $groups {
  foreach role {flop0 flop1} {
    if {[dict exists $cells $role]} {
      lappend flops [list $number $role [dict get $cells $role]]
    }
  }
}
set unchained {}
set misplaced {}
set wrong_enable {}
set wrong_clock {}
set on_pclk 0
set flop_clock [dict create]
set chains_with_spares [dict create]
foreach flop $flops {
  lassign $flop number role inst
  set name [$inst getName]
  set expected_clock [expr {$role eq "flop1" && [dict get $region_of_group $number] eq "command band" ? "pclk" : "mc_clk"}]
  if {![dict exists $traced $name]} {
    lappend unchained "$name:layout"
  } elseif {![dict exists $stitched $name]} {
    lappend unchained "$name:stitching"
  } else {
    lassign [dict get $traced $name] chain position
    if {[dict get $stitched $name] ne [dict get $traced $name]} {
      lappend misplaced "$name:[dict get $traced $name]/[dict get $stitched $name]"
    }
    if {[dict exists $chain_clock $chain] && [dict get $chain_clock $chain] ne $expected_clock} {
      lappend misplaced "$name:chain $chain on [dict get $chain_clock $chain]"
    }
    dict incr chains_with_spares $chain
  }
  set enable [source_of [$inst findITerm SE]]
  if {$enable ne "scan_en"} {
    lappend wrong_enable "$name:$enable"
  }
  set clock [source_of [$inst findITerm CLK]]
  dict set flop_clock $name $clock
  if {$clock ne $expected_clock} {
    lappend wrong_clock "$name:$clock"
  }
  if {$clock eq "pclk"} {
    incr on_pclk
  }
}
set missing {}
dict for {name place} $stitched {
  if {[string match spare_* $name] && [$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
check {[llength $unchained] == 0 && [llength $missing] == 0} "[llength $flops] spare flops on the laid-out and stitched chains ([few [concat $unchained $missing]])"
check {[llength $misplaced] == 0} "spare flops at their stitched place, on chains of their clock ([few $misplaced])"
puts "note  spare flops by chain: [join [lmap {chain count} [lsort -stride 2 -integer -index 0 $chains_with_spares] {format %s:%s $chain $count}] {, }]"
check {[llength $wrong_enable] == 0} "every spare scan enable comes from scan_en ([few $wrong_enable])"
check {[llength $wrong_clock] == 0} "every spare flop is clocked through buffers from its root, pclk for flop1 of the command band ([few $wrong_clock])"
check {$on_pclk >= 6} "$on_pclk spare flops on pclk (at least 6)"

# change table; the function of a used flop names its clock
set listed [dict create]
set table_problems {}
set functions 0
if {$table_file ne ""} {
  set number 0
  foreach line [read_lines $table_file] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    if {[lindex $words 0] eq "function"} {
      lassign $words - name cell
      set inst [$block findInst $name]
      if {[llength $words] < 4 || $inst eq "NULL" || [[$inst getMaster] getName] ni [list $cell ${cell}_ASAP7_75t_R]} {
        lappend table_problems "line $number: $words"
        continue
      }
      incr functions
      if {[dict exists $flop_clock $name]} {
        set named [lmap word [regexp -all -inline {\w+} [lrange $words 3 end]] { if {$word in {mc_clk pclk}} { set word } else continue }]
        if {[llength [lsort -unique $named]] != 1 || [lindex $named 0] ne [dict get $flop_clock $name]} {
          lappend table_problems "$name is clocked by [dict get $flop_clock $name], its function names {$named}"
        }
      }
      continue
    }
    lassign $words name pin kind target
    set inst [$block findInst $name]
    if {[llength $words] != 4 || $kind ni {net pin port was} || ![regexp {^spare_\d+_} $name] || $inst eq "NULL" || \
        [$inst findITerm $pin] eq "NULL" || $pin in {CLK SE SI}} {
      lappend table_problems "line $number: $words"
      continue
    }
    dict set listed "$name $pin" [list $kind $target]
  }
}

# the old driver of each port that the table names with "was", from the base layout
proc old_drivers {path ports} {
  set found [dict create]
  set file [open $path r]
  set in_nets 0
  set text ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- } $line]} {
      set text $line
    } else {
      append text " " $line
    }
    if {![string match "*;" [string trim $line]] && ![string match "*+ *" $line]} continue
    foreach port $ports {
      if {[string first "( PIN $port )" $text] >= 0 && ![dict exists $found $port]} {
        set pins [regexp -all -inline {\( (\S+) (\S+) \)} $text]
        dict set found $port [lmap {match inst pin} $pins { if {$inst eq "PIN"} continue else { list $inst $pin } }]
      }
    }
    set text ""
  }
  close $file
  return $found
}

set was_ports [lsort -unique [lmap {key value} $listed { if {[lindex $value 0] eq "was"} { lindex $value 1 } else continue }]]
set was_pins [dict create]
if {[llength $was_ports]} {
  if {![info exists ::env(BASE_DEF)] || ![file readable $::env(BASE_DEF)]} {
    lappend table_problems "\"was\" needs BASE_DEF, the base layout"
  } else {
    set was_pins [old_drivers $::env(BASE_DEF) $was_ports]
  }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# an instance pin, or an input port where the target has no slash
proc net_of_pin {path} {
  set block [ord::get_db_block]
  set cut [string last / $path]
  if {$cut < 0} {
    set bterm [$block findBTerm $path]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      return ""
    }
    return [$bterm getNet]
  }
  set name [string range $path 0 [expr {$cut - 1}]]
  set pin [string range $path [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return ""
  }
  return [[$inst findITerm $pin] getNet]
}

set named_nets [dict create]
dict for {key value} $listed {
  lassign $key name pin
  lassign $value kind target
  set net [[[$block findInst $name] findITerm $pin] getNet]
  set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
  switch -- $kind {
    net {
      dict lappend named_nets $target $net
    }
    pin {
      set base_net [net_of_pin $target]
      # an input port's target may be taken behind the port's buffer
      set behind {}
      if {$base_net ne "" && $base_net ne "NULL" && [string first / $target] < 0} {
        foreach iterm [$base_net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend behind [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      if {$base_net eq "" || $base_net eq "NULL" || ($base_net ne $net && $net ni $behind)} {
        lappend table_problems "$name/$pin is on $net_name, not on the net of $target"
      }
    }
    port {
      # the spare drives the port, or the input of the port's buffer, which alone drives it
      set port_net $net
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set port_net [[$inst findITerm Y] getNet]
          }
        }
      }
      set joined [expr {$port_net ne "NULL" && [lsearch -exact [lmap bterm [$port_net getBTerms] {$bterm getName}] $target] >= 0}]
      if {!$joined || [llength [drivers_of $net]] != 1 || [llength [drivers_of $port_net]] != 1} {
        lappend table_problems "$name/$pin on $net_name does not drive port $target alone"
      }
    }
    was {
      set found 0
      if {[dict exists $was_pins $target] && $net ne "NULL"} {
        foreach old [dict get $was_pins $target] {
          lassign $old old_inst old_pin
          foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] eq $old_inst && [[$iterm getMTerm] getName] eq $old_pin && [$iterm isOutputSignal]} {
              set found 1
            }
          }
        }
      }
      if {!$found} {
        lappend table_problems "$name/$pin on $net_name is not on the net that drove $target in the base"
      }
    }
  }
}

# a new net joins the pins that name it, and on a flop's output the scan path as well
proc on_scan_path {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {[repeater_kind $inst] eq "" || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    return 0
  }
  expr {[llength [lindex [scan_reach [[$inst findITerm Y] getNet]] 0]] > 0}
}

set new_nets [dict create]
dict for {target nets} $named_nets {
  set unique [lsort -unique $nets]
  set net [lindex $unique 0]
  if {[llength $unique] != 1 || $net eq "NULL"} {
    lappend table_problems "pins naming net $target are on [llength $unique] nets"
    continue
  }
  if {[dict exists $new_nets $net]} {
    lappend table_problems "nets $target and [dict get $new_nets $net] are one net"
  }
  dict set new_nets $net $target
  if {[llength [drivers_of $net]] != 1} {
    lappend table_problems "net $target has [llength [drivers_of $net]] drivers"
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set key "[[$iterm getInst] getName] $pin"
    if {(![dict exists $listed $key] || [dict get $listed $key] ne [list net $target]) && ![on_scan_path $iterm]} {
      lappend table_problems "net $target reaches [lindex $key 0]/$pin"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend table_problems "net $target reaches a port"
  }
  if {[$net getName] ne $target} {
    puts "note  net $target of the change table is [$net getName] in the layout"
  }
}
if {$table_file ne ""} {
  check {[llength $table_problems] == 0 && [dict size $listed] > 0} \
    "change table: [dict size $listed] pins and $functions functions connected as listed ([few $table_problems])"
}

# tie-offs and open outputs of every pin the table leaves alone
set untied {}
set tie_problems {}
set driven_outputs {}
dict for {number cells} $groups {
  if {![dict exists $cells tie]} continue
  set tie_net [[[dict get $cells tie] findITerm L] getNet]
  if {$tie_net eq "NULL"} {
    lappend tie_problems "spare_${number}_tie drives nothing"
    continue
  }
  if {[$tie_net getName] ne "spare_${number}_low"} {
    lappend tie_problems "spare_${number}_tie drives [$tie_net getName]"
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match spare_${number}_* [[$iterm getInst] getName]]} {
      lappend tie_problems "[$tie_net getName] reaches [[$iterm getInst] getName]"
    }
  }
  if {[llength [drivers_of $tie_net]] != 1} {
    lappend tie_problems "[$tie_net getName] has [llength [drivers_of $tie_net]] drivers"
  }
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL}} continue
      set pin [[$iterm getMTerm] getName]
      set key "[$inst getName] $pin"
      if {[dict exists $listed $key] || $pin in {CLK SE SI}} continue
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] ne $tie_net} {
          lappend untied "[$inst getName]/$pin"
        }
      } elseif {$role ne "tie" && $pin ne "QN" && [$iterm getNet] ne "NULL"} {
        lappend driven_outputs "[$inst getName]/$pin"
      }
    }
  }
}
set inputs_label [expr {$table_file eq "" ? "every spare input but CLK, SE and SI" : "every unlisted spare input"}]
check {[llength $untied] == 0} "$inputs_label is on its group's tie net ([few $untied])"
check {[llength $tie_problems] == 0} "each tie net spare_NN_low is driven by its group's TIELOx1 and reaches that group only ([few $tie_problems])"
check {[llength $driven_outputs] == 0} "unlisted spare gate outputs are open ([few $driven_outputs])"

puts "spare check: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
