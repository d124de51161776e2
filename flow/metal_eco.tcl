set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set output $::env(OUTPUT_DIR)
set table_file $::env(METAL_TABLE)
file mkdir $output

proc stop {text} {
  puts "metal_eco: FAIL $text"
  exit 1
}

# the port's own buffer, which the base puts between every port and the logic: the input
# buffer that the port drives, or the output buffer that drives the port; hold repair may
# have made it a delay cell
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return $inst
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return $inst
    }
  }
  return ""
}

# change table
set connections {}
set functions [dict create]
set channel [open $table_file]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} continue
  if {[lindex $words 0] eq "function"} {
    if {[llength $words] < 4} {
      stop "$table_file line $number: a function line names the spare, its cell and what it does"
    }
    dict set functions [lindex $words 1] [lindex $words 2]
    continue
  }
  if {[llength $words] != 4 || [lindex $words 2] ni {net pin port was}} {
    stop "$table_file line $number: expected <spare> <pin> net|pin|port|was <target>, found '[string trim $line]'"
  }
  lappend connections [list $number {*}$words]
}
close $channel
if {![llength $connections]} {
  stop "$table_file has no connection"
}

# each line resolved to a spare pin and its target before anything is edited
set used [dict create]
set groups [dict create]
set port_moves {}
set joins {}
set was_ports {}
foreach connection $connections {
  lassign $connection number spare pin kind target
  set where "$table_file line $number"
  if {![string match spare_* $spare]} {
    stop "$where: $spare is not a spare"
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    stop "$where: no instance $spare"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "$where: $spare has no pin $pin"
  }
  if {$pin in {CLK SE SI}} {
    stop "$where: $spare/$pin belongs to the clock tree or the scan chains"
  }
  if {[dict exists $used "$spare/$pin"]} {
    stop "$where: $spare/$pin is listed twice"
  }
  dict set used "$spare/$pin" $number
  set output_pin [$iterm isOutputSignal]
  switch -- $kind {
    net {
      if {[$block findNet $target] ne "NULL"} {
        stop "$where: net $target already exists in the base"
      }
      dict lappend groups $target $iterm
    }
    pin {
      # a target without a slash is an input port
      set slash [string last / $target]
      if {$slash < 0} {
        set bterm [$block findBTerm $target]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
          stop "$where: no input port $target"
        }
        # a spare joins the input behind the port's buffer, so that the port still meets a buffer alone
        set buffer [port_buffer $bterm]
        set net [expr {$buffer eq "" ? [$bterm getNet] : [[$buffer findITerm Y] getNet]}]
      } else {
        set target_inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
        if {$target_inst eq "NULL"} {
          stop "$where: no instance for $target"
        }
        set target_iterm [$target_inst findITerm [string range $target [expr {$slash + 1}] end]]
        if {$target_iterm eq "NULL"} {
          stop "$where: no pin $target"
        }
        set net [$target_iterm getNet]
      }
      if {$net eq "NULL"} {
        stop "$where: $target is not connected"
      }
      if {[$net getSigType] in {CLOCK POWER GROUND}} {
        stop "$where: $target is on [$net getName], a [string tolower [$net getSigType]] net"
      }
      if {$output_pin} {
        stop "$where: $spare/$pin is an output, and [$net getName] has its driver"
      }
      lappend joins [list $iterm $net]
    }
    port - was {
      set bterm [$block findBTerm $target]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        stop "$where: no output port $target"
      }
      if {$kind eq "port"} {
        if {!$output_pin} {
          stop "$where: $spare/$pin is an input and cannot drive $target"
        }
        if {[lsearch -index 0 $port_moves $bterm] >= 0} {
          stop "$where: port $target is driven twice"
        }
        # the new wire must reach the port's pin within the change's layers
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > 5} {
              stop "$where: port $target has its pin on [[$box getTechLayer] getName], outside M2 to M5"
            }
          }
        }
        lappend port_moves [list $bterm $iterm [port_buffer $bterm]]
      } else {
        if {$output_pin} {
          stop "$where: $spare/$pin is an output, and the net of $target has its driver"
        }
        set buffer [port_buffer $bterm]
        lappend joins [list $iterm [expr {$buffer eq "" ? [$bterm getNet] : [[$buffer findITerm A] getNet]}]]
        lappend was_ports [list $where $target]
      }
    }
  }
}

foreach entry $was_ports {
  lassign $entry where port
  if {[lsearch -index 0 $port_moves [$block findBTerm $port]] < 0} {
    stop "$where: was $port, but no line moves port $port"
  }
}

# every used spare says what it does, in the cell it is
set spares [lsort -unique [lmap key [dict keys $used] { lindex [split $key /] 0 }]]
foreach spare $spares {
  if {![dict exists $functions $spare]} {
    stop "$table_file: no function line for $spare"
  }
  set master [[[$block findInst $spare] getMaster] getName]
  set cell [dict get $functions $spare]
  if {$master ne $cell && ![string match ${cell}_* $master]} {
    stop "$table_file: $spare is a $master, not a $cell"
  }
}
foreach spare [dict keys $functions] {
  if {$spare ni $spares} {
    stop "$table_file: function line for $spare, which no connection uses"
  }
}

