# usage: PLACED_DEF=... PLACED_SPEF=... CORNER=ss|ff SIGNOFF_MODE=func|shift SDC_FILE=... REPORT_FILE=...
#   openroad -no_init -exit scripts/worst_paths.tcl

set summary {}
set paths {}
set failures 0

proc report {text} {
  global summary
  puts $text
  lappend summary $text
}

proc fail {text} {
  global failures
  report "FAIL  $text"
  incr failures
}

# inputs
foreach name {PLACED_DEF PLACED_SPEF CORNER SIGNOFF_MODE SDC_FILE REPORT_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set report_file $::env(REPORT_FILE)
file delete -force $report_file
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  puts "FAIL  corner $corner is neither ss nor ff"
  exit 1
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  puts "FAIL  mode $mode is neither func nor shift"
  exit 1
}
set def_file $::env(PLACED_DEF)
set spef_file $::env(PLACED_SPEF)
set sdc_file $::env(SDC_FILE)

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_64x256.lef

set tag [string toupper $corner]
set library_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_date $group].lib.gz
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
# the macro has only a typical view, which both corners share
lappend liberty_files $platform/lib/NLDM/fakeram7_64x256.lib

set missing {}
foreach path [concat [list $def_file $spef_file $sdc_file] $lef_files $liberty_files] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL  missing input [join $missing {, }]"
  exit 1
}

# one corner a session, timed as sign-off times it: propagated clocks,
# budgets from the mean arrival and scan_en held in func
set SIGNOFF_MODE $mode
set SCAN_FREE 0
set clock_tree_built 1
if {[catch {
  foreach path $lef_files {
    read_lef $path
  }
  foreach path $liberty_files {
    read_liberty $path
  }
  read_def $def_file
  read_spef $spef_file
  read_sdc $sdc_file
} message]} {
  puts "FAIL  inputs not read: $message"
  exit 1
}
file mkdir [file dirname $report_file]
report "worst paths at $corner in $mode of $def_file with $spef_file, propagated clocks, SDC derates (ps)"

foreach clock_name {mc_clk pclk} {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    fail "the SDC defines no clock $clock_name"
  } elseif {![get_property $clock is_propagated]} {
    fail "$clock_name is not propagated"
  }
}

# Drivers with no load, such as the unread bits of a macro's read port and the
# outputs of spare gates, carry no parasitics and are left out.
proc loads {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    error "driver $name is not in the database"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation not reported"
} elseif {[catch {
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[loads $name]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers have no parasitics ([lrange $loaded 0 4])"
  } else {
    report "parasitics: every loaded driver annotated, $unannotated drivers without a load left out"
  }
} message]} {
  fail "parasitic annotation: $message"
}

# start and end classes
set macros [get_cells -filter "ref_name == fakeram7_64x256" *]
set macro_names [lmap cell $macros { get_full_name $cell }]
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, expected 6"
}
set flops {}
foreach cell [all_registers -cells] {
  if {[get_full_name $cell] ni $macro_names} {
    lappend flops $cell
  }
}
set clock_gates [get_cells -filter "ref_name =~ ICGx*" *]
set gate_enables [get_pins -of_objects $clock_gates -filter "direction == input && name != CLK"]
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_name $port] in {mc_rst_n presetn} ? [continue] : $port} }]
set mc_gated_ports [get_ports {cmd_ready ref_req_valid ref_row_ready pred_valid}]

# The worst path of a kind as a dict (slack in ps, startpoint and endpoint
# pins, bounded by set_max_delay), or empty with a FAIL. Path ends live only
# until the next search, so nothing else is kept of them.
proc worst {label delay args} {
  if {[catch { find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args } ends]} {
    fail "$label: $ends"
    return {}
  }
  set ends [lmap end $ends { expr {[$end is_unconstrained] ? [continue] : $end} }]
  if {![llength $ends]} {
    fail "$label: no constrained path"
    return {}
  }
  set end [lindex $ends 0]
  # the path's pins run from the endpoint back to the clock source: the
  # startpoint is the launch clock pin, or the input port
  set pins [[$end path] pins]
  set start [lindex $pins end]
  foreach pin [lrange $pins 1 end] {
    if {[sta::is_clock $pin] || [get_property $pin is_port]} {
      set start $pin
      break
    }
  }
  dict create slack [expr {[$end slack] * 1e12}] start $start end [$end pin] bounded [$end is_path_delay] \
    required [expr {[$end data_required_time] * 1e12}]
}

# kinds are reported in a table and then as full paths
set rows {}
set kept {}
proc kind {label delay args} {
  global rows kept
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set path [worst $label $delay {*}$args]
  if {![dict size $path]} {
    lappend rows [format "%-40s %-6s %9s" $label $check none]
    return {}
  }
  lappend rows [format "%-40s %-6s %9.1f  %s -> %s" $label $check [dict get $path slack] \
    [get_full_name [dict get $path start]] [get_full_name [dict get $path end]]]
  lappend kept [list $label $check $path]
  return $path
}

