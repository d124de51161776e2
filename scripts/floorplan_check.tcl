# usage: PLACED_DEF=... SYNTH_NETLIST=... CHAIN_FILE=... openroad -exit scripts/floorplan_check.tcl

set def_file $::env(PLACED_DEF)
set synth_file $::env(SYNTH_NETLIST)
set chain_file $::env(CHAIN_FILE)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc setting {pattern} {
  global flow_dir
  set found {}
  foreach path [lsort [glob -directory $flow_dir *.tcl]] {
    set file [open $path r]
    foreach line [split [read $file] \n] {
      if {[regexp -- $pattern $line -> value]} {
        lappend found $value
      }
    }
    close $file
  }
  return $found
}

# flow settings
proc setting_is {pattern value} {
  set found [setting $pattern]
  expr {[llength $found] > 0 && [llength [lsearch -all -not -real $found $value]] == 0}
}
check {[setting_is {^\s*set keepout_size\s+(\S+)} 20.0]} "flow sets a 20 um keep-out"
set signal_layers [setting {set_routing_layers.*-signal\s+(M\d+-M\d+)}]
check {[llength $signal_layers] > 0} "flow sets the signal routing layers ($signal_layers)"
foreach range [concat $signal_layers [setting {set_routing_layers.*-clock\s+(M\d+-M\d+)}]] {
  regexp {M(\d+)-M(\d+)} $range -> bottom top
  check {$top <= 7} "routing range $range ends at M7 or below"
}
foreach top [setting {-top_routing_layer\s+M(\d+)}] {
  check {$top <= 7} "detailed routing stops at M$top"
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
check {abs($aspect - 1.2) <= 0.006} [format "die %.3f x %.3f um, aspect %.4f (1.2)" $die_width $die_height $aspect]

# starting utilization from the synthesized cells and the macros
set file [open $synth_file r]
set synth_text [read $file]
close $file
set synth_area 0.0
set unknown {}
foreach {match cell} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $synth_text] {
  if {$cell in {module input output wire inout assign}} continue
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    lappend unknown $cell
    continue
  }
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
check {[llength $unknown] == 0} "synthesized cells all have a LEF ([lsort -unique $unknown])"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {100.0 * $synth_area / $core_area}]
check {abs($start_utilization - 54.0) <= 1.0} [format "starting utilization %.2f%% (54%%)" $start_utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note  placed utilization %.2f%%, with scan flops and taps" [expr {100.0 * $placed_area / $core_area}]]

# keep-out at the northeast corner
set keepout_size 20.0
set kx0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set ky0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set kx1 [$die xMax]
set ky1 [$die yMax]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside [$inst getName]
  }
}
check {[llength $inside] == 0} "no cell or macro in the keep-out ([lrange $inside 0 4])"

set pins_inside {}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend pins_inside [$bterm getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $pins_inside] == 0} "no pin in the keep-out ([lrange $pins_inside 0 4])"
check {[llength $high_pins] == 0} "no pin above M7 ([lrange $high_pins 0 4])"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set placement_blocked 1
  }
}
check {$placement_blocked} "placement blockage covers the keep-out"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  check {$layer in $blocked_layers} "$layer is blocked over the keep-out"
}
foreach layer {M6 M7} {
  check {$layer ni $blocked_layers} "$layer stays open over the keep-out"
}

set low_wires 0
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 7} {
        incr high_wires
      }
      if {$level <= 5 && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr low_wires
      }
    }
  }
}
check {$low_wires == 0} "no supply wire on M1 to M5 in the keep-out ($low_wires)"
check {$high_wires == 0} "no supply wire above M7 ($high_wires)"

# pin edges
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
  }
  return [lsort -unique $edges]
}

