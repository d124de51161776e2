set tolerance 2.0
set lines {}
set failures 0

proc report {text} {
  global lines
  puts $text
  lappend lines $text
}

proc fail {text} {
  global failures
  report "FAIL $text"
  incr failures
}

proc stop {text} {
  puts "FAIL $text"
  puts "view ports: FAIL, the check could not run"
  exit 1
}

# inputs
foreach name {PLACED_DEF PLACED_SPEF SDC_FILE VIEW_LIBERTY MC_GRADE REPORT_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set def_file $::env(PLACED_DEF)
set spef_file $::env(PLACED_SPEF)
set sdc_file $::env(SDC_FILE)
set view_file $::env(VIEW_LIBERTY)
set report_file $::env(REPORT_FILE)
file delete -force $report_file
set platform $::env(PLATFORM_DIR)
foreach path [list $def_file $spef_file $sdc_file $view_file] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}

# view
# Liberty text as tokens: quoted strings, punctuation and words, without
# comments and line continuations.
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\r?\n} $text " " text
  regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text
}

proc numbers {text} {
  lmap item [split $text ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      error "'$item' is not a number"
    }
    expr {double($item)}
  }
}

# templates: name -> {variable_N and index_N}; pins: name -> {direction,
# capacitance, groups}; each group holds its attributes and its tables, each
# table its template, its own index_N and its values
proc read_view {path} {
  global templates pins library_name time_unit
  set channel [open $path]
  set tokens [liberty_tokens [read $channel]]
  close $channel
  set count [llength $tokens]
  set stack {}
  set index 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "\}"} {
      if {![llength $stack]} {
        error "unbalanced braces at token $index"
      }
      switch -- [lindex $stack end] {
        lu_table_template { dict set templates $template $body }
        pin { dict set pins $pin $pin_body }
        timing { dict lappend pin_body groups $group }
        table { dict set group tables $table_name $table }
      }
      set stack [lrange $stack 0 end-1]
      incr index
      continue
    }
    set next [lindex $tokens [expr {$index + 1}]]
    set context [lindex $stack end]
    if {$next eq ":"} {
      set value [string trim [lindex $tokens [expr {$index + 2}]] \"]
      switch -- $context {
        library { if {$token eq "time_unit"} { set time_unit $value } }
        lu_table_template { dict set body $token $value }
        pin { if {$token in {direction capacitance}} { dict set pin_body $token $value } }
        timing { dict set group $token $value }
      }
      incr index 3
      if {[lindex $tokens $index] eq ";"} {
        incr index
      }
      continue
    }
    if {$next ne "("} {
      error "unexpected token '$token' at $index"
    }
    set arguments {}
    set at [expr {$index + 2}]
    while {[lindex $tokens $at] ne ")"} {
      if {$at >= $count} {
        error "unclosed argument list of $token"
      }
      if {[lindex $tokens $at] ne ","} {
        lappend arguments [string trim [lindex $tokens $at] \"]
      }
      incr at
    }
    incr at
    if {[lindex $tokens $at] eq "\{"} {
      switch -- $token {
        library {
          set library_name [lindex $arguments 0]
          lappend stack library
        }
        lu_table_template {
          set template [lindex $arguments 0]
          set body {}
          lappend stack lu_table_template
        }
        pin {
          set pin [lindex $arguments 0]
          set pin_body [dict create direction "" capacitance 0 groups {}]
          lappend stack pin
        }
        timing {
          set group [dict create tables {}]
          lappend stack timing
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          set table_name $token
          set table [dict create template [lindex $arguments 0]]
          lappend stack table
        }
        default {
          lappend stack $token
        }
      }
      set index [expr {$at + 1}]
      continue
    }
    # complex attribute
    if {$context eq "lu_table_template" && [string match index_* $token]} {
      dict set body $token [lindex $arguments 0]
    } elseif {$context eq "table"} {
      if {$token eq "values"} {
        dict set table values $arguments
      } elseif {[string match index_* $token]} {
        dict set table $token [lindex $arguments 0]
      }
    } elseif {$context eq "timing" && $token eq "sdf_cond"} {
      dict set group sdf_cond [lindex $arguments 0]
    }
    set index $at
    if {[lindex $tokens $index] eq ";"} {
      incr index
    }
  }
  if {[llength $stack]} {
    error "unbalanced braces at the end"
  }
}

