# Top level clock H-tree

source flow/top/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# Put a new cell at a point on the rows, its lower left corner on the site grid
proc place_cell {name master_name x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "htree: no cell $master_name"
  }
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set x [expr {round(($x - [$master getWidth] / 2.0) / $site) * $site}]
  set y [expr {round($y / $row) * $row}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [expr {($y / $row) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the output of a cell
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "htree: [$inst getName] has no output"
}

# Find the clock port and its net
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  error "htree: no clk port"
}
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
puts "htree: clk enters at [expr {[$pin_box xMin] / double($dbu)}] [expr {$entry_y / double($dbu)}] um"

# Find each stream's tap gate and the partition clock pin that it drives
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set taps {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_tap [regexp "^$tap_gate\\." $name -> stream]
  if {!$is_tap && ![regexp "^$stream_gate\\." $name -> stream]} {
    continue
  }
  set clock_input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net && [$iterm isInputSignal]} {
      set clock_input $iterm
    }
  }
  if {$clock_input eq ""} {
    error "htree: $name is not clocked from clk"
  }
  if {!$is_tap} {
    dict set gates $stream $inst
    continue
  }
  set loads {}
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set partition [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[$partition getMaster] getName] ne $partition_master
      || ![regexp $partition_stream [$partition getName] -> owner] || $owner != $stream} {
    error "htree: $name does not drive the clock pin of u_trie$stream alone"
  }
  lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
  set box [$partition getBBox]
  dict set taps $stream [dict create gate $inst input $clock_input partition $partition \
    pin_x $pin_x pin_y $pin_y west [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre}] \
    east_edge [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]]
}
if {[lsort [dict keys $taps]] ne {0 1 2 3} || [lsort [dict keys $gates]] ne {0 1 2 3}} {
  error "htree: found tap gates [dict keys $taps] and stream gates [dict keys $gates], expected 0 to 3"
}

# Move each tap gate beside its partition's clock pin, into the spine channel
set west_taps {}
set east_taps {}
dict for {stream tap} $taps {
  set gate [dict get $tap gate]
  set width [[$gate getMaster] getWidth]
  set pin_x [dict get $tap pin_x]
  set x [expr {[dict get $tap east_edge] ? $pin_x + $halo + $width / 2 : $pin_x - $halo - $width / 2}]
  set row [expr {round($row_height * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set y [expr {round([dict get $tap pin_y] / double($row)) * $row}]
  $gate setOrient [expr {($y / $row) % 2 ? "MX" : "R0"}]
  $gate setLocation [expr {round(($x - $width / 2.0) / $site) * $site}] $y
  $gate setPlacementStatus PLACED
  dict set taps $stream x $x
  dict set taps $stream y [expr {$y + $row / 2}]
  if {[dict get $tap west]} {
    lappend west_taps $stream
  } else {
    lappend east_taps $stream
  }
  puts "htree: tap $stream at [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] um\
    for [[dict get $tap partition] getName] clock pin at\
    [format %.2f [expr {$pin_x / double($dbu)}]] [format %.2f [expr {[dict get $tap pin_y] / double($dbu)}]] um"
}
if {[llength $west_taps] != 2 || [llength $east_taps] != 2} {
  error "htree: taps $west_taps west and $east_taps east of the centre, expected two each"
}

# Move each stream gate beside the clock pin of its root array, where the
# spine's four root clock pins meet the centre gap
dict for {stream gate} $gates {
  set pin ""
  foreach iterm [[[output_of $gate] getNet] getITerms] {
    set owner [$iterm getInst]
    if {[[$owner getMaster] getName] eq $root_master && [regexp $root_stream [$owner getName] -> number]
        && $number == $stream} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "htree: [$gate getName] does not clock the root array of stream $stream"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  set width [[$gate getMaster] getWidth]
  set x [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? $pin_x + $halo + $width / 2 : $pin_x - $halo - $width / 2}]
  set row [expr {round($row_height * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set y [expr {round($pin_y / double($row)) * $row}]
  $gate setOrient [expr {($y / $row) % 2 ? "MX" : "R0"}]
  $gate setLocation [expr {round(($x - $width / 2.0) / $site) * $site}] $y
  $gate setPlacementStatus PLACED
  puts "htree: [$gate getName] beside [[$pin getInst] getName] clock pin at\
    [format %.2f [expr {$pin_x / double($dbu)}]] [format %.2f [expr {$pin_y / double($dbu)}]] um"
}

# Put a spine buffer midway between the taps on each side, and the centre
# buffer midway between the spine buffers
set spine {}
foreach side {west east} streams [list $west_taps $east_taps] {
  set x 0
  set y 0
  foreach stream $streams {
    set x [expr {$x + [dict get $taps $stream x] / 2.0}]
    set y [expr {$y + [dict get $taps $stream y] / 2.0}]
  }
  dict set spine $side [list $x $y]
}
lassign [dict get $spine west] west_x west_y
lassign [dict get $spine east] east_x east_y
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($west_y + $east_y) / 2}]

# Check the balance of the H from the centre to every tap
set lengths {}
foreach side {west east} streams [list $west_taps $east_taps] {
  lassign [dict get $spine $side] x y
  foreach stream $streams {
    set length [expr {(abs($centre_x - $x) + abs($centre_y - $y) + abs($x - [dict get $taps $stream x])
      + abs($y - [dict get $taps $stream y])) / double($dbu)}]
    dict set lengths $stream $length
    puts "htree: centre to tap $stream [format %.2f $length] um"
  }
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]]}]
if {$spread > 2.0} {
  error "htree: the H is unbalanced, its branches differ by [format %.2f $spread] um"
}

# Place the entry, centre, spine and centre tap buffers
set entry [place_cell clock_entry $htree_buffer [expr {[$core xMin] + 2 * $halo}] $entry_y]
set centre [place_cell clock_centre $htree_buffer $centre_x $centre_y]
set west [place_cell clock_west $htree_buffer $west_x $west_y]
set east [place_cell clock_east $htree_buffer $east_x $east_y]
set core_tap [place_cell clock_core_tap $htree_buffer [expr {$centre_x + 4 * $halo}] $centre_y]

# Rewire: clk feeds the entry buffer alone, the trunk runs to the centre, the
# bar to the spine buffers and the centre tap, and each spine buffer feeds the
# two tap gates on its side. Every other sink of clk moves to the centre tap.
set trunk [odb::dbNet_create $block clock_trunk]
set bar [odb::dbNet_create $block clock_bar]
set west_spine [odb::dbNet_create $block clock_west_spine]
set east_spine [odb::dbNet_create $block clock_east_spine]
set core_net [odb::dbNet_create $block clock_core]
set moved 0
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $core_net
  incr moved
}
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $trunk
[$centre findITerm A] connect $trunk
[$centre findITerm Y] connect $bar
foreach buffer [list $west $east $core_tap] {
  [$buffer findITerm A] connect $bar
}
[$west findITerm Y] connect $west_spine
[$east findITerm Y] connect $east_spine
[$core_tap findITerm Y] connect $core_net
foreach stream $west_taps {
  set input [dict get $taps $stream input]
  $input disconnect
  $input connect $west_spine
}
foreach stream $east_taps {
  set input [dict get $taps $stream input]
  $input disconnect
  $input connect $east_spine
}
puts "htree: [expr {$moved - 4}] sinks of clk, the four stream gates among them, moved to the centre tap"
global_connect

