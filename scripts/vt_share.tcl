# usage: tclsh scripts/vt_share.tcl NETLIST [delivery]

set netlist [lindex $argv 0]
set delivery [expr {[lindex $argv 1] eq "delivery"}]
set slvt_limit 35.0
set rvt_floor 35.0

# cell instances by threshold flavour
set file [open $netlist r]
set text [read $file]
close $file

set count [dict create R 0 L 0 SL 0]
set physical 0
foreach {match cell flavor} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(} $text] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
    continue
  }
  dict incr count $flavor
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  puts "vt_share: FAIL no ASAP7 cells found in $netlist"
  exit 1
}

# shares against the specification's mix
set failed 0
foreach flavor {SL L R} name {slvt lvt rvt} {
  set share [expr {100.0 * [dict get $count $flavor] / $cells}]
  set $name $share
  puts [format "%-5s %7d cells %6.2f%%" $name [dict get $count $flavor] $share]
}
puts "total $cells cells, $physical tap and fill cells left out"

if {$slvt > $slvt_limit} {
  puts [format "vt_share: FAIL SLVT %.2f%% is above %.0f%%" $slvt $slvt_limit]
  set failed 1
}
if {$delivery && $rvt < $rvt_floor} {
  puts [format "vt_share: FAIL RVT %.2f%% is below %.0f%% at delivery" $rvt $rvt_floor]
  set failed 1
}
if {!$failed} {
  puts "vt_share: PASS"
}
exit $failed
