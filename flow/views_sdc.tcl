# constraints of one mode at one corner, with the mean clock arrival resolved to numbers
# The session has read the project's constraints for the mode, with the tree built and the parasitics read.

set mode $::env(SIGNOFF_MODE)
set corner $::env(VIEW_CORNER)
set sdc_view $view_dir/${top}_${mode}_${corner}.sdc

# mean early and late arrival at the rising-edge registers of each clock
# Macros, clock gates and dividers are left out, as the constraints' own
# mean-arrival procedure leaves them out when it picks its reference register.
set_propagated_clock [all_clocks]
set arrivals [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {![string is double -strict $pin_early] || ![string is double -strict $pin_late] || $pin_late <= 0} {
      error "sdc view: no clock arrival at [get_full_name $pin]"
    }
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr count
  }
  if {$count == 0} {
    error "sdc view: $clock_name reaches no register"
  }
  dict set arrivals $clock_name [list [expr {$early / $count}] [expr {$late / $count}] $count]
}

# replay the constraints in a plain interpreter that writes each command out
# Object queries become their text, the mean-arrival procedure gives the bare clock,
# and every port delay takes the mean arrival of its clock.
set recorder [interp create]
$recorder eval [list set arrivals $arrivals]
$recorder eval [list set ::SIGNOFF_MODE $mode]
$recorder eval {
  set ::SCAN_FREE 0
  set lines {}
  set objects [dict create]
  set output_ports [dict create]
  set bounds {}

  proc query {command arguments} {
    global objects
    if {[llength $arguments] > 1 || [string match -* [lindex $arguments 0]]} {
      error "sdc view: $command $arguments is not replayed"
    }
    set token "@object[dict size $objects]"
    dict set objects $token [list $command [lindex $arguments 0]]
    return $token
  }

  foreach command {get_ports get_clocks get_lib_cells get_pins get_cells all_clocks all_inputs all_outputs} {
    proc $command {args} "query $command \$args"
  }

  proc word {argument} {
    global objects
    if {[dict exists $objects $argument]} {
      lassign [dict get $objects $argument] command pattern
      if {$pattern eq ""} {
        return "\[$command\]"
      }
      return "\[$command {$pattern}\]"
    }
    if {[string is double -strict $argument] || [regexp {^[-\w.]+$} $argument]} {
      return $argument
    }
    return "{$argument}"
  }

  proc emit {command arguments} {
    global lines
    lappend lines [join [concat [list $command] [lmap argument $arguments { word $argument }]] " "]
  }

  foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell \
      set_load set_min_delay set_false_path set_multicycle_path set_max_transition \
      set_max_fanout set_max_capacitance set_input_transition set_disable_timing} {
    proc $command {args} "emit $command \$args"
  }

  # a port delay against the ideal edge: the mean arrival is added to an input's
  # delay and taken from an output's, early for -min and late for -max
  proc port_delay {command sign arguments} {
    global arrivals objects output_ports
    set clock ""
    set value ""
    set sides {}
    set kept {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      switch -- $argument {
        -clock {
          incr index
          set clock [lindex $arguments $index]
        }
        -min -
        -max {
          lappend sides [string range $argument 1 end]
        }
        -reference_pin -
        -network_latency_included -
        -source_latency_included {
          error "sdc view: $command $argument is not replayed"
        }
        default {
          if {$value eq "" && [string is double -strict $argument]} {
            set value $argument
          } else {
            lappend kept $argument
          }
        }
      }
    }
    if {$clock eq "" || $value eq "" || ![dict exists $arrivals $clock]} {
      error "sdc view: $command $arguments has no clock or value"
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    if {$sign < 0} {
      set ports [lindex $kept end]
      if {![dict exists $objects $ports] || [lindex [dict get $objects $ports] 0] ne "get_ports"} {
        error "sdc view: $command $arguments names no ports"
      }
      foreach pattern [lindex [dict get $objects $ports] 1] {
        if {![dict exists $output_ports $clock] || $pattern ni [dict get $output_ports $clock]} {
          dict lappend output_ports $clock $pattern
        }
      }
    }
    lassign [dict get $arrivals $clock] early late
    foreach side $sides {
      set arrival [expr {$side eq "min" ? $early : $late}]
      set delay [format %.1f [expr {$value + $sign * $arrival}]]
      emit $command [concat [list -clock $clock -$side $delay] $kept]
    }
  }
  proc set_input_delay {args} { port_delay set_input_delay 1 $args }
  proc set_output_delay {args} { port_delay set_output_delay -1 $args }

  proc set_max_delay {args} {
    global bounds
    emit set_max_delay $args
    if {"-ignore_clock_latency" in $args} {
      lappend bounds $args
    }
  }

  proc at_mean_arrival {clock} {
    list -clock $clock
  }
  proc mean_clock_arrival {clock {corner ""}} {
    global arrivals
    lassign [dict get $arrivals $clock] early late
    expr {($early + $late) / 2}
  }

  # the mean-arrival procedure is replaced by the numbers above; any other file is replayed
  rename source tcl_source
  proc source {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*proc\s+at_mean_arrival\s} $text]} {
      return
    }
    uplevel #0 [list tcl_source $path]
  }

  # the option's value in a command's arguments, as a {command pattern} pair or empty
  proc option_object {arguments option} {
    global objects
    set at [lsearch -exact $arguments $option]
    if {$at < 0} {
      return ""
    }
    dict get $objects [lindex $arguments $at+1]
  }

  # the clock of an output port name, from the output delays
  proc output_clock {name} {
    global output_ports
    dict for {clock patterns} $output_ports {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
          return $clock
        }
      }
    }
    return ""
  }

  # {options value patterns} of each bound that ignores clock latency, for the
  # output ports of each clock, less that clock's late mean arrival. Ports that
  # another bound from the same start names are left to that one.
  proc output_bounds {} {
    global arrivals bounds output_ports
    set named [dict create]
    foreach arguments $bounds {
      set to [option_object $arguments -to]
      if {[lindex $to 0] eq "get_ports"} {
        dict lappend named [option_object $arguments -from] {*}[lindex $to 1]
      }
    }
    set found {}
    foreach arguments $bounds {
      set from [option_object $arguments -from]
      set to [option_object $arguments -to]
      set targets [dict create]
      switch -- [lindex $to 0] {
        "" {
          set targets $output_ports
        }
        get_clocks -
        all_clocks {
          dict for {clock patterns} $output_ports {
            if {[lindex $to 0] eq "all_clocks" || [string match [lindex $to 1] $clock]} {
              dict set targets $clock $patterns
            }
          }
        }
        get_ports {
          foreach name [lindex $to 1] {
            set clock [output_clock $name]
            if {$clock ne ""} {
              dict lappend targets $clock $name
            }
          }
        }
        all_outputs {
          set targets $output_ports
        }
        default {
          continue
        }
      }
      set value [lindex [lmap argument $arguments { if {[string is double -strict $argument]} { set argument } else continue }] 0]
      set kept [lmap argument $arguments { if {$argument in [list $value -ignore_clock_latency]} continue else { set argument } }]
      set at [lsearch -exact $kept -to]
      if {$at >= 0} {
        set kept [lreplace $kept $at $at+1]
      }
      dict for {clock patterns} $targets {
        if {[lindex $to 0] ne "get_ports" && [dict exists $named $from]} {
          set patterns [lmap pattern $patterns { if {$pattern in [dict get $named $from]} continue else { set pattern } }]
        }
        if {![llength $patterns]} continue
        lassign [dict get $arrivals $clock] early late
        lappend found [list [lmap argument $kept { word $argument }] [format %.1f [expr {$value - $late}]] $patterns]
      }
    }
    return $found
  }
}
$recorder eval [list source $::env(SDC_FILE)]
set lines [$recorder eval {set lines}]
set candidates [$recorder eval {output_bounds}]
interp delete $recorder