set rules {
  cmd_* west
  ref_req_* west
  ref_row_* west
  pred_* east
  apb_* north
  scan_* north
}
foreach {pattern edge} $rules {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong "[$bterm getName]:[pin_edge $bterm]"
    }
  }
  check {$count > 0 && [llength $wrong] == 0} "$count pins $pattern on the $edge edge ([lrange $wrong 0 4])"
}

# macro orientation: pins face the channel or the logic that reads them
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [llength [lmap x $xs { if {$x < $middle} { set x } else continue }]]
  if {$west == [llength $xs]} { return west }
  if {$west == 0} { return east }
  return mixed
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {window_l0a window_l0b window_l1a window_l1b list0_store_a list0_store_b} {
      if {[string match *u_${name}* [$inst getName]]} {
        dict set macros $name $inst
      }
    }
  }
}
check {[dict size $macros] == 6} "six macros found ([dict keys $macros])"
set facing {window_l0a east window_l0b east window_l1a west window_l1b west list0_store_a west list0_store_b west}
dict for {name inst} $macros {
  set side [pin_side $inst]
  check {$side eq [dict get $facing $name]} "$name [$inst getOrient], pins face $side ([dict get $facing $name])"
}
if {[dict size $macros] == 6} {
  set l0_east [tcl::mathfunc::max [[[dict get $macros window_l0a] getBBox] xMax] [[[dict get $macros window_l0b] getBBox] xMax]]
  set l1_west [tcl::mathfunc::min [[[dict get $macros window_l1a] getBBox] xMin] [[[dict get $macros window_l1b] getBBox] xMin]]
  check {$l0_east < $l1_west} [format "window columns face a %.2f um channel" [um [expr {$l1_west - $l0_east}]]]
  set store_west [tcl::mathfunc::min [[[dict get $macros list0_store_a] getBBox] xMin] [[[dict get $macros list0_store_b] getBBox] xMin]]
  check {$store_west > $l1_west} "list-0 stores lie east of the window columns"
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set input [$inst findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)\w*_ASAP7} [[$inst getMaster] getName]
}

# scan inputs reached from a net, through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    lappend scan_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $cell]} {
    lappend plain_flops [$inst getName]
  }
}
set unscanned [lmap name $plain_flops { if {[string match *sync_stage* $name]} continue else { set name } }]
check {[llength $unscanned] == 0} "every flop but the synchronizers is a scan flop ([llength $unscanned] are not: [lrange $unscanned 0 4])"
puts "note  [llength $scan_flops] scan flops, [llength $plain_flops] synchronizer flops"

set wrong_enable {}
foreach name $scan_flops {
  set inst [$block findInst $name]
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    lappend wrong_enable $name
  }
}
check {[llength $wrong_enable] == 0} "every scan enable comes from scan_en ([lrange $wrong_enable 0 4])"

set on_chain [dict create]
set chain_out [open $chain_file w]
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "mc_clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set members {}
  set problem ""
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL" && $problem eq ""} {
    set loads [scan_loads $net]
    set ends [reaches_port $net "scan_out\[$chain\]"]
    if {[llength $loads] == 0 && $ends} break
    if {[llength $loads] != 1 || $ends} {
      set problem "net [$net getName] reaches [llength $loads] scan inputs"
      break
    }
    set inst [lindex $loads 0]
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      set problem "$name is reached twice"
      break
    }
    dict set on_chain $name $chain
    lappend members $name
    if {[source_port [$inst findITerm CLK]] ne $clock} {
      set problem "$name is not clocked by $clock"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL" && $problem eq ""} {
    set problem "chain is open"
  }
  check {$problem eq "" && [llength $members] > 0} "chain $chain on $clock, [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\] $problem"
  puts $chain_out "chain $chain clock $clock length [llength $members]"
}
close $chain_out
set missing [lmap name $scan_flops { if {[dict exists $on_chain $name]} continue else { set name } }]
check {[llength $missing] == 0} "every scan flop is on a chain ([llength $missing] are not: [lrange $missing 0 4])"

puts "floorplan check: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
