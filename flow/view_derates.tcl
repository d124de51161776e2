# The timing model carries the derates in its check arcs but leaves its delay
# arcs and clock tree paths bare, so they are scaled here by the design's own
# factors: early for the groups with an sdf_cond, late for the others. The top
# level must therefore not derate the block's arcs again.

# global derates of the design; those of named cells (the macros) cannot be scaled in
set derate_sdc [file tempfile derate_sdc_path .sdc]
close $derate_sdc
write_sdc -no_timestamp $derate_sdc_path
set channel [open $derate_sdc_path]
set written_sdc [read $channel]
close $channel
file delete $derate_sdc_path

set derates [dict create cell_delay,early 1.0 cell_delay,late 1.0 net_delay,early 1.0 net_delay,late 1.0]
foreach line [split $written_sdc \n] {
  if {![regexp {^set_timing_derate\s+(.*\S)\s+([0-9.]+)$} $line -> options factor]} continue
  set types {}
  set sense ""
  foreach option $options {
    switch -- $option {
      -early - -late { set sense [string range $option 1 end] }
      -cell_delay - -net_delay - -cell_check { lappend types [string range $option 1 end] }
      default { error "view_derates.tcl: derate '$line' cannot be carried into the view" }
    }
  }
  if {$sense eq ""} {
    error "view_derates.tcl: derate '$line' names no early or late sense"
  }
  if {![llength $types]} {
    set types {cell_delay net_delay}
  }
  foreach type $types {
    dict set derates $type,$sense $factor
  }
}

# Paths mix cells and wires, so one factor a sense only holds where both agree.
foreach sense {early late} {
  set cell_factor [dict get $derates cell_delay,$sense]
  if {$cell_factor != [dict get $derates net_delay,$sense]} {
    error "view_derates.tcl: $sense cell derate $cell_factor differs from the net derate"
  }
  set view_derate($sense) $cell_factor
}

# scaled delay tables
proc scale_quoted {line factor} {
  set scaled ""
  while {[regexp -indices {"([^"]*)"} $line quoted inner]} {
    append scaled [string range $line 0 [lindex $quoted 0]]
    set values [split [string range $line {*}$inner] ,]
    append scaled [join [lmap value $values { format %.3f [expr {$value * $factor}] }] ,] \"
    set line [string range $line [expr {[lindex $quoted 1] + 1}] end]
  }
  append scaled $line
}

set channel [open $view_file]
set lines [split [read $channel] \n]
close $channel

set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall
  three_state_enable three_state_disable}
set output {}
set group {}
set scaled_groups 0
foreach line $lines {
  if {![llength $group]} {
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      if {[regexp {^(\s*comment\s*:\s*)"";$} $line -> head]} {
        set line "${head}\"delay arcs and clock tree paths derated early $view_derate(early), late $view_derate(late)\";"
      }
      lappend output $line
      continue
    }
    set depth 0
  }
  lappend group $line
  incr depth [regexp -all {\{} $line]
  incr depth [expr {-[regexp -all {\}} $line]}]
  if {$depth > 0} continue

  # a whole timing group
  set type combinational
  regexp {timing_type\s*:\s*"?(\w+)} [join $group \n] -> type
  set sense [expr {[regexp {sdf_cond\s*:} [join $group \n]] ? "early" : "late"}]
  if {$type eq "max_clock_tree_path"} {
    set sense late
  } elseif {$type eq "min_clock_tree_path"} {
    set sense early
  } elseif {$type ni $delay_types} {
    lappend output {*}$group
    set group {}
    continue
  }
  set factor $view_derate($sense)
  set table ""
  set in_values 0
  foreach group_line $group {
    if {[regexp {^\s*(\w+)\s*\(} $group_line -> name] && [string match *\{* $group_line]} {
      set table $name
    }
    if {$table in {cell_rise cell_fall} && [regexp {^\s*values\s*\(} $group_line]} {
      set in_values 1
    }
    if {$in_values} {
      set group_line [scale_quoted $group_line $factor]
      if {[string match *)* $group_line]} {
        set in_values 0
      }
    }
    if {[string match *\}* $group_line]} {
      set table ""
    }
    lappend output $group_line
  }
  incr scaled_groups
  set group {}
}
if {[llength $group]} {
  error "view_derates.tcl: $view_file ends inside a timing group"
}
set channel [open $view_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "view derates: $scaled_groups delay groups of $view_file scaled, early $view_derate(early), late $view_derate(late)"