# A table as {variable index ...} and its values, checked against its size.
proc table_grid {table} {
  global templates
  set template [dict get $table template]
  set axes {}
  if {$template ne "scalar"} {
    if {![dict exists $templates $template]} {
      error "template $template is not in the view"
    }
    set body [dict get $templates $template]
    foreach number {1 2 3} {
      if {![dict exists $body variable_$number]} continue
      if {[dict exists $table index_$number]} {
        set axis [numbers [dict get $table index_$number]]
      } elseif {[dict exists $body index_$number]} {
        set axis [numbers [dict get $body index_$number]]
      } else {
        error "template $template has no index_$number"
      }
      lappend axes [dict get $body variable_$number] $axis
    }
  }
  set values {}
  foreach row [dict get $table values] {
    lappend values {*}[numbers $row]
  }
  set size 1
  foreach {variable axis} $axes {
    set size [expr {$size * [llength $axis]}]
  }
  if {[llength $values] != $size} {
    error "[llength $values] values for $size points"
  }
  list $axes $values
}

set templates [dict create]
set pins [dict create]
set library_name ""
set time_unit ""
if {[catch { read_view $view_file } message]} {
  stop "$view_file cannot be parsed: $message"
}
if {![regexp {_(ss|ff)$} $library_name -> corner]} {
  stop "$view_file is library '$library_name', not a view of the SS or FF corner"
}
if {$time_unit ne "1ps"} {
  stop "$view_file gives times in '$time_unit', not 1ps"
}

# Arcs compared at this corner, by {pin kind related edge}: setup, late
# clock to output and late combinational delay at SS, hold and the early
# delays at FF. Early delays stand in the groups with an sdf_cond. Each arc
# keeps a list of {variable index ...} and values; groups of one arc on one
# grid are joined as a timer joins them.
set check_type [expr {$corner eq "ss" ? "setup_rising" : "hold_rising"}]
set delay_join [expr {$corner eq "ss" ? "max" : "min"}]
set edge_of {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall}
set arcs [dict create]
dict for {pin body} $pins {
  foreach group [dict get $body groups] {
    set type [expr {[dict exists $group timing_type] ? [dict get $group timing_type] : "combinational"}]
    set early [dict exists $group sdf_cond]
    if {$type in {setup_falling hold_falling falling_edge}} {
      fail "$pin: $type arc, which this check does not time"
      continue
    }
    if {$type eq $check_type} {
      set kind check
      set join max
    } elseif {$type in {rising_edge combinational} && $early == ($corner eq "ff")} {
      set kind [expr {$type eq "rising_edge" ? "clock" : "combinational"}]
      set join $delay_join
    } else {
      continue
    }
    if {![dict exists $group related_pin]} {
      fail "$pin: $type arc without a related pin"
      continue
    }
    set related [dict get $group related_pin]
    dict for {table_name table} [dict get $group tables] {
      if {[catch { table_grid $table } grid]} {
        fail "$pin: $table_name table from $related cannot be read: $grid"
        continue
      }
      lassign $grid axes values
      set key [list $pin $kind $related [dict get $edge_of $table_name]]
      if {[dict exists $arcs $key]} {
        lassign [dict get $arcs $key] known_axes known_values
        if {$known_axes ne $axes} {
          fail "$pin: two $table_name groups from $related on different grids"
          continue
        }
        set values [lmap old $known_values new $values { expr "$join\($old, $new)" }]
      }
      dict set arcs $key [list $axes $values]
    }
  }
}

# index values of one axis over the arcs that match kind, pin and related pin
proc axis_values {variable kind {pin *} {related *}} {
  global arcs
  set found {}
  dict for {key grid} $arcs {
    lassign $key arc_pin arc_kind arc_related
    if {$arc_kind ne $kind || ($pin ne "*" && $arc_pin ne $pin) || ($related ne "*" && $arc_related ne $related)} continue
    foreach {axis values} [lindex $grid 0] {
      if {$axis eq $variable} {
        lappend found {*}$values
      }
    }
  }
  lsort -real -unique $found
}

