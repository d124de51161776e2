# usage: PLACED_DEF=... PLACED_SPEF=... SDC_FILE=... LIBERTY_VIEW=build/views/banchory_mc_ss.lib REPORT_FILE=...
#   openroad -no_init -exit scripts/liberty_ports.tcl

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
foreach name {PLACED_DEF PLACED_SPEF SDC_FILE LIBERTY_VIEW REPORT_FILE FLOW_HOME} {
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
set view_file $::env(LIBERTY_VIEW)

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
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_[dict get $library_date $group].lib.gz
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $platform/lib/NLDM/fakeram7_64x256.lib

set missing {}
foreach path [concat [list $def_file $spef_file $sdc_file $view_file] $lef_files $liberty_files] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL  missing input [join $missing {, }]"
  exit 1
}

# the view, read as text: its timing groups are looked up here, not timed
set channel [open $view_file]
set view [read $channel]
close $channel
if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $view -> library_name] || ![string match *_ss $library_name]} {
  puts "FAIL  $view_file is not a slow-corner view"
  exit 1
}

# the text between the braces that open at index start
proc braced {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$start + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unbalanced braces from $start"
}

# groups named kind inside text, each as its argument and its body
proc groups {text kind} {
  set found {}
  set index 0
  while {[regexp -indices -start $index "(?:^|\[^A-Za-z_\])${kind}\\s*\\((\[^)\]*)\\)\\s*\\x7b" $text whole argument]} {
    set open [lindex $whole 1]
    set body [braced $text $open]
    lappend found [string trim [string range $text {*}$argument] "\" "] $body
    set index [expr {$open + [string length $body] + 2}]
  }
  return $found
}

set templates [dict create]
foreach {name body} [groups $view lu_table_template] {
  set axes {}
  foreach number {1 2} {
    if {[regexp "variable_$number\\s*:\\s*(\\w+)" $body -> variable] && [regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
      lappend axes $variable [split $values ,]
    }
  }
  dict set templates $name $axes
}

# linear interpolation on one axis, extended past its ends
proc interpolate {axis values point} {
  set count [llength $axis]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $count - 2 && $point > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}
}

# a table's value at the given axis points, named by variable
proc lookup {template body points} {
  global templates
  if {![dict exists $templates $template]} {
    error "template $template not in the view"
  }
  set axes [dict get $templates $template]
  regexp {values\s*\(([^)]*)\)} $body -> text
  set rows [lmap row [regexp -all -inline {"[^"]*"} $text] { split [string trim $row "\""] , }]
  set first [lindex $axes 1]
  set first_point [dict get $points [lindex $axes 0]]
  if {[llength $axes] == 2} {
    return [interpolate $first [lindex $rows 0] $first_point]
  }
  set second [lindex $axes 3]
  set second_point [dict get $points [lindex $axes 2]]
  set column [lmap row $rows { interpolate $second $row $second_point }]
  interpolate $first $column $first_point
}

# the view's worst figure of a port for one timing type, at the given points
proc view_figure {port related type points} {
  global view
  set at [string first "pin(\"$port\")" $view]
  if {$at < 0} {
    error "$port is not in the view"
  }
  set body [braced $view [string first "\{" $view $at]]
  set worst ""
  foreach {argument timing} [groups $body timing] {
    if {![regexp "related_pin\\s*:\\s*\"$related\"" $timing] || ![regexp "timing_type\\s*:\\s*$type\\s*;" $timing]} continue
    # groups with an sdf_cond hold the early times
    if {[string match *sdf_cond* $timing]} continue
    foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
      foreach {template table_body} [groups $timing $table] {
        set value [lookup $template $table_body $points]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
    }
  }
  if {$worst eq ""} {
    error "$port has no $type arc from $related in the view"
  }
  return $worst
}

# slow corner, timed as sign-off times it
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
report "port timing at ss of $def_file against $view_file (ps)"

# The worst setup path through a port that a clock times, as the timer
# prints it, split into its launch and capture halves. Paths that a
# set_max_delay bounds are passed over. The json report gives only four digits.
proc worst_path {direction port} {
  with_output_to_variable text [list report_checks -path_delay max $direction [get_ports $port] \
    -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew} -digits 3]
  set starts [regexp -all -indices -inline {Startpoint:} $text]
  lappend starts [list [string length $text] 0]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set path [string range $text [lindex $starts $index 0] [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]]
    if {![regexp -line {Path Group: (.+)$} $path -> group] || $group eq "path delay"} continue
    set split [string first "data arrival time" $path]
    if {$split < 0 || ![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
      error "unreadable path report for $port"
    }
    return [list [string range $path 0 $split] [string range $path $split end] $slack]
  }
  error "no path through $port that a clock times"
}

