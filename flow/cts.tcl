source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# macro clock pins leave the tree while it is built, so the macros join the register tree later
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

estimate_parasitics -placement
# LVT buffers take about 100 ps off the insertion delay against RVT, and the derates act on less
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -max_skew 25

# each macro takes the nearest leaf buffer of the tree that its own clock net feeds
proc tree_outputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set leaf 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend found [list $inst $output]
      }
      lappend nets $output
    }
  }
  return $found
}
foreach entry $macro_clocks {
  lassign $entry macro net
  lassign [[$macro findITerm clk] getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach candidate [tree_outputs $net] {
    lassign $candidate buffer output
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $net
  }
  [$macro findITerm clk] connect $best
  puts "macro [$macro getName] clock on [$best getName]"
}

# port budgets follow the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

repair_timing -setup -hold -setup_margin 10 -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

set stage cts
source $::env(FLOW_DIR)/report.tcl
report_clock_skew >> $report_file
report_clock_latency >> $report_file
write_db $build/cts/$top.odb
write_def $build/cts/$top.def
