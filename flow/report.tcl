# stage report: timing at both corners, area, Vt mix, routing figures

set report_dir $build/reports
file mkdir $report_dir
set report_file $report_dir/$stage.txt

# cell counts by threshold voltage, fill and taps aside
set vt_count [dict create R 0 L 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr vt_count $flavor
    incr cell_count
  }
}

set out [open $report_file w]
puts $out "stage $stage"
puts $out "cells $cell_count"
foreach flavor {SL L R} name {slvt lvt rvt} {
  set share [expr {$cell_count ? 100.0 * [dict get $vt_count $flavor] / $cell_count : 0.0}]
  puts $out [format "%s %d %.1f%%" $name [dict get $vt_count $flavor] $share]
}
set slvt_share [expr {$cell_count ? 100.0 * [dict get $vt_count SL] / $cell_count : 0.0}]
puts $out [expr {$slvt_share <= 35.0 ? "slvt limit 35% met" : "slvt limit 35% MISSED"}]
close $out

with_output_to_variable area_text { report_design_area }
set out [open $report_file a]
puts $out $area_text
puts $out "setup ss wns [worst_slack -max -corner ss] tns [total_negative_slack -max -corner ss]"
puts $out "hold ss wns [worst_slack -min -corner ss] tns [total_negative_slack -min -corner ss]"
puts $out "hold ff wns [worst_slack -min -corner ff] tns [total_negative_slack -min -corner ff]"
close $out

# congestion and router markers where the stage has them
set out [open $report_file a]
foreach {name file} [list overflow $build/$stage/congestion.rpt drc $build/$stage/drc.rpt] {
  if {[file exists $file]} {
    set channel [open $file]
    puts $out "$name markers [regexp -all -line {^violation type} [read $channel]]"
    close $channel
  }
}
close $out

report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -corner ff -group_path_count 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

puts "report $report_file"
puts [exec head -8 $report_file]