set bounds {}
proc report_bound {label required period} {
  global bounds
  lappend bounds [format "%-40s bound %7.1f ps, capturing period %7.1f ps" $label $required $period]
  if {$required > $period + 0.05} {
    fail [format "%s: bounded to %.1f ps, more than the capturing clock's period of %.1f ps" $label $required $period]
  }
}

proc bounded {label path} {
  if {[dict size $path] && ![dict get $path bounded]} {
    fail "$label: the worst path is not bounded by set_max_delay"
  }
}

if {[catch {
  if {$mode eq "func" && $corner eq "ss"} {
    kind "register to register" max -from $flops -to $flops
    kind "macro to register (read)" max -from $macros -to $flops
    kind "register to macro (write)" max -from $flops -to $macros
    kind "register to clock gate enable" max -from $flops -to $gate_enables
    kind "input to register" max -from $inputs -to $flops
    kind "register to output" max -from $flops -to [all_outputs]
    bounded "pclk to mc_clk" [kind "pclk to mc_clk" max -from [get_clocks pclk] -to [get_clocks mc_clk]]
    bounded "mc_clk to pclk" [kind "mc_clk to pclk" max -from [get_clocks mc_clk] -to [get_clocks pclk]]
    bounded "mc_rst_n to registers" [kind "mc_rst_n to registers" max -from [get_ports mc_rst_n] -to $flops]
    bounded "mc_rst_n to gated outputs" [kind "mc_rst_n to gated outputs" max -from [get_ports mc_rst_n] -to $mc_gated_ports]
    bounded "presetn to registers" [kind "presetn to registers" max -from [get_ports presetn] -to $flops]
    # each reset pin into the registers of each clock: the bound must not exceed the
    # period of the capturing clock
    foreach pin {mc_rst_n presetn} {
      foreach clock_name {mc_clk pclk} {
        set captured [all_registers -cells -clock $clock_name]
        set label "$pin to $clock_name registers"
        # a pin that reaches none of the clock's registers has no such path, which is no failure
        set reached [llength [find_timing_paths -path_delay max -from [get_ports $pin] -to $captured \
          -unconstrained -group_path_count 1]]
        if {!$reached} {
          lappend rows [format "%-40s %-6s %9s  reaches no %s register" $label setup none $clock_name]
          continue
        }
        set path [kind $label max -from [get_ports $pin] -to $captured]
        bounded $label $path
        if {[dict size $path]} {
          set period [expr {[get_property [get_clocks $clock_name] period]}]
          report_bound $label [dict get $path required] $period
        }
      }
    }
  } elseif {$mode eq "func"} {
    kind "any path" min
    kind "into macros" min -to $macros
    kind "out of macros" min -from $macros
  } elseif {$corner eq "ss"} {
    kind "any path" max
  } else {
    kind "any path" min
  }
} message]} {
  fail "path kinds: $message"
}
report ""
report [format "%-40s %-6s %9s  %s" "kind" check slack "startpoint -> endpoint"]
foreach row $rows {
  report $row
}
if {[llength $bounds]} {
  report ""
  report "reset paths: required time of the worst path of each pin into each clock's registers"
  foreach row $bounds {
    report $row
  }
}

# macros against the registers of mc_clk
if {$mode eq "func" && [catch {
  set register_arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks mc_clk]] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} {
      lappend register_arrivals $arrival
    }
  }
  if {![llength $register_arrivals]} {
    error "no mc_clk register has a clock arrival"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  report ""
  report [format "macros at %s: clock pin late arrival against the mean of %d mc_clk registers, %.1f ps" \
    $corner [llength $register_arrivals] $register_mean]
  report [format "%-40s %8s %8s %9s %9s %9s %9s" macro arrival offset "rd setup" "rd hold" "wr setup" "wr hold"]
  set worst_figures [dict create]
  foreach macro $macros {
    set name [get_full_name $macro]
    set arrival [get_property [get_pins -of_objects $macro -filter "name == clk"] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0} {
      fail "$name: no clock arrival at its clk pin"
      continue
    }
    set figures {}
    foreach {key delay direction} {read_setup max -from read_hold min -from write_setup max -to write_hold min -to} {
      set path [worst "$name $key" $delay $direction $macro]
      if {![dict size $path]} {
        lappend figures none
        continue
      }
      set slack [dict get $path slack]
      lappend figures [format %.1f $slack]
      if {![dict exists $worst_figures $key] || $slack < [dict get $worst_figures $key]} {
        dict set worst_figures $key $slack
      }
    }
    report [format "%-40s %8.1f %8.1f %9s %9s %9s %9s" $name $arrival [expr {$arrival - $register_mean}] {*}$figures]
  }
  set totals [lmap key {read_setup read_hold write_setup write_hold} {
    expr {[dict exists $worst_figures $key] ? [format %.1f [dict get $worst_figures $key]] : "none"}
  }]
  report [format "%-40s %8s %8s %9s %9s %9s %9s" "worst of the six" "" "" {*}$totals]
} message]} {
  fail "macro table: $message"
}