# time and slew of a pin in a report, in ps: the first line that ends in its name and kind
proc point {text pin kind} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\w+)\)} $line -> slew delay time name found]
        && $name eq $pin && $found eq $kind} {
      return [list $time $slew]
    }
  }
  error "$pin ($kind) is not on the path"
}

# Input setup as a view defines it: how long before the clock reaches its
# port the data must be at the input. Output: how long after the clock
# reaches its port the data is at the output.
proc figures {port} {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    lassign [worst_path -from $port] launch capture slack
    regexp {Endpoint:[^(]*\([^)]*clocked by (\w+)\)} $launch -> clock
    lassign [point $capture $clock in] clock_time clock_slew
    lassign [point $launch $port in] port_time port_slew
    set figure [expr {$clock_time - $port_time - $slack}]
    set points [dict create related_pin_transition $clock_slew constrained_pin_transition $port_slew]
    set type setup_rising
  } else {
    lassign [worst_path -to $port] launch capture slack
    regexp {Startpoint:[^(]*\([^)]*clocked by (\w+)\)} $launch -> clock
    # the launch half of an output path starts at the clock port
    lassign [point $launch $clock in] clock_time clock_slew
    lassign [point $launch $port out] port_time port_slew
    set figure [expr {$port_time - $clock_time}]
    set points [dict create input_net_transition $clock_slew total_output_net_capacitance $::load_ff]
    set type rising_edge
  }
  list $direction $clock $type $figure $points $slack
}

# the SDC's load, the same on every output
set loads [lsort -unique -real [lmap port [all_outputs] { sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max] }]]
if {[llength $loads] != 1 || [lindex $loads 0] <= 0} {
  fail "outputs carry the loads {$loads} fF, not one load"
}
set load_ff [lindex $loads 0]

# control ports of each interface and the worst bit of each bus
set interfaces {
  command {cmd_valid cmd_ready cmd_data[*]}
  request {ref_req_valid ref_req_ready ref_req_data[*]}
  rows {ref_row_valid ref_row_ready ref_row_data[*]}
  prediction {pred_valid pred_ready pred_sched pred_data[*]}
  apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
}
set chosen {}
foreach {interface patterns} $interfaces {
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      fail "$interface: no port matches $pattern"
      continue
    }
    if {[llength $ports] == 1} {
      lappend chosen $interface [get_name $ports]
      continue
    }
    set worst_port ""
    set worst_slack ""
    foreach port $ports {
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach end [find_timing_paths -path_delay max $direction $port -group_path_count 1 -sort_by_slack] {
        if {[$end is_path_delay]} continue
        if {$worst_slack eq "" || [$end slack] < $worst_slack} {
          set worst_slack [$end slack]
          set worst_port [get_name $port]
        }
        break
      }
    }
    if {$worst_port eq ""} {
      fail "$interface: no bit of $pattern has a constrained path"
    } else {
      lappend chosen $interface $worst_port
    }
  }
}

# sign-off's conditions, then the same ports without derates or uncertainty
set signoff_figures [dict create]
foreach {interface port} $chosen {
  if {[catch { dict set signoff_figures $port [figures $port] } message]} {
    fail "$port: $message"
  }
}
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set bare_figures [dict create]
foreach port [dict keys $signoff_figures] {
  if {[catch { dict set bare_figures $port [lindex [figures $port] 3] } message]} {
    fail "$port without derates: $message"
  }
}

report [format "output load %.1f fF; view looked up at the clock and data slews of the sign-off path" $load_ff]
report "sign-off: SDC derates and uncertainty; bare: neither; slack: the sign-off path's"
report ""
report [format "%-11s %-16s %-3s %-6s %-10s %8s %8s %8s %8s %8s %8s" interface port dir clock figure view sign-off diff bare diff slack]
foreach {interface port} $chosen {
  if {![dict exists $signoff_figures $port] || ![dict exists $bare_figures $port]} continue
  lassign [dict get $signoff_figures $port] direction clock type signoff points slack
  set bare [dict get $bare_figures $port]
  if {[catch { view_figure $port $clock $type $points } view_value]} {
    fail "$port: $view_value"
    continue
  }
  report [format "%-11s %-16s %-3s %-6s %-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $interface $port \
    [expr {$direction eq "input" ? "in" : "out"}] $clock [expr {$direction eq "input" ? "setup" : "clk-to-out"}] \
    $view_value $signoff [expr {$signoff - $view_value}] $bare [expr {$bare - $view_value}] $slack]
}

report ""
report "liberty ports: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
set file [open $report_file w]
puts $file [join $lines \n]
close $file
exit [expr {$failures ? 1 : 0}]
