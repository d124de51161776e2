# usage: PLACED_DEF=... PLACED_SPEF=... SDC_FILE=... REPORT_FILE=... [ACTIVITY_FILE=x.saif|x.vcd ACTIVITY_SCOPE=...]
#   [INSTANCE_FILE=...tsv]
#   openroad -no_init -exit scripts/leakage_breakdown.tcl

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
foreach name {PLACED_DEF PLACED_SPEF SDC_FILE REPORT_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set report_file $::env(REPORT_FILE)
file delete -force $report_file
set def_file $::env(PLACED_DEF)
set spef_file $::env(PLACED_SPEF)
set sdc_file $::env(SDC_FILE)
set activity_file [expr {[info exists ::env(ACTIVITY_FILE)] ? $::env(ACTIVITY_FILE) : ""}]
set activity_scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : ""}]

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_64x256.lef

set library_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_[dict get $library_date $group].lib.gz
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend liberty_files $platform/lib/NLDM/fakeram7_64x256.lib

set missing {}
foreach path [concat [list $def_file $spef_file $sdc_file] $lef_files $liberty_files] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {$activity_file ne "" && ![file readable $activity_file]} {
  lappend missing $activity_file
}
if {[llength $missing]} {
  puts "FAIL  missing input [join $missing {, }]"
  exit 1
}

# typical corner alone, as the power check takes it
set SIGNOFF_MODE func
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
report "leakage at tt of $def_file"

# activity sets the state probabilities that weigh each cell's leakage states
if {$activity_file eq ""} {
  report "activity: the timer's default, no workload file given"
} elseif {[catch {
  if {[string match *.saif* $activity_file]} {
    read_saif -scope $activity_scope $activity_file
  } else {
    read_vcd -scope $activity_scope $activity_file
  }
  with_output_to_variable annotation { report_activity_annotation }
  report "activity: $activity_file, scope $activity_scope"
  foreach line [split [string trim $annotation] "\n"] {
    report "  $line"
  }
} message]} {
  fail "activity from $activity_file not read: $message"
}

# classes
set block [ord::get_db_block]
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}

set classes {sequential clock combinational macro physical}
set flavors {R L SL none}
set leakage [dict create]
set count [dict create]
foreach class $classes {
  foreach flavor $flavors {
    dict set leakage $class $flavor 0.0
    dict set count $class $flavor 0
  }
}

# Per-instance leakage, summed by class and flavour. A cell is a clock cell
# when one of its outputs is on a clock network, which takes in the clock
# gates; fill, taps and decaps are physical.
set scene [sta::cmd_scene]
set total 0.0
set unread {}
set unmodelled [dict create]
set instance_file [expr {[info exists ::env(INSTANCE_FILE)] ? $::env(INSTANCE_FILE) : ""}]
if {$instance_file ne ""} {
  set instances [open $instance_file w]
  puts $instances "instance\tcell\tclass\tleakage_w"
}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  set flavor none
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set class physical
  } elseif {[dict exists $sequential [get_full_name $cell]]} {
    set class sequential
  } else {
    set class combinational
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
        set class clock
        break
      }
    }
  }
  if {[$cell liberty_cell] eq "NULL"} {
    if {$class ne "physical"} {
      lappend unread [get_full_name $cell]
      continue
    }
    dict incr unmodelled $master_name
  }
  set power [sta::instance_power $cell $scene]
  if {[llength $power] != 4} {
    lappend unread [get_full_name $cell]
    continue
  }
  set cell_leakage [lindex $power 2]
  if {$instance_file ne ""} {
    puts $instances "[get_full_name $cell]\t$master_name\t$class\t$cell_leakage"
  }
  dict set leakage $class $flavor [expr {[dict get $leakage $class $flavor] + $cell_leakage}]
  dict set count $class $flavor [expr {[dict get $count $class $flavor] + 1}]
  set total [expr {$total + $cell_leakage}]
}
if {$instance_file ne ""} {
  close $instances
}
if {[llength $unread]} {
  fail "[llength $unread] logic instances without a Liberty model or a power figure ([lrange $unread 0 4])"
}
foreach class {sequential clock combinational macro} {
  set cells [tcl::mathop::+ {*}[dict values [dict get $count $class]]]
  if {$cells == 0} {
    fail "no $class cells found"
  }
}

# the sum must be the design's own figure
with_output_to_variable design_text { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $design_text -> design_leakage]} {
  fail "design leakage not reported"
} elseif {$design_leakage <= 0 || abs($total - $design_leakage) > 1e-3 * $design_leakage} {
  fail [format "instances sum to %.4f mW, the design to %.4f mW" [expr {$total * 1e3}] [expr {$design_leakage * 1e3}]]
}

# tables in mW and cells
set labels {sequential sequential clock "clock buffers, gates" combinational combinational macro macros physical "taps, fill, decap"}
proc row {label values} {
  format "%-22s %s" $label [join $values " "]
}
report ""
report [format "leakage at tt, mW; total %.4f mW" [expr {$total * 1e3}]]
report [row class [lmap heading {RVT LVT SLVT none total share} { format %9s $heading }]]
set flavor_total [dict create R 0.0 L 0.0 SL 0.0 none 0.0]
foreach {class label} $labels {
  set values {}
  set class_total 0.0
  foreach flavor $flavors {
    set value [dict get $leakage $class $flavor]
    lappend values [format %9.5f [expr {$value * 1e3}]]
    set class_total [expr {$class_total + $value}]
    dict set flavor_total $flavor [expr {[dict get $flavor_total $flavor] + $value}]
  }
  lappend values [format %9.5f [expr {$class_total * 1e3}]] [format %8.1f%% [expr {$total > 0 ? 100.0 * $class_total / $total : 0.0}]]
  report [row $label $values]
}
set values [lmap flavor $flavors { format %9.5f [expr {[dict get $flavor_total $flavor] * 1e3}] }]
lappend values [format %9.5f [expr {$total * 1e3}]] [format %8.1f%% 100.0]
report [row total $values]
set values [lmap flavor $flavors { format %8.1f%% [expr {$total > 0 ? 100.0 * [dict get $flavor_total $flavor] / $total : 0.0}] }]
report [row share $values]

if {[dict size $unmodelled]} {
  set kinds [lsort -unique [lmap name [dict keys $unmodelled] { regsub {x?[0-9p]*_ASAP7_75t_(R|L|SL)$} $name "" }]]
  report "[tcl::mathop::+ {*}[dict values $unmodelled]] taps, fill and decap cells ([join $kinds {, }]) have no Liberty model, so their leakage is not counted"
}

report ""
report "cells"
report [row class [lmap heading {RVT LVT SLVT none total} { format %9s $heading }]]
foreach {class label} $labels {
  set values [lmap flavor $flavors { format %9d [dict get $count $class $flavor] }]
  lappend values [format %9d [tcl::mathop::+ {*}[dict values [dict get $count $class]]]]
  report [row $label $values]
}

report ""
report "leakage breakdown: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
set file [open $report_file w]
puts $file [join $lines \n]
close $file
exit [expr {$failures ? 1 : 0}]