# clock gates: the worst enable path of each gate at the slow corner, worst first
if {$mode eq "func" && $corner eq "ss" && [catch {
  set gate_rows {}
  foreach gate $clock_gates {
    set name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    if {![llength $enable]} {
      fail "$name: no ENA pin"
      continue
    }
    set path [worst "$name enable" max -to $enable]
    if {![dict size $path]} continue
    lappend gate_rows [list [dict get $path slack] $name [get_full_name [dict get $path start]] $path]
  }
  if {![llength $gate_rows]} {
    error "no clock gate enable path"
  }
  # an enable with less slack than the period's excess over 800 ps would miss at 1.25 GHz:
  # 88.8 ps at 888.8 ps, 0 at 800 ps
  set mc_period [expr {[get_property [get_clocks mc_clk] period] * 1.0}]
  set threshold [expr {[info exists ::env(ENABLE_LIST_BELOW)] ? $::env(ENABLE_LIST_BELOW) : max(0.0, $mc_period - 800.0)}]
  set below 0
  report ""
  report [format "clock gates at %s: worst enable path of each of %d gates, worst first (ps)" $corner [llength $gate_rows]]
  report [format "%9s  %-44s %s" slack gate startpoint]
  set rank 0
  foreach row [lsort -real -index 0 $gate_rows] {
    lassign $row slack name start path
    report [format "%9.1f  %-44s %s" $slack $name $start]
    if {$slack < $threshold} {
      incr below
    }
    # the three least enable paths are given in full with the paths below
    if {[incr rank] <= 3} {
      lappend kept [list "enable of $name" setup $path]
    }
  }
  report [format "clock gates with an enable slack below %.1f ps (a miss at 800 ps): %d" $threshold $below]
} message]} {
  fail "clock gate table: $message"
}

# endpoints that the caller names, such as a metal change's new registers and ports, each with its
# worst path at this corner in full: setup at the slow corner, hold at the fast one
if {[info exists ::env(NEW_ENDPOINTS)] && [string trim $::env(NEW_ENDPOINTS)] ne ""} {
  set delay [expr {$corner eq "ff" ? "min" : "max"}]
  set rows_before [llength $rows]
  foreach name $::env(NEW_ENDPOINTS) {
    set target [expr {[string first / $name] > 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $target]} {
      fail "new endpoint $name not found"
      continue
    }
    kind "new path to $name" $delay -to $target
  }
  report ""
  report "new endpoints at $corner: [llength $::env(NEW_ENDPOINTS)]"
  foreach row [lrange $rows $rows_before end] {
    report $row
  }
}

# paths, with long data paths shortened to their ends
proc trimmed {text} {
  set lines [split $text "\n"]
  set start ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  set first -1
  set last -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$first < 0 && ([string match "*input external delay*" $line] || [string first " $start/" $line] >= 0)} {
      set first [expr {$index + 1}]
    }
    if {[string match "*data arrival time*" $line]} {
      set last [expr {$index - 1}]
      break
    }
  }
  if {$first > 0 && $last - $first + 1 > 12} {
    set left [expr {$last - $first + 1 - 10}]
    set lines [concat [lrange $lines 0 [expr {$first + 4}]] [list "            ... $left stages left out ..."] [lrange $lines [expr {$last - 4}] end]]
  }
  # the closing sum, between the second and third rule, repeats the required and arrival times
  set kept_lines {}
  set rules 0
  foreach line $lines {
    if {[string match "--*" $line]} {
      incr rules
      if {$rules > 1} continue
    }
    if {$rules == 2 || [string trim $line] eq "" || [string match {\[WARNING*} $line]} continue
    lappend kept_lines $line
  }
  join $kept_lines "\n"
}

lappend paths "" "paths at $corner in $mode"
foreach entry $kept {
  lassign $entry label check path
  if {[catch {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    # the body runs in the caller's scope only as a list
    # an input timed against both clocks has a path in each group, and report_checks
    # may give another group's first, so the path with the search's slack is kept
    with_output_to_variable text [list report_checks -path_delay $delay -from [dict get $path start] \
      -to [dict get $path end] -group_path_count 4 -format full_clock_expanded -digits 1]
    set chosen ""
    set slacks {}
    foreach part [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
      set found ""
      regexp {(-?[0-9.]+)\s+slack} $part -> found
      lappend slacks $found
      if {$chosen eq "" && $found ne "" && abs($found - [dict get $path slack]) <= 0.15} {
        set chosen $part
      }
    }
    if {$chosen eq ""} {
      error [format "the reported paths have slack '%s', not %.1f" [join $slacks ', '] [dict get $path slack]]
    }
    lappend paths "" "$label, $check at $corner in $mode" [trimmed $chosen]
  } message]} {
    fail "$label: path not reported: $message"
  }
}

report ""
report "worst paths at $corner in $mode: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
set file [open $report_file w]
puts $file [join [concat $summary $paths] \n]
close $file
exit [expr {$failures ? 1 : 0}]
