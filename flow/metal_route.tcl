# The changed nets are routed in this scratch session, and only their wiring is spliced into
# the patched DEF. Every other net stays a regular net with its wiring FIXED. Held as special
# wiring, the other nets made the router lift nearly all the guides' M2 and M3 wire to M4 and
# M5, and the clock nets lost their non-default rule.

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
# session alone from those pins to the via that the net has on its nearest old pin, whose
# wiring is added to the net's own in the splice.
set branch_file $output/branches.txt
set branch_map [open $branch_file w]
set branch_parents [dict create]
set branch_anchors [dict create]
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
  foreach iterm $new_pins {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
  }
  dict set changed [$branch getName] $branch
  dict set branch_parents [$net getName] $net
  dict set branch_anchors [$net getName] [list $branch [$anchor getBBox]]
  puts $branch_map "[$branch getName] [$net getName]"
  puts [format "metal_route: branch of %s from %d new pins to %s/%s, %.1f um away" [$net getName] [llength $new_pins] \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$nearest / [$block getDbUnitsPerMicron]}]]
}
close $channel
close $branch_map
if {![dict size $changed]} {
  error "metal_route: no changed nets in $changed_file or $::env(BRANCH_NETS)"
}

# A net with a branch is held as special wiring, shape for shape. The branch ends on a block
# pin over the M2 of the net's V1 via on the anchor pin, and that via is held as the branch's
# own metal: ending on the cell pin instead, the branch needed a second V1 there, which the
# narrow ENA pin of an ICG either refused (DRT-0073) or took with an M1 overhang. The net's M2
# that touches the via, and the vias from that M2 to M3, go to the branch and its pin as well,
# since the net's own M2 over the pin left the router no access point (DRT-0073 again). The
# markers left between branch and net in this session are between parts of one net after the
# splice, which takes only the branch's new wiring.
proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc via_m2_boxes {via x y} {
  set boxes {}
  foreach via_box [$via getBoxes] {
    if {[[$via_box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
  return $boxes
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set anchor_terms {}
dict for {name net} $branch_parents {
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  lassign [dict get $branch_anchors $name] branch anchor_box
  set anchor_wire [odb::dbSWire_create $branch ROUTED]
  set anchor [list [$anchor_box xMin] [$anchor_box yMin] [$anchor_box xMax] [$anchor_box yMax]]

  # the net's shapes: vias with their M2 boxes, and wires
  set shapes {}
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via $via $x $y [[$via getBottomLayer] getName] [via_m2_boxes $via $x $y]]
    } else {
      set box [$shape getBox]
      lappend shapes [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # the V1 via on the anchor pin, then the M2 and the M2 to M3 vias joined to it
  set owned [dict create]
  set pin_boxes {}
  set index 0
  foreach entry $shapes {
    lassign $entry kind via x y bottom m2_boxes
    if {$kind eq "via" && $bottom eq "M1" && [boxes_touch [list $x $y $x $y] $anchor]} {
      dict set owned $index 1
      lappend pin_boxes {*}$m2_boxes
    }
    incr index
  }
  if {![llength $pin_boxes]} {
    error "metal_route: $name has no V1 via on the anchor of [$branch getName]"
  }
  set grown 1
  while {$grown} {
    set grown 0
    set index 0
    foreach entry $shapes {
      if {![dict exists $owned $index]} {
        set boxes {}
        if {[lindex $entry 0] eq "wire" && [[lindex $entry 1] getName] eq "M2"} {
          set boxes [list [lrange $entry 2 5]]
        } elseif {[lindex $entry 0] eq "via" && [lindex $entry 4] eq "M2"} {
          set boxes [lindex $entry 5]
        }
        foreach box $boxes {
          foreach pin_box $pin_boxes {
            if {[boxes_touch $box $pin_box]} {
              dict set owned $index 1
              set grown 1
              break
            }
          }
          if {[dict exists $owned $index]} break
        }
        if {[dict exists $owned $index]} {
          lappend pin_boxes {*}$boxes
        }
      }
      incr index
    }
  }

  set m2 [[ord::get_db_tech] findLayer M2]
  set bterm [odb::dbBTerm_create $branch [$branch getName]_anchor]
  $bterm setIoType INPUT
  lappend anchor_terms $bterm
  set bpin [odb::dbBPin_create $bterm]
  foreach box $pin_boxes {
    odb::dbBox_create $bpin $m2 {*}$box
  }
  $bpin setPlacementStatus FIRM
  puts "metal_route: [$branch getName] ends on the V1 via of $name and [expr {[dict size $owned] - 1}] more shapes on M2"

  set index 0
  foreach entry $shapes {
    set owner [expr {[dict exists $owned $index] ? $anchor_wire : $special_wire}]
    if {[lindex $entry 0] eq "via"} {
      odb::dbSBox_create $owner [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] NONE
    } else {
      odb::dbSBox_create $owner {*}[lrange $entry 1 5] NONE
    }
    incr index
  }
  odb::dbWire_destroy $wire
}

# every other net held as fixed wiring; the splice fails if the router changed one all the same
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  lappend held [list $net [$net getWireType]]
  $net setWireType FIXED
}
puts "metal_route: [llength $held] nets held as fixed wiring, [dict size $branch_parents] as special wiring"

# The router keeps the rule of a held clock net only in part (an M5 wire of the 1.125 GHz
# change sat on the next track to clknet_0_pclk), so each clock shape on M2 to M5 is also an
# obstruction with the rule's spacing. M2 on the net's own pins is left out, where the router
# tapers to the layer's own spacing and the clock spacing check does the same.
set dbu [$block getDbUnitsPerMicron]
set obstructions 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
  set boxes {}
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach via_box [$via getBoxes] {
      if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
        lappend boxes [list [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  foreach entry $boxes {
    lassign $entry layer x0 y0 x1 y1
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 5} continue
    set on_pin 0
    foreach pin $pins {
      if {$level == 2 && $x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
        set on_pin 1
      }
    }
    if {$on_pin} continue
    create_obstruction -region [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] -layer [$layer getName] \
      -min_spacing [expr {double([[$rule getLayerRule $layer] getSpacing]) / $dbu}]
    incr obstructions
  }
}
puts "metal_route: $obstructions obstructions hold the clock rule around held clock wiring"

# the changed nets lose their old wiring and are routed on M2 to M5 alone
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_route: [dict size $changed] changed nets to route"

set_routing_layers -signal M2-M5
global_route -critical_nets_percentage 0 -congestion_report_file $output/congestion.rpt -guide_file $output/guides.txt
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

# the held nets get their own wire type back, so that the splice compares them with the patched DEF
foreach entry $held {
  lassign $entry net type
  $net setWireType $type
}
# the block pins of the branches go, so that the splice finds only the net's own pins
foreach bterm $anchor_terms {
  odb::dbBTerm_destroy $bterm
}
write_def $output/scratch.def

# splice, then the spliced DEF as a fresh database for the finishing stage
puts [exec python3 [file dirname $::env(FLOW_DIR)]/scripts/def_splice.py $patched_def $output/scratch.def $changed_file \
  $output/$top.def --lef $platform/lef/asap7_tech_1x_201209.lef --layers M2-M5 --branches $branch_file --held]
ord::clear
read_layout $output/$top.def
write_db $output/$top.odb
