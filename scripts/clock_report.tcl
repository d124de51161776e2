# usage: PLACED_DEF=... PLACED_SPEF=... CORNER=ss|ff SDC_FILE=... REPORT_FILE=... openroad -no_init -exit scripts/clock_report.tcl

set lines {}
set failures 0

proc report {text} {
  global lines
  puts $text
  lappend lines $text
}

# MACRO_TARGETS (group offset ...) replaces the flow's targets, for the bad-input case
proc env_override_target {group} {
  if {![info exists ::env(MACRO_TARGETS)]} {
    return ""
  }
  set targets $::env(MACRO_TARGETS)
  if {[dict exists $targets $group]} {
    return [dict get $targets $group]
  }
  return ""
}

proc fail {text} {
  global failures
  report "FAIL  $text"
  incr failures
}

# inputs
foreach name {PLACED_DEF PLACED_SPEF CORNER SDC_FILE REPORT_FILE FLOW_HOME FLOW_DIR} {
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

# one corner a session
set SIGNOFF_MODE func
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
report "clock report at $corner of $def_file, late arrival at the active edge, propagated, no derate"

# The SDC's on-chip-variation derates are taken off, so that insertion delay
# and skew are those of the tree as built.
set_propagated_clock [all_clocks]
unset_timing_derate

# registers and macros
# Reading the arrival property before the timing graph exists crashes the
# tool; finding the registers builds the graph first.
set register_pins [all_registers -clock_pins]
set register_cells [all_registers -cells]

set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set sequential 0
foreach cell $register_cells {
  if {[get_full_name $cell] ni $macro_names} {
    incr sequential
  }
}

set instance_of [dict create]
set unclocked {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  dict set instance_of $name [get_full_name [get_cells -of_objects $pin]]
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register or macro clock pins are reached by no clock ([lrange $unclocked 0 4])"
}

# arrival at each sink
set arrival [dict create]
set clock_of [dict create]
set sinks_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set falling [all_registers -clock_pins -fall_clock $clock]
  if {[llength $falling]} {
    fail "[llength $falling] sinks take the falling edge of $clock_name, which is not measured ([lrange [lmap pin $falling { get_full_name $pin }] 0 4])"
  }
  set no_arrival {}
  set inverted {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [get_full_name $pin]
    dict lappend clock_of $name $clock_name
    dict lappend sinks_of $clock_name $name
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    # the property reads 0 where no clock arrives, and a built tree is never that fast
    if {![string is double -strict $rise] || $rise <= 0} {
      lappend no_arrival $name
    } elseif {[string is double -strict $fall] && $fall < $rise} {
      # a rise that follows the fall came from the falling edge through an inverted tree
      lappend inverted $name
    } else {
      dict set arrival $name $rise
    }
  }
  if {[llength $no_arrival]} {
    fail "[llength $no_arrival] sinks of $clock_name have no clock arrival ([lrange $no_arrival 0 4])"
  }
  if {[llength $inverted]} {
    fail "[llength $inverted] sinks of $clock_name see an inverted clock ([lrange $inverted 0 4])"
  }
}
set shared [dict keys [dict filter $clock_of script {name clocks} { expr {[llength $clocks] > 1} }]]
if {[llength $shared]} {
  fail "[llength $shared] sinks are reached by more than one clock, whose arrivals cannot be told apart ([lrange $shared 0 4])"
}

set expected [expr {$sequential + [llength $macro_names]}]
set sinks [dict size $arrival]
if {$sinks != $expected} {
  fail "$sinks clock sinks with an arrival, but $sequential sequential cells and [llength $macro_names] macros"
}
report "sinks: $sinks with an arrival, for $sequential sequential cells and [llength $macro_names] macros"

# figures per clock
proc figures {label pins} {
  global arrival
  set times [lmap pin $pins { if {[dict exists $arrival $pin]} { dict get $arrival $pin } else continue }]
  if {[llength $times] != [llength $pins]} {
    fail "$label: [expr {[llength $pins] - [llength $times]}] of [llength $pins] sinks have no arrival"
    return
  }
  if {![llength $times]} {
    report [format "%-24s %6s" $label none]
    return
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low $high $mean [expr {$high - $low}]]
}

report [format "%-24s %6s %8s %8s %8s %8s" "clock, sinks (ps)" count min max mean skew]
foreach clock_name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {![dict exists $sinks_of $clock_name]} {
    fail "$clock_name reaches no register or macro"
    continue
  }
  set pins [dict get $sinks_of $clock_name]
  set register_sinks {}
  set macro_sinks {}
  foreach pin $pins {
    set instance [dict get $instance_of $pin]
    if {$instance in $macro_names} {
      lappend macro_sinks $pin
    } else {
      lappend register_sinks $pin
    }
  }
  figures "$clock_name all" $pins
  figures "$clock_name registers" $register_sinks
  figures "$clock_name macros" $macro_sinks
}

# Each macro group's arrival as an offset from the mc_clk registers' mean, against
# the grade's target in the flow settings. The bar is the specification's 10 ps.
set grade [expr {[info exists ::env(MC_GRADE)] ? $::env(MC_GRADE) : 1125}]
if {[catch {
  namespace eval flow_settings { source [file join $::env(FLOW_DIR) grades.tcl] }
  set settings $flow_settings::grade_flow
} message]} {
  fail "flow settings of grade $grade not read: $message"
} elseif {$corner eq "ss"} {
  set registers {}
  foreach pin [dict get $sinks_of mc_clk] {
    if {[dict get $instance_of $pin] ni $macro_names} {
      lappend registers [dict get $arrival $pin]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  report [format "macro group offsets at ss from the register mean %.1f ps, bar 10 ps" $register_mean]
  report [format "%-8s %-36s %8s %8s %8s %8s" group macro arrival offset target error]
  foreach {group pattern} {window u_window.* store u_gradient_bio.*} {
    if {[env_override_target $group] ne ""} {
      set target [env_override_target $group]
    } else {
      set target [dict get $settings ${group}_clock_offset]
    }
    set members [lsort [lsearch -all -inline -glob $macro_names $pattern]]
    if {![llength $members]} {
      fail "macro group $group has no macro"
      continue
    }
    foreach macro $members {
      set pin $macro/clk
      if {![dict exists $arrival $pin]} {
        fail "macro $macro has no clock arrival"
        continue
      }
      set offset [expr {[dict get $arrival $pin] - $register_mean}]
      set error [expr {$offset - $target}]
      report [format "%-8s %-36s %8.1f %8.1f %8.1f %+8.1f" $group $macro [dict get $arrival $pin] $offset $target $error]
      if {abs($error) > 10.0} {
        fail [format "macro %s arrives %.1f ps from its group's target" $macro $error]
      }
    }
  }
}

# core utilization
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    if {[string match DECAP* [$master getName]]} {
      incr decaps
    }
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
report [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_width $core_height $core_area]
if {$core_area <= 0 || $cell_area <= 0} {
  fail "core area $core_area um2, standard-cell area $cell_area um2: utilization not computed"
} else {
  report [format "standard cells %.1f um2 with %.1f um2 of taps; fill and %d decaps left out" $cell_area $tap_area $decaps]
  report [format "macros %.1f um2 (%d)" $macro_area [llength $macro_names]]
  report [format "core utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

report "clock report: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
set file [open $report_file w]
puts $file [join $lines \n]
close $file
exit [expr {$failures ? 1 : 0}]
