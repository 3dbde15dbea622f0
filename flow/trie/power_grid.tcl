# Trie partition power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# Add a pair near each end of the rows beside a macro column, where the
# regular pattern leaves a row piece 4.4 um from its first via and the cells
# that crowd against the macro's pins draw their current along the thin rails.
# Each pair stands 2.5 um clear of the halo, since a via column right at the
# pin edge takes the M4 tracks that the pins escape on, and a pair that would
# stand close to a regular one is left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set edge_pairs {}
foreach box $macro_boxes {
  lassign $box x0 x1
  foreach start [list [expr {$x1 + $macro_halo + $edge_strap_inset}] \
    [expr {$x0 - $macro_halo - $edge_strap_inset - $pair_width}]] {
    set clear [expr {$start >= $core_x0 && $start + $pair_width <= $core_x1}]
    foreach other $macro_boxes {
      lassign $other a b
      if {$start < $b + $macro_halo && $start + $pair_width > $a - $macro_halo} {
        set clear 0
      }
    }
    for {set x [expr {$core_x0 + $strap_offset - $strap_width / 2}]} {$x < $core_x1} {set x [expr {$x + $strap_pitch}]} {
      if {abs($x - $start) < $pair_width + 0.5} {
        set clear 0
      }
    }
    if {$clear && [lsearch -real $edge_pairs $start] < 0} {
      lappend edge_pairs $start
    }
  }
}
foreach start [lsort -real $edge_pairs] {
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [format %.3f [expr {$start - $core_x0 + $strap_width / 2}]] -number_of_straps 1
}
puts "power grid: [llength $edge_pairs] strap pairs beside the macro columns, at [lsort -real $edge_pairs]"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# Drop the straps onto the M4 supply pins of every macro they cross
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_connect -grid macros -layers [list M4 $strap_layer]
