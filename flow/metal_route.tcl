# The router moves neighbouring wires and clock trunks of regular nets when it routes an
# ECO, even fixed ones, so the changed nets are routed in this scratch session with every
# other net held as special wiring, and only their wiring is spliced into the patched DEF.

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set output $::env(OUTPUT_DIR)
set patched_def $::env(PATCHED_DEF)
set changed_file $::env(CHANGED_NETS)
file mkdir $output

proc read_layout {def_file} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $def_file
  ord::get_db_block
}
set block [read_layout $patched_def]

# changed nets
set changed [dict create]
set channel [open $changed_file]
foreach name [split [read $channel] "\n"] {
  if {[string trim $name] eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "metal_route: changed net $name is not a regular net of $patched_def"
  }
  dict set changed $name $net
}
close $channel

# A net that keeps its base wiring gets its new pins joined by a branch: a net of this
# session alone from those pins to the nearest pin the net already has, whose wiring is
# added to the net's own in the splice.
set branch_file $output/branches.txt
set branch_map [open $branch_file w]
set channel [open $::env(BRANCH_NETS)]
foreach line [split [read $channel] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set net [$block findNet [lindex $words 0]]
  if {$net eq "NULL"} {
    error "metal_route: branch net [lindex $words 0] is not in $patched_def"
  }
  set new_pins {}
  foreach name [lrange $words 1 end] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "metal_route: $name is not a pin of [$net getName]"
    }
    lappend new_pins $iterm
  }
  set x 0.0
  set y 0.0
  foreach iterm $new_pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
  }
  set anchor NULL
  set nearest 1e18
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} continue
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $nearest} {
      set anchor $iterm
      set nearest $distance
    }
  }
  if {$anchor eq "NULL"} {
    error "metal_route: [$net getName] has no pin to join a branch to"
  }
  set branch [odb::dbNet_create $block [$net getName]_branch]
  foreach iterm [concat $new_pins [list $anchor]] {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
  }
  dict set changed [$branch getName] $branch
  puts $branch_map "[$branch getName] [$net getName]"
  puts [format "metal_route: branch of %s from %d new pins to %s/%s, %.1f um away" [$net getName] [llength $new_pins] \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$nearest / [$block getDbUnitsPerMicron]}]]
}
close $channel
close $branch_map
if {![dict size $changed]} {
  error "metal_route: no changed nets in $changed_file or $::env(BRANCH_NETS)"
}

# every other net held as special wiring, shape for shape, vias and patches included
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "metal_route: $held nets held as special wiring, $held_shapes shapes"

# the changed nets lose their old wiring and are routed on M2 to M5 alone
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_route: [dict size $changed] changed nets to route"

set_routing_layers -signal M2-M5
global_route -critical_nets_percentage 0 -congestion_report_file $output/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -no_timing -output_drc $output/drc.rpt

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "metal_route: [llength $unrouted] changed nets without wiring: [lrange $unrouted 0 9]"
}
write_def $output/scratch.def

# splice, then the spliced DEF as a fresh database for the finishing stage
puts [exec python3 [file dirname $::env(FLOW_DIR)]/scripts/def_splice.py $patched_def $output/scratch.def $changed_file \
  $output/$top.def --lef $platform/lef/asap7_tech_1x_201209.lef --layers M2-M5 --branches $branch_file]
ord::clear
read_layout $output/$top.def
write_db $output/$top.odb