# Legalize the new cells, then fix the H and its gates in place
detailed_placement
set htree_cells [list $entry $centre $west $east $core_tap]
foreach stream [dict keys $taps] {
  lappend htree_cells [dict get $taps $stream gate] [dict get $gates $stream]
}
foreach inst $htree_cells {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts "htree: [$inst getName] ([[$inst getMaster] getName]) at [format %.3f [expr {$x / double($dbu)}]]\
    [format %.3f [expr {$y / double($dbu)}]] um"
}
check_placement

# Route the trunk, the bar and the spines wide on M6 and M7, and keep repair
# off them. The LEF's spacing table asks 0.072 um beside a wire this wide,
# over twice the minimum, so the rule sets the width alone. A width of twice
# the minimum would break the kit's rule against even multiples.
create_ndr -name $htree_rule -width [list M1:M5 *1 M6:M7 $htree_width M8:Pad *1] -spacing {M1:Pad *1}
foreach net [list $trunk $bar $west_spine $east_spine $core_net] {
  $net setSigType CLOCK
}
foreach net [list $trunk $bar $west_spine $east_spine] {
  assign_ndr -ndr $htree_rule -net [$net getName]
  set_dont_touch [$net getName]
}
foreach inst $htree_cells {
  set_dont_touch [$inst getName]
}

# Report the arrival at every tap at both corners, with the H's wires taken as M6
set_wire_rc -clock -layer $htree_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_pins {}
dict for {stream tap} $taps {
  dict set tap_pins "tap $stream" [get_pins -of_objects [get_nets [[[output_of [dict get $tap gate]] getNet] getName]] \
    -filter "direction == input"]
}
dict set tap_pins "centre tap" [get_pins clock_core_tap/Y]
source flow/top/clock_arrival.tcl
foreach corner {slow fast} {
  set arrivals {}
  dict for {label pin} $tap_pins {
    lassign [tap_arrival $pin $corner] early arrival
    puts "htree: $label [get_full_name $pin] arrives at [format %.1f $early] to [format %.1f $arrival] ps at the $corner corner"
    if {$label ne "centre tap"} {
      lappend arrivals $arrival
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts "htree: partition taps spread [format %.1f $spread] ps at the $corner corner"
  if {$spread > $tap_spread_max} {
    error "htree: the partition taps spread over [format %.1f $spread] ps at the $corner corner, over $tap_spread_max ps"
  }
}

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