# Under -ignore_clock_latency the project's constraints keep the reference
# register's arrival in an input delay but drop it from an output delay, so
# such a bound counts an output's budget from the ideal edge. Because the
# output delays here hold the late mean arrival, each bound is repeated, less
# that arrival, for the output ports that its paths reach.
set output_bound_lines {}
foreach candidate $candidates {
  lassign $candidate words value patterns
  set options [lmap word $words { if {[string match {\[*} $word]} { uplevel #0 [string range $word 1 end-1] } else { set word } }]
  set ends [find_timing_paths {*}$options -to [get_ports $patterns] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set reached [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
  set patterns [lmap pattern $patterns { if {[llength [lsearch -all -inline -glob $reached [string map {[ \\[ ] \\]} $pattern]]]} { set pattern } else continue }]
  if {[llength $patterns]} {
    lappend output_bound_lines "set_max_delay -ignore_clock_latency $value [join $words { }] -to \[get_ports {[join $patterns { }]}\]"
  }
}

# the file, with the arrivals it stands on
set out [open $sdc_view w]
puts $out "# constraints of $top in the $mode mode at the $corner corner, for the delivered layout; times in ps"
puts $out "# generated by flow/views_sdc.tcl from [file tail [file dirname $::env(SDC_FILE)]]/[file tail $::env(SDC_FILE)], which gives the reasons for the exceptions"
puts $out "#"
puts $out "# Port delays count from the ideal clock edge. Each is the port budget plus the mean clock arrival"
puts $out "# at the block's registers at this corner, added for an input and taken off for an output, the"
puts $out "# early arrival for -min and the late one for -max. The arrivals were measured on the routed block"
puts $out "# with its extracted parasitics, the derates and the driving cell below:"
puts $out "#"
puts $out [format "#   %-8s %10s %10s %10s" clock "early ps" "late ps" registers]
dict for {clock_name figures} $arrivals {
  lassign $figures early late count
  puts $out [format "#   %-8s %10.1f %10.1f %10d" $clock_name $early $late $count]
}
puts $out ""
foreach line $lines {
  puts $out $line
}
if {[llength $output_bound_lines]} {
  puts $out ""
  puts $out "# The bounds above that ignore clock latency count an output's budget from the ideal edge. Because"
  puts $out "# the output delays here hold the late mean arrival, these repeat them, less it, for the output ports"
  puts $out "# that their paths reach."
  foreach line $output_bound_lines {
    puts $out $line
  }
}
puts $out ""
puts $out "# the clocks are timed through the block's own tree"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "sdc view: $sdc_view"
dict for {clock_name figures} $arrivals {
  puts [format "sdc view: %s mean arrival early %.1f ps, late %.1f ps, %d registers" $clock_name {*}$figures]
}
