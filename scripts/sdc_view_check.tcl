# usage: PLACED_DEF=... PLACED_SPEF=... CORNER=ss|tt|ff MODE=func|shift SDC_FILE=... SLACK_FILE=... [REFERENCE=...]
#   openroad -no_init -exit scripts/sdc_view_check.tcl

# The project's constraints time a port against one register's clock path, less the pessimism of the
# part it shares with the register at the other end; the files checked here use the mean arrival.
# A few picoseconds apart is expected, and a wrong arrival or exception is tens of picoseconds off.
set tolerance 10.0

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# inputs
foreach name {PLACED_DEF PLACED_SPEF CORNER MODE SDC_FILE SLACK_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {ss tt ff} || $mode ni {func shift}} {
  puts "FAIL  corner $corner or mode $mode is not known"
  exit 1
}
set def_file $::env(PLACED_DEF)
set spef_file $::env(PLACED_SPEF)
set sdc_file $::env(SDC_FILE)
set slack_file $::env(SLACK_FILE)
file delete -force $slack_file
set reference_file [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]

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
# the macro has only a typical view, which every corner shares
lappend liberty_files $platform/lib/NLDM/fakeram7_64x256.lib

set inputs [concat [list $def_file $spef_file $sdc_file] $lef_files $liberty_files]
if {$reference_file ne ""} {
  lappend inputs $reference_file
}
set missing [lmap path $inputs { if {[file readable $path]} continue else { set path } }]
if {[llength $missing]} {
  puts "FAIL  missing input [join $missing {, }]"
  exit 1
}

# one corner and one mode a session, with the tree built
set SIGNOFF_MODE $mode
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

# worst slack of the paths that the options select
proc worst {options delay} {
  set slacks [lmap end [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    get_property $end slack
  }]
  if {![llength $slacks]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

# ports grouped by bus
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} bus
  dict lappend groups [list $bus [get_property $port direction]] $port
}

set figures [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key bus direction
  set ports [dict get $groups $key]
  if {$direction in {power ground}} continue
  if {$direction ni {input output}} {
    fail "$bus is $direction, which is not checked"
    continue
  }
  # every path of the port, and those that run from port to port, such as the reset feedthroughs
  if {$direction eq "input"} {
    set selections [list all [list -from $ports] ports [list -from $ports -to [all_outputs]]]
  } else {
    set selections [list all [list -to $ports] ports [list -from [all_inputs -no_clocks] -to $ports]]
  }
  foreach {check delay} {setup max hold min} {
    foreach {paths options} $selections {
      dict set figures "$bus $direction $check $paths" [worst $options $delay]
    }
  }
}
dict set figures "block all setup all" [format %.1f [worst_slack -max]]
dict set figures "block all hold all" [format %.1f [worst_slack -min]]

set file [open $slack_file w]
puts $file "# worst slack in ps at $corner in $mode under $sdc_file"
dict for {key slack} $figures {
  puts $file "$key $slack"
}
close $file
puts "slacks of [dict size $figures] port groups in $slack_file"

# against the slacks of another set of constraints
if {$reference_file ne ""} {
  set reference [dict create]
  set file [open $reference_file r]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 5} {
      fail "line of $reference_file not read: $line"
      continue
    }
    dict set reference [lrange $line 0 3] [lindex $line 4]
  }
  close $file

  puts [format "%-40s %10s %10s %8s" "port group, check, paths" reference this difference]
  set largest 0.0
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
    set was [expr {[dict exists $reference $key] ? [dict get $reference $key] : "missing"}]
    set now [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
    if {[string is double -strict $was] && [string is double -strict $now]} {
      set difference [expr {$now - $was}]
      set line [format "%-40s %10.1f %10.1f %8.1f" $key $was $now $difference]
      set largest [expr {max($largest, abs($difference))}]
      if {abs($difference) > $tolerance} {
        fail $line
      } else {
        puts $line
      }
    } elseif {$was eq $now} {
      puts [format "%-40s %10s %10s" $key $was $now]
    } else {
      fail [format "%-40s %10s %10s" $key $was $now]
    }
  }
  puts [format "largest difference %.1f ps, tolerance %.1f ps" $largest $tolerance]
}

puts "sdc view check at $corner in $mode: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
