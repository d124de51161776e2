# flow settings that differ by speed grade; the specification's section on the
# speed grades gives the reason for each value

set grade [expr {[info exists ::env(MC_GRADE)] ? $::env(MC_GRADE) : 1125}]
set grade_flow_settings {
  1125 {
    window_clock_offset -88.0
    store_clock_offset -107.0
  }
  1250 {
    window_clock_offset -84.0
    store_clock_offset -125.0
  }
}
if {![dict exists $grade_flow_settings $grade]} {
  error "grades.tcl: unknown speed grade $grade"
}
set grade_flow [dict get $grade_flow_settings $grade]
