# eight chains by location: 0 to 6 share the mc_clk flops, 7 takes the pclk flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a register, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops [dict create mc_clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $source]} {
    error "scan flop [$inst getName] has clock $source"
  }
  set location [$inst getLocation]
  dict lappend flops $source [list $inst [lindex $location 0] [lindex $location 1]]
}

# serpentine order inside a column: bands of rows, alternate direction
proc serpentine {entries band} {
  set ordered {}
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
  }
  set flip 0
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set flip [expr {!$flip}]
  }
  return $ordered
}

set band [expr {round(5.4 * $dbu)}]
set chains {}
set mc_flops [lsort -integer -index 1 [dict get $flops mc_clk]]
set mc_chains 7
set total [llength $mc_flops]
for {set chain 0} {$chain < $mc_chains} {incr chain} {
  set first [expr {$chain * $total / $mc_chains}]
  set last [expr {($chain + 1) * $total / $mc_chains - 1}]
  lappend chains [list $chain mc_clk [serpentine [lrange $mc_flops $first $last] $band]]
}
lappend chains [list 7 pclk [serpentine [dict get $flops pclk] $band]]

# a net on the port, made where synthesis left it unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

file mkdir $build/place
set out [open $build/place/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock members
  set scan_out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$scan_out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set previous [port_net "scan_in\[$index\]"]
  puts $out "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $members]"
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $out [$inst getName]
  }
  # the last flop drives the port through a buffer, so the port net stays its own
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out_net
  set last_location [[lindex $members end 0] getLocation]
  $buffer setLocation {*}$last_location
  $buffer setPlacementStatus PLACED
  puts "scan chain $index on $clock: [llength $members] flops"
}
close $out
