set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_timing/$top.spef
read_spef $build/eco_timing/$top.spef
read_sdc $::env(SDC_FILE)
# The routed database is repaired where setup misses or where hold, once
# extracted, falls under the 5 ps that repair keeps in hand elsewhere in the
# flow: the 1.25 GHz grade's first routed layout with these targets (run R11)
# had 0.9 ps at FF on a scan input, which sign-off's extraction could turn.
set hold_margin 5.0
set misses [expr {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ss] < $hold_margin || [worst_slack -min -corner ff] < $hold_margin}]
puts "eco_timing: setup ss [worst_slack -max -corner ss], hold ss [worst_slack -min -corner ss], hold ff [worst_slack -min -corner ff]"

# Slews get a quarter of their limit in hand: sign-off's extraction put 40
# weak hold buffers at 0.374 ns against the slow corner's 0.32 where this
# extraction saw none.
with_output_to_variable slew_text { report_check_types -max_slew -max_capacitance -corner ss -violators }
puts "eco_timing: [regexp -all {VIOLATED} $slew_text] slew or capacitance violations before repair"

# cells as they stand, to find what the repair moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# plain fill leaves, and the decoupling cells stay where they are
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
if {$misses} {
  repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin
}
detailed_placement

# wires of every net on a new, moved or resized cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/eco_timing/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_timing/$top.spef
read_spef $build/eco_timing/$top.spef
read_sdc $::env(SDC_FILE)

set stage eco_timing
source $::env(FLOW_DIR)/report.tcl
write_db $build/eco_timing/$top.odb
write_def $build/eco_timing/$top.def
