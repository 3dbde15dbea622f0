# Top level scan chains

set block [ord::get_db_block]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock port
set lookup {}
set bus {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch -- $port {
    clk {lappend lookup [list $x $y $inst]}
    hclk {lappend bus [list $x $y $inst]}
    default {error "scan: [$inst getName] is clocked from '$port', not from clk or hclk"}
  }
}
puts "scan: [llength $lookup] clk flops and [llength $bus] hclk flops"

# Part the clk flops at their middle height into the north and south chains
set lookup [lsort -integer -index 1 $lookup]
set half [expr {[llength $lookup] / 2}]
set members [dict create]
dict set members [lindex $lookup_chains 0] [lrange $lookup $half end]
dict set members [lindex $lookup_chains 1] [lrange $lookup 0 [expr {$half - 1}]]
dict set members $bus_chain $bus

dict for {chain flops} $members {
  if {![llength $flops]} {
    error "scan: chain $chain has no flops"
  }

  # Order the chain from its scan input, each flop followed by the nearest one left
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 2]
    lassign $flop x y
    set flops [lreplace $flops $best $best]
  }

  # Buffer the scan input at its pin, so that the port drives one gate
  set port_net [$block findNet "scan_in\[$chain\]"]
  if {[llength [$port_net getITerms]]} {
    error "scan: scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_in${chain}_buffer"]
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Thread the chain. SI takes the previous flop's QN, so the chain inverts at every flop.
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Feed the buffer that held the scan output low from the last flop instead
  set port_net [$block findNet "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  puts "scan: chain $chain has [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"

  # Remove the tie cell once it drives nothing
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
