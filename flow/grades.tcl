# flow settings that differ by speed grade; the specification's section on the
# speed grades gives the reason for each value

set grade [expr {[info exists ::env(MC_GRADE)] ? $::env(MC_GRADE) : 1125}]

# Macro clock targets are offsets from the registers' mean arrival at SS, late and
# without derates, as the extracted layout gives them. The tap tolerance is 10 ps
# less the largest gap between trial route and extraction on run R17's trees (6.9 ps).
set grade_flow_settings {
  1125 {
    window_clock_offset -97.0
    store_clock_offset -112.0
    macro_tap_tolerance 3.0
  }
  1250 {
    window_clock_offset -103.0
    store_clock_offset -138.0
    macro_tap_tolerance 3.0
  }
}
if {![dict exists $grade_flow_settings $grade]} {
  error "grades.tcl: unknown speed grade $grade"
}
set grade_flow [dict get $grade_flow_settings $grade]
