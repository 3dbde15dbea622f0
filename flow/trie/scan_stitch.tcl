# Trie partition scan chains

set block [ord::get_db_block]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: only $count scan flops for $scan_chains chains"
}

# Part the flops by x, so that each chain holds one side of the partition
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {($count + $scan_chains - 1) / $scan_chains}]
set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
set core_bottom [[$block getCoreArea] yMin]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Start and end the chain at the flops nearest its pins, so that the paths from
  # scan_in and to scan_out stay short
  set ends {}
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[$block findBTerm $port] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked [lsort -integer -index 0 [lmap flop $members {
      list [expr {abs([lindex $flop 0] - $px) + abs([lindex $flop 1] - $py)}] $flop
    }]]
    set nearest [lindex $ranked 0 1]
    if {$nearest in $ends} {
      set nearest [lindex $ranked 1 1]
    }
    lappend ends $nearest
  }
  set inner {}
  foreach flop $members {
    if {$flop ni $ends} {
      lappend inner $flop
    }
  }

  # Order the rest up its west half and down its east half, in bands that turn at
  # each end
  set half [expr {[llength $inner] / 2}]
  set order [list [list 0 0 [lindex $ends 0 2]]]
  foreach part [list [lrange $inner 0 [expr {$half - 1}]] [lrange $inner $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop x y inst
      set row [expr {($y - $core_bottom) / $band}]
      lappend keyed [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  }
  lappend order [list 0 0 [lindex $ends 1 2]]

  # Thread the scan input through every flop. SI takes the previous flop's QN, so
  # the chain inverts at every flop.
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Take the scan output from the last flop instead of the tied value
  set port_net [$block findNet "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan: scan_out\[$chain\] has no driver to replace"
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is driven by [$buffer getName], not by a buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous

  # Move that buffer beside its pin, inside the core
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  puts "scan: chain $chain has [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"

  # Remove tie cells that drive nothing now
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set source [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$source getMaster] getName]]} {
      odb::dbInst_destroy $source
      odb::dbNet_destroy $tie_net
    }
  }
}

# Part a list of {x y item} by halves along its longer side until no part exceeds limit
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

# Drive the scan enable pins through a tree of buffers, each at the middle of its loads
set port_net [$block findNet scan_en]
set loads {}
foreach flop $flops {
  set box [[lindex $flop 2] getBBox]
  set pin [[lindex $flop 2] findITerm SE]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}
set level 0
set fanout $scan_enable_leaf_fanout
set cell [[ord::get_db] findMaster $scan_enable_leaf_buffer]
while {[llength $loads] > $scan_enable_branch_fanout || $level == 0} {
  set drivers {}
  foreach group [split_by_place $loads $fanout] {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / $count)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count)}]
    set name "scan_enable_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $cell ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    lappend drivers [list $x $y [$buffer findITerm A]]
  }
  puts "scan: scan enable level $level has [llength $drivers] buffers"
  set loads $drivers
  set fanout $scan_enable_branch_fanout
  set cell [[ord::get_db] findMaster $scan_enable_branch_buffer]
  incr level
}
global_connect
