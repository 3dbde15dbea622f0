# Trie partition power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Find the macros and the span of their supply pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set pin_x0 [$box xMin]
    set pin_x1 [$box xMax]
    foreach net {VDD VSS} {
      set pins [[$inst findITerm $net] getBBox]
      set pin_x0 [expr {max($pin_x0, [$pins xMin])}]
      set pin_x1 [expr {min($pin_x1, [$pins xMax])}]
    }
    lappend macros [lmap value [list [$box xMin] [$box xMax] $pin_x0 $pin_x1] {expr {$value / double($dbu)}}]
  }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Lay out the regular pairs. A pair that lands on a macro's edge or halo
# reaches neither the macro's supply pins, which end 0.048 um inside its edge,
# nor a row, and carries no current, so it is moved onto the pins. It stands
# macro_pin_strap_inset inside the pins' ends: the macro's signal pins lie on
# its edge, 0.024 um past the supply pins' ends, and a cut's M4 enclosure at
# the very end of a supply pin comes within 0.03 um of them (M4.S.2).
set regular_pairs {}
for {set x [expr {$core_x0 + $strap_offset - $strap_width / 2}]} {$x + $pair_width <= $core_x1} {set x [expr {$x + $strap_pitch}]} {
  set start $x
  set on_pins 0
  foreach macro $macros {
    lassign $macro x0 x1 pin_x0 pin_x1
    if {$x >= $pin_x0 + $macro_pin_strap_inset && $x + $pair_width <= $pin_x1 - $macro_pin_strap_inset} {
      set on_pins 1
    }
  }
  foreach macro $macros {
    lassign $macro x0 x1 pin_x0 pin_x1
    if {!$on_pins && $start < $x1 + $macro_halo && $start + $pair_width > $x0 - $macro_halo} {
      set start [expr {min(max($start, $pin_x0 + $macro_pin_strap_inset),
        $pin_x1 - $pair_width - $macro_pin_strap_inset)}]
    }
  }
  lappend regular_pairs [expr {round($start * $dbu) / double($dbu)}]
}

# Add a pair near each end of the rows beside a macro column, where the
# regular pattern leaves a row piece 4.4 um from its first via and the cells
# that crowd against the macro's pins draw their current along the thin rails.
# Each pair stands 2.5 um clear of the halo, since a via column right at the
# pin edge takes the M4 tracks that the pins escape on, and a pair that would
# stand close to a regular one is left out.
set edge_pairs {}
foreach macro $macros {
  lassign $macro x0 x1
  foreach start [list [expr {$x1 + $macro_halo + $edge_strap_inset}] \
    [expr {$x0 - $macro_halo - $edge_strap_inset - $pair_width}]] {
    set clear [expr {$start >= $core_x0 && $start + $pair_width <= $core_x1}]
    foreach other $macros {
      lassign $other a b
      if {$start < $b + $macro_halo && $start + $pair_width > $a - $macro_halo} {
        set clear 0
      }
    }
    foreach x $regular_pairs {
      if {abs($x - $start) < $pair_width + 0.5} {
        set clear 0
      }
    }
    if {$clear && [lsearch -real $edge_pairs $start] < 0} {
      lappend edge_pairs $start
    }
  }
}

# Straps that are the partition's supply pins
foreach start [lsort -real [concat $regular_pairs $edge_pairs]] {
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [format %.3f [expr {$start - $core_x0 + $strap_width / 2}]] -number_of_straps 1
}
puts "power grid: [llength $regular_pairs] regular strap pairs, at [lsort -real $regular_pairs]"
puts "power grid: [llength $edge_pairs] strap pairs beside the macro columns, at [lsort -real $edge_pairs]"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# Drop the straps onto the M4 supply pins of every macro they cross
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_connect -grid macros -layers [list M4 $strap_layer]