# a new net has exactly one driver; a spare flop's QN keeps its scan chain
# net, which then takes the new net's name and loads
set net_drivers [dict create]
dict for {name iterms} $groups {
  set drivers [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    stop "$table_file: net $name has [llength $drivers] drivers"
  }
  dict set net_drivers $name [lindex $drivers 0]
}

# base wiring of an existing net that changes
proc base_wiring_faults {net} {
  set faults {}
  if {[llength [$net getSWires]]} {
    lappend faults "special wiring"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $faults
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      if {[$layer getRoutingLevel] > 5} {
        lappend faults "via to [$layer getName]"
      }
    } else {
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level <= 1 || $level > 5} {
        lappend faults "wire on [$layer getName]"
      }
    }
  }
  lsort -unique $faults
}

# base nets that lose or gain a pin
set losing [dict create]
set gaining [dict create]
dict for {name iterms} $groups {
  set driver_net [[dict get $net_drivers $name] getNet]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $driver_net} {
      dict set losing $net 1
    }
    if {$driver_net ne "NULL" && $net ne $driver_net} {
      dict lappend gaining $driver_net $iterm
    }
  }
}
foreach entry $joins {
  lassign $entry iterm net
  if {[$iterm getNet] ne "NULL"} {
    dict set losing [$iterm getNet] 1
  }
  dict lappend gaining $net $iterm
}
foreach entry $port_moves {
  lassign $entry bterm iterm buffer
  dict set losing [expr {$buffer eq "" ? [$bterm getNet] : [[$buffer findITerm A] getNet]}] 1
}

# A net with wiring on M1, or on M6 and above, keeps it, since rerouting it on M2 to M5
# would change those masks. If it only gains pins, the new pins are joined to it by a
# branch of their own; if it loses one, the old wire would reach a pin that is no longer
# its own, so the change cannot be made in M2 to M5.
set branches [dict create]
foreach net [lsort -unique [concat [dict keys $losing] [dict keys $gaining]]] {
  set found [base_wiring_faults $net]
  if {![llength $found]} continue
  puts "metal_eco: [$net getName] has [join $found {, }] in the base"
  if {[dict exists $losing $net]} {
    stop "[$net getName] loses a pin and has wiring outside M2 to M5"
  }
  dict set branches $net [dict get $gaining $net]
}

# spare gates and their tie nets are dont_touch, which also bars their connections;
# it is lifted for the edits and set again after them
set held_back {}
foreach object [concat [lmap spare $spares { $block findInst $spare }] [dict keys $losing] [dict keys $gaining]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held_back $object
  }
}

# the edits: new nets, joins, then the ports
set created [dict create]
set renamed 0
dict for {name iterms} $groups {
  set driver [dict get $net_drivers $name]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  } else {
    puts "metal_eco: $name is the net of [[$driver getInst] getName]/[[$driver getMTerm] getName], [$net getName] until now"
    $net rename $name
    incr renamed
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set created $net 1
}
foreach entry $joins {
  lassign $entry iterm net
  $iterm disconnect
  $iterm connect $net
}
# a moved port keeps its name on its net, and the old net is renamed was_ and the port's
# name in word characters, as in the metal revision's synthesized netlist; where the base
# drives the port through a buffer, the spare drives that buffer's input instead, and the
# buffer's old input net is the was_ net
foreach entry $port_moves {
  lassign $entry bterm iterm buffer
  set port [$bterm getName]
  if {[$iterm getNet] ne "NULL"} {
    stop "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives a net and cannot drive port $port as well"
  }
  regsub -all {\W} $port _ was
  set was was_[string trim $was _]
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    if {[$block findNet $was] ne "NULL"} {
      stop "net $was already exists"
    }
    $old rename $was
    set net [odb::dbNet_create $block metal_[string range $was 4 end]]
    $input connect $net
    $iterm connect $net
    dict set created $net 1
    continue
  }
  set old [$bterm getNet]
  $bterm disconnect
  if {[$old getName] eq $port} {
    if {[$block findNet $was] ne "NULL"} {
      stop "net $was already exists"
    }
    $old rename $was
  }
  if {[$block findNet $port] ne "NULL"} {
    stop "net $port already exists"
  }
  set net [odb::dbNet_create $block $port]
  $bterm connect $net
  $iterm connect $net
  dict set created $net 1
}

foreach object $held_back {
  $object setDoNotTouch 1
}

# every changed net keeps exactly one driver; all but those with a branch are rerouted
set changed [dict create]
foreach net [concat [dict keys $losing] [dict keys $gaining] [dict keys $created]] {
  set name [$net getName]
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  if {$drivers != 1} {
    stop "net $name has $drivers drivers after the change"
  }
  if {![dict exists $branches $net]} {
    dict set changed $name $net
  }
}

set channel [open $output/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
set channel [open $output/branch_nets.txt w]
dict for {net iterms} $branches {
  puts $channel [join [concat [list [$net getName]] [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]]
}
close $channel
puts "metal_eco: [llength $connections] connections on [llength $spares] spares, [dict size $groups] nets named in the table\
  ($renamed of them scan nets of spare flops), [llength $port_moves] ports moved; nets to reroute [dict size $changed],\
  kept with a branch [dict size $branches]"
write_def $output/$top.def
