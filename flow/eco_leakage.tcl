set ::env(CORNERS) "ss ff tt"
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_leakage/$top.spef
read_spef $build/eco_leakage/$top.spef
read_sdc $::env(SDC_FILE)

proc leakage_mw {} {
  with_output_to_variable text { report_power -corner tt }
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage
  return [expr {$leakage * 1e3}]
}

# a swap stands if no worst slack falls below zero, or below the closed design's where that misses,
# and no further endpoint misses setup
proc slack_figures {} {
  list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]
}
proc timing_met {} {
  foreach now [slack_figures] floor $::slack_floor {
    if {$now < $floor} {
      return 0
    }
  }
  if {[macro_slack] < $::macro_floor} {
    return 0
  }
  expr {[sta::endpoint_violation_count max] <= $::setup_misses}
}

# The paths into the macros keep the margin that the macro clock targets were set for: swaps
# may not take their setup slack at SS below 50 ps, or below its closed figure where that is
# less. Their timing views are typical ones derated by 10%, and the 10 ps kept elsewhere left
# the 1.125 GHz stores' write setup at 29 ps (R18).
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "direction == input"]
proc macro_slack {} {
  set worst 1e9
  foreach pin $::macro_inputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup slack of a cell: the worst of its signal pins at the slow corner
proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin [$iterm getName]]
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

# logic cells off the clock network that have an RVT twin
set candidates {}
set cell_count 0
set rvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} continue
  # hold buffers keep their flavour: they are the weakest drivers, and the
  # slow corner's slew limit leaves them no room for a slower one
  if {[string match hold* [$inst getName]]} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor]} continue
  incr cell_count
  if {$flavor eq "R"} {
    incr rvt_count
    continue
  }
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL"} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    lappend candidates [list $inst $twin $master]
  }
}

set leakage_before [leakage_mw]
set rvt_before $rvt_count
# swaps keep 10 ps of setup slack, because sign-off extracts the wires afresh
set setup_keep 10.0
set slack_floor [lmap value [slack_figures] keep [list $setup_keep 0.0 0.0] { expr {min($keep, $value)} }]
set setup_misses [sta::endpoint_violation_count max]
set macro_keep 50.0
set macro_floor [expr {min($macro_keep, [macro_slack])}]
puts [format "eco_leakage: %d macro inputs, setup slack at SS kept at %.1f ps" [llength $macro_inputs] $macro_floor]
if {[tcl::mathfunc::min {*}$slack_floor] < 0} {
  puts "eco_leakage: the closed database misses timing, so swaps are held to its figures $slack_floor"
}

# endpoints under the kept slack, by check and corner
proc missed_paths {} {
  set found {}
  foreach {delay corner} {max ss min ss min ff} floor $::slack_floor {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
      set path [$path_end path]
      lappend found [list "$delay $corner [get_full_name [$path pin]]" $path]
    }
  }
  foreach path_end [find_timing_paths -path_delay max -corner ss -to $::macro_inputs -slack_max $::macro_floor -group_path_count 100000 -endpoint_path_count 1] {
    set path [$path_end path]
    lappend found [list "macro [get_full_name [$path pin]]" $path]
  }
  return $found
}
set missed_before [dict create]
foreach entry [missed_paths] {
  dict set missed_before [lindex $entry 0] 1
}

# swapped cells on the paths that miss, where the closed design met, are taken back
proc take_back {swapped} {
  upvar $swapped cells
  set names {}
  foreach entry [missed_paths] {
    lassign $entry key path
    if {[dict exists $::missed_before $key]} continue
    # odb names, which the timer's escaped names do not match
    foreach pin [$path pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        lappend names [$inst getName]
      }
    }
  }
  set taken 0
  foreach name [lsort -unique $names] {
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] inst master
      $inst swapMaster $master
      dict unset cells $name
      incr taken
    }
  }
  return $taken
}

# A step's swaps stand together if the take-backs restore timing. Otherwise they are
# undone and tried again in two halves, the cells of more slack first, down to groups
# of 250: in one piece, the 60 and 30 ps steps were undone whole in R17.
proc try_swaps {chosen} {
  set swapped [dict create]
  foreach entry $chosen {
    lassign $entry inst twin master
    $inst swapMaster $twin
    dict set swapped [$inst getName] [list $inst $master]
  }
  set rounds 0
  while {![timing_met] && $rounds < 8} {
    if {[take_back swapped] == 0} break
    incr rounds
  }
  if {[timing_met]} {
    return $swapped
  }
  foreach {name entry} $swapped {
    lassign $entry inst master
    $inst swapMaster $master
  }
  if {[llength $chosen] < 500} {
    return [dict create]
  }
  set half [expr {[llength $chosen] / 2}]
  set first [try_swaps [lrange $chosen 0 [expr {$half - 1}]]]
  dict merge $first [try_swaps [lrange $chosen $half end]]
}

# swap by slack in falling steps, each step checked at both corners
set all_swapped [dict create]
foreach least_slack {150 100 60 30} {
  set chosen {}
  set remaining {}
  foreach entry $candidates {
    set slack [cell_slack [lindex $entry 0]]
    if {$slack >= $least_slack} {
      lappend chosen [linsert $entry end $slack]
    } else {
      lappend remaining $entry
    }
  }
  set chosen [lmap entry [lsort -real -decreasing -index 3 $chosen] { lrange $entry 0 2 }]
  set swapped [try_swaps $chosen]
  incr rvt_count [dict size $swapped]
  set all_swapped [dict merge $all_swapped $swapped]
  set candidates $remaining
  puts "eco_leakage: [dict size $swapped] of [llength $chosen] cells to RVT at $least_slack ps of slack"
}

# an RVT driver has a slower edge: swapped cells that drive a pin over its
# slew limit at the slow corner are taken back
proc slew_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -corner ss -violators }
  set names {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}
set slew_before [llength [slew_drivers]]
for {set round 0} {$round < 4} {incr round} {
  set taken 0
  foreach name [slew_drivers] {
    if {[dict exists $all_swapped $name]} {
      lassign [dict get $all_swapped $name] inst master
      $inst swapMaster $master
      dict unset all_swapped $name
      incr rvt_count -1
      incr taken
    }
  }
  puts "eco_leakage: $taken swaps taken back for slew"
  if {$taken == 0} break
}
set leakage_after [leakage_mw]

set stage eco_leakage
source $::env(FLOW_DIR)/report.tcl
set out [open $report_file a]
puts $out [format "rvt before %d of %d (%.1f%%), after %d (%.1f%%)" $rvt_before $cell_count \
  [expr {100.0 * $rvt_before / $cell_count}] $rvt_count [expr {100.0 * $rvt_count / $cell_count}]]
puts $out [format "leakage tt before %.4f mW, after %.4f mW" $leakage_before $leakage_after]
close $out
if {$rvt_count < 0.35 * $cell_count} {
  puts "eco_leakage: RVT share [expr {100.0 * $rvt_count / $cell_count}]% stays under 35%"
}
write_db $build/eco_leakage/$top.odb
write_def $build/eco_leakage/$top.def