proc pin_capacitance {name} {
  global pins
  dict get $pins $name capacitance
}

# flat design at the view's corner, with the constraints it was written from
set tag [string toupper $corner]
set library_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
# Port budgets are replaced below, so the constraints are read as before the
# clock tree, where they name the clock alone and no reference pin.
set SIGNOFF_MODE func
set SCAN_FREE 0
set MC_GRADE $::env(MC_GRADE)
set clock_tree_built 0
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_date $group].lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_def $def_file
  read_spef $spef_file
  read_sdc $sdc_file
} message]} {
  stop "inputs not read: $message"
}
set started [clock milliseconds]
file mkdir [file dirname $report_file]

if {[llength [all_registers -fall_clock [all_clocks]]] || [llength [all_registers -level_sensitive]]} {
  stop "the design has falling-edge registers or latches, whose checks this check does not time"
}

# the constraints as the timer holds them
proc written_sdc {} {
  global report_file
  set path [file rootname $report_file].sdc
  write_sdc -no_timestamp $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  regsub -all {\\\n\s*} $text " " text
  split $text \n
}

# constrained port bits and the clocks of their delays
set port_by_name [dict create]
foreach port [get_ports *] {
  dict set port_by_name [get_full_name $port] $port
}
set clock_ports [dict create]
set period [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
  dict set period [get_name $clock] [get_property $clock period]
}
set delay_clocks [dict create input {} output {}]
set port_setup_exceptions {}
set port_hold_exceptions {}
foreach line [written_sdc] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\](.*)$} $line -> direction clock rest]} {
    if {[string match *-reference_pin* $rest]} {
      stop "a port delay with a reference pin, which this check cannot replace: $line"
    }
    foreach {whole names} [regexp -all -inline {get_ports \{([^\}]*)\}} $rest] {
      foreach name $names {
        if {![dict exists $delay_clocks $direction $name] || $clock ni [dict get $delay_clocks $direction $name]} {
          dict lappend delay_clocks $direction $name $clock
        }
      }
    }
  } elseif {[regexp {^set_max_delay (.*-from \[(?:list \[)?get_ports .*) \S+\s*$} $line -> rest]} {
    regsub -- {-ignore_clock_latency\s*} $rest "" rest
    lappend port_setup_exceptions $rest
  } elseif {[regexp {^set_false_path -hold (.*-from \[(?:list \[)?get_ports .*)$} $line -> rest]} {
    lappend port_hold_exceptions $rest
  }
}
set input_delays [dict get $delay_clocks input]
set output_delays [dict get $delay_clocks output]
foreach name [dict keys $clock_ports] {
  dict unset input_delays $name
}
if {![dict size $input_delays] || ![dict size $output_delays]} {
  stop "no port delays in $sdc_file"
}

# Flat conditions: the view's own, so no clock uncertainty (the top level
# applies its own), no port budgets, and each clock alone. The crossings
# between clocks are bounded paths, not checks, and a view has no arc for
# them. A Liberty arc cannot carry a path exception, so the bounds that
# start at ports are taken off and their paths timed as plain checks.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach clock [dict keys $period] {
  unset_input_delay -clock [get_clocks $clock] [all_inputs]
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
  foreach other [dict keys $period] {
    if {$other ne $clock} {
      set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    }
  }
}
foreach exception $port_setup_exceptions {
  if {[catch { uplevel #0 "unset_path_exceptions -setup $exception" } message]} {
    stop "exception '$exception' not taken off: $message"
  }
}
foreach line [written_sdc] {
  if {[regexp {^set_(input|output)_delay } $line] || [regexp {^set_max_delay\s.*get_ports} $line]} {
    stop "constraint not taken off: $line"
  }
}
foreach port [all_outputs] {
  set_load 0 $port
}

# slack of a port at one edge, empty where no path ends or starts there
proc port_slack {name min_max edge} {
  global port_by_name
  set slack [get_property [dict get $port_by_name $name] slack_${min_max}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc set_clock_slews {round axes} {
  global clock_ports port_by_name
  set slews [dict create]
  dict for {clock axis} $axes {
    set slew [lindex $axis [expr {min($round, [llength $axis] - 1)}]]
    dict set slews $clock $slew
    dict for {port_name port_clock} $clock_ports {
      if {$port_clock eq $clock} {
        set_input_transition $slew [dict get $port_by_name $port_name]
      }
    }
  }
  return $slews
}

# flat(pin,kind,related,edge,slew,other) in ps, empty where flat timing has no path
array set flat {}
set min_max [expr {$corner eq "ss" ? "max" : "min"}]

# input checks
# Each input takes an input delay of 0 from one clock of its arcs at a time.
# The worst slack of its paths then gives the check: setup is the period less
# the slack, hold the negated slack.
set input_clocks [dict create]
set choices 0
dict for {name clocks} $input_delays {
  set arc_clocks [lsort -unique [lmap key [dict keys $arcs] {
    if {[lindex $key 0] ne $name || [lindex $key 1] ne "check"} continue
    lindex $key 2
  }]]
  dict set input_clocks $name [expr {[llength $arc_clocks] ? $arc_clocks : $clocks}]
  set choices [expr {max($choices, [llength [dict get $input_clocks $name]])}]
}
set check_slews [dict create]
set rounds 1
foreach clock [dict keys $period] {
  set axis [axis_values related_pin_transition check * $clock]
  dict set check_slews $clock [expr {[llength $axis] ? $axis : {0.0}}]
  set rounds [expr {max($rounds, [llength [dict get $check_slews $clock]])}]
}
set data_slews [dict create]
set data_rounds 1
foreach name [dict keys $input_delays] {
  set axis [axis_values constrained_pin_transition check $name]
  dict set data_slews $name [expr {[llength $axis] ? $axis : {0.0}}]
  set data_rounds [expr {max($data_rounds, [llength [dict get $data_slews $name]])}]
}

for {set choice 0} {$choice < $choices} {incr choice} {
  set timed {}
  dict for {name clocks} $input_clocks {
    if {$choice >= [llength $clocks]} continue
    set clock [lindex $clocks $choice]
    set_input_delay 0 -clock [get_clocks $clock] [dict get $port_by_name $name]
    lappend timed $name $clock
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set slews [set_clock_slews $round $check_slews]
    for {set point 0} {$point < $data_rounds} {incr point} {
      foreach {name clock} $timed {
        set axis [dict get $data_slews $name]
        if {$point < [llength $axis]} {
          set_input_transition [lindex $axis $point] [dict get $port_by_name $name]
        }
      }
      foreach {name clock} $timed {
        set axis [dict get $data_slews $name]
        if {$point >= [llength $axis] || $round >= [llength [dict get $check_slews $clock]]} continue
        foreach edge {rise fall} {
          set slack [port_slack $name $min_max $edge]
          if {$slack eq ""} {
            set figure ""
          } elseif {$min_max eq "max"} {
            set figure [expr {[dict get $period $clock] - $slack}]
          } else {
            set figure [expr {-$slack}]
          }
          set flat($name,check,$clock,$edge,[dict get $slews $clock],[lindex $axis $point]) $figure
        }
      }
    }
  }
  foreach {name clock} $timed {
    unset_input_delay -clock [get_clocks $clock] [dict get $port_by_name $name]
  }
}
set input_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# clock to output and combinational delays
# Each output takes an output delay of 0 from the clock of its arcs, and the
# load that makes its net's total the view's index value, which counts the
# pin's own capacitance. Clock to output is the period less the late slack,
# or the early slack, with no input delays, so that only registers launch.
# The combinational arcs are read from the paths of their input alone.
set output_clocks [dict create]
dict for {name clocks} $output_delays {
  set arc_clocks [lsort -unique [lmap key [dict keys $arcs] {
    if {[lindex $key 0] ne $name || [lindex $key 1] ne "clock"} continue
    lindex $key 2
  }]]
  if {[llength $arc_clocks] > 1} {
    fail "$name: clock to output from [join $arc_clocks {, }], which this check does not time apart"
    continue
  }
  set clock [expr {[llength $arc_clocks] ? [lindex $arc_clocks 0] : [lindex $clocks 0]}]
  dict set output_clocks $name $clock
  set_output_delay 0 -clock [get_clocks $clock] [dict get $port_by_name $name]
}
set loads [dict create]
set load_rounds 1
dict for {name clock} $output_clocks {
  set axis [lsort -real -unique [concat [axis_values total_output_net_capacitance clock $name] \
    [axis_values total_output_net_capacitance combinational $name]]]
  dict set loads $name [expr {[llength $axis] ? $axis : [list [pin_capacitance $name]]}]
  set load_rounds [expr {max($load_rounds, [llength [dict get $loads $name]])}]
}
set output_slews [dict create]
set rounds 1
foreach clock [dict keys $period] {
  set axis [axis_values input_net_transition clock * $clock]
  dict set output_slews $clock [expr {[llength $axis] ? $axis : {0.0}}]
  set rounds [expr {max($rounds, [llength [dict get $output_slews $clock]])}]
}
set combinational [dict create]
foreach key [dict keys $arcs] {
  lassign $key name kind related
  if {$kind ne "combinational"} continue
  if {![dict exists $input_delays $related] || ![dict exists $output_clocks $name]} {
    fail "$name: combinational arc from $related, which is no constrained input"
    continue
  }
  dict set combinational $name,$related [list $name $related]
}
set through_slews [dict create]
set through_rounds 0
foreach related [lsort -unique [lmap pair [dict values $combinational] { lindex $pair 1 }]] {
  dict set through_slews $related [axis_values input_net_transition combinational * $related]
  set through_rounds [expr {max($through_rounds, [llength [dict get $through_slews $related]])}]
}

proc path_arrival {from to edge min_max} {
  set arrival ""
  foreach end [find_timing_paths -from $from -${edge}_to $to -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
  }
  return $arrival
}

# Hold cuts at ports remain for the input checks, which the view leaves out
# as well, but delays are no checks, and the view has early delays from
# those ports.
foreach exception $port_hold_exceptions {
  if {[catch { uplevel #0 "unset_path_exceptions -hold $exception" } message]} {
    stop "exception '$exception' not taken off: $message"
  }
}
foreach line [written_sdc] {
  if {[regexp {^set_false_path\s.*get_ports} $line]} {
    stop "constraint not taken off: $line"
  }
}

set below_pin 0
set started [clock milliseconds]
for {set point 0} {$point < $load_rounds} {incr point} {
  set point_loads [dict create]
  dict for {name axis} $loads {
    if {$point >= [llength $axis]} continue
    set load [lindex $axis $point]
    set external [expr {$load - [pin_capacitance $name]}]
    if {$external < -1e-4} {
      incr below_pin
      continue
    }
    set_load [expr {max(0.0, $external)}] [dict get $port_by_name $name]
    dict set point_loads $name $load
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set slews [set_clock_slews $round $output_slews]
    dict for {name clock} $output_clocks {
      if {![dict exists $point_loads $name] || $round >= [llength [dict get $output_slews $clock]]} continue
      foreach edge {rise fall} {
        set slack [port_slack $name $min_max $edge]
        if {$slack eq ""} {
          set figure ""
        } elseif {$min_max eq "max"} {
          set figure [expr {[dict get $period $clock] - $slack}]
        } else {
          set figure $slack
        }
        set flat($name,clock,$clock,$edge,[dict get $slews $clock],[dict get $point_loads $name]) $figure
      }
    }
  }
  dict for {related axis} $through_slews {
    set_input_delay 0 -clock [get_clocks [lindex [dict get $input_delays $related] 0]] [dict get $port_by_name $related]
  }
  for {set round 0} {$round < $through_rounds} {incr round} {
    dict for {related axis} $through_slews {
      if {$round < [llength $axis]} {
        set_input_transition [lindex $axis $round] [dict get $port_by_name $related]
      }
    }
    foreach pair [dict values $combinational] {
      lassign $pair name related
      set axis [dict get $through_slews $related]
      if {$round >= [llength $axis] || ![dict exists $point_loads $name]} continue
      foreach edge {rise fall} {
        set flat($name,combinational,$related,$edge,[lindex $axis $round],[dict get $point_loads $name]) \
          [path_arrival [dict get $port_by_name $related] [dict get $port_by_name $name] $edge $min_max]
      }
    }
  }
  dict for {related axis} $through_slews {
    unset_input_delay -clock [get_clocks [lindex [dict get $input_delays $related] 0]] [dict get $port_by_name $related]
  }
}
set output_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# The figures from port slacks must agree with the timer's own paths.
dict for {name clock} $output_clocks {
  set slack [port_slack $name $min_max rise]
  if {$slack eq ""} continue
  set figure [expr {$min_max eq "max" ? [dict get $period $clock] - $slack : $slack}]
  set arrival [path_arrival [get_clocks $clock] [dict get $port_by_name $name] rise $min_max]
  if {$arrival eq "" || abs($arrival - $figure) > 0.01} {
    fail "$name: clock to output from its slack ($figure) differs from its path ($arrival)"
  }
  break
}

# comparison
# A view is optimistic where it gives a shorter delay or a smaller setup at
# SS, or a longer early delay or a smaller hold at FF, than flat timing.
proc optimism {kind difference} {
  global corner
  expr {$corner eq "ff" && $kind ne "check" ? $difference : -$difference}
}

proc short_name {variable} {
  switch -- $variable {
    related_pin_transition - input_net_transition { return slew }
    constrained_pin_transition { return data }
    total_output_net_capacitance { return load }
    default { return $variable }
  }
}

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name "" group
  return $group
}

set kind_name [dict create check [expr {$corner eq "ss" ? "setup" : "hold"}] clock clk-to-out combinational comb]
foreach pin [lsort -unique [lmap key [dict keys $arcs] { lindex $key 0 }]] {
  if {![dict exists $input_delays $pin] && ![dict exists $output_delays $pin]} {
    fail "$pin: the view has arcs at a port that the constraints leave without a delay"
  }
}
set rows {}
set groups [dict create]
set compared_bits {}
foreach direction {input output} {
  foreach name [lsort -dictionary [dict keys [set ${direction}_delays]]] {
    set group [port_group $name]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create group_bits 0 group_points 0 group_failed 0 group_worst "" group_margin "" group_unchecked {}]
    }
    set kinds [expr {$direction eq "input" ? "check" : "clock combinational"}]
    set keys [lmap key [dict keys $arcs] {
      if {[lindex $key 0] ne $name || [lindex $key 1] ni $kinds} continue
      set key
    }]
    if {![llength $keys]} {
      # a bit without an arc must have no path in flat timing either
      set has_path 0
      foreach {flat_key figure} [array get flat $name,*] {
        if {$figure ne ""} {
          set has_path 1
        }
      }
      set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
      if {$has_path} {
        fail "$name: flat timing has a [dict get $kind_name [lindex $kinds 0]] path but the view has no arc"
      } else {
        dict with groups $group {
          lappend group_unchecked "$name ([expr {$connected ? "no path" : "unconnected"}])"
        }
      }
      continue
    }
    dict with groups $group {
      incr group_bits
    }
    lappend compared_bits $name
    foreach key [lsort $keys] {
      lassign $key pin kind related edge
      lassign [dict get $arcs $key] axes values
      set slew_axis {0.0}
      set other_axis [list [expr {$kind eq "check" ? 0.0 : [pin_capacitance $name]}]]
      set order {}
      foreach {variable axis} $axes {
        switch -- $variable {
          related_pin_transition - input_net_transition { set slew_axis $axis; lappend order slew }
          constrained_pin_transition - total_output_net_capacitance { set other_axis $axis; lappend order other }
          default {
            fail "$name: [dict get $kind_name $kind] table from $related has the axis $variable, which this check does not time"
            set order ""
            break
          }
        }
      }
      if {$order eq ""} continue
      set table_worst ""
      set table_row ""
      set failing 0
      set missing 0
      set index 0
      foreach first [lindex $axes 1] {
        foreach second [expr {[llength $axes] > 2 ? [lindex $axes 3] : {{}}}] {
          set value [lindex $values $index]
          incr index
          set coordinates [dict create [lindex $order 0] $first]
          if {$second ne ""} {
            dict set coordinates [lindex $order 1] $second
          }
          set slew [expr {[dict exists $coordinates slew] ? [dict get $coordinates slew] : [lindex $slew_axis 0]}]
          set other [expr {[dict exists $coordinates other] ? [dict get $coordinates other] : [lindex $other_axis 0]}]
          set flat_key "$name,$kind,$related,$edge,$slew,$other"
          if {![info exists flat($flat_key)]} {
            if {$kind ne "check" && $other < [pin_capacitance $name] - 1e-4} continue
            fail "$name: no flat figure for [dict get $kind_name $kind] from $related, $edge, slew $slew, [expr {$kind eq "check" ? "data" : "load"}] $other"
            incr missing
            continue
          }
          set flat_value $flat($flat_key)
          if {$flat_value eq ""} {
            incr missing
            continue
          }
          set difference [expr {$value - $flat_value}]
          set amount [optimism $kind $difference]
          dict with groups $group {
            incr group_points
          }
          set row [format "%-18s %-10s %-7s %-4s %7.2f %8.3f %9.2f %9.2f %8.2f" $name [dict get $kind_name $kind] \
            $related $edge $slew $other $value $flat_value $difference]
          if {$amount > $tolerance} {
            incr failing
          }
          dict with groups $group {
            if {$group_margin eq "" || -$amount > $group_margin} {
              set group_margin [expr {-$amount}]
            }
          }
          if {$table_worst eq "" || $amount > $table_worst} {
            set table_worst $amount
            set table_row $row
          }
        }
      }
      if {$missing} {
        fail "$name: [dict get $kind_name $kind] from $related, $edge: flat timing has no path at $missing of [llength $values] points"
      }
      if {$table_row eq ""} continue
      lappend rows [list $table_worst $table_row]
      if {$failing} {
        fail "$name: [dict get $kind_name $kind] from $related, $edge, optimistic by up to [format %.2f $table_worst] ps at $failing of [llength $values] points"
        dict with groups $group {
          incr group_failed
        }
      }
      dict with groups $group {
        if {$group_worst eq "" || $table_worst > $group_worst} {
          set group_worst $table_worst
        }
      }
    }
  }
}

report ""
report "view ports at $tag: $view_file"
report "flat timing: $def_file, $spef_file, [file tail $sdc_file] without uncertainty, port budgets or crossings"
report "figures in ps at the view's index points; optimism is the most the view is better than flat timing (bar $tolerance ps), pessimism the most it is worse; failed counts the arcs (one edge of one table) beyond the bar"
report ""
report [format "%-18s %5s %7s %7s %9s %9s  %s" group bits points failed optimism pessimism "bits without arcs"]
dict for {group summary} [lsort -stride 2 -dictionary $groups] {
  dict with summary {
    set unchecked_text [expr {[llength $group_unchecked] > 4 ? "[llength $group_unchecked]: [join [lrange $group_unchecked 0 3] {, }], ..." : [join $group_unchecked {, }]}]
    set figures [lmap figure [list $group_worst $group_margin] {
      if {$figure eq ""} { string cat - } else { format %.2f $figure }
    }]
    report [format "%-18s %5d %7d %7d %9s %9s  %s" $group $group_bits $group_points $group_failed {*}$figures $unchecked_text]
  }
}
report ""
report "worst rows: each arc's least favourable point, diff = view - flat"
report [format "%-18s %-10s %-7s %-4s %7s %8s %9s %9s %8s" port arc from edge slew data/load view flat diff]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
  report [lindex $row 1]
}
report ""
if {$below_pin} {
  report "load index points below a pin's own capacitance, which no top level can reach, not timed: $below_pin"
}
report [format "flat timing: inputs %.1f s, outputs %.1f s" $input_seconds $output_seconds]
set worst_overall [expr {[llength $rows] ? [lindex [lsort -real -decreasing -index 0 $rows] 0 0] : 0}]
set summary [format "view ports: %s at %s, %d port bits, %d arcs, most optimistic %.2f ps" \
  [expr {$failures ? "FAIL ($failures failures)" : "PASS"}] $tag [llength $compared_bits] [llength $rows] $worst_overall]
if {![llength $compared_bits]} {
  set failures 1
  set summary "view ports: FAIL at $tag, no port bit compared"
}
report $summary
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {$failures ? 1 : 0}]
