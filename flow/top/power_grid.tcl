# Top level power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the channels, under the M8 and M9 mesh
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]

# Lay the M8 pairs by the partition rows. Each row gets a pair just inside
# both ends of its straps and pairs evenly between, at most mesh_m8_pitch
# apart, so that no partition strap ends beyond its last crossing and no 0.12 um
# strap runs more than one pitch between two crossings. pdngen drops the second
# net of a pair laid one at a time this close, so each row is one pattern.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    dict set partition_rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
if {[dict size $partition_rows] != 2} {
  error "power grid: expected two rows of $partition_master, found [dict size $partition_rows]"
}
set pair [expr {2 * $mesh_m8_width + $mesh_spacing}]
set m8_pairs 0
dict for {low high} $partition_rows {
  set first [expr {$low + $mesh_m8_end}]
  set last [expr {$high - $mesh_m8_end - $pair}]
  set count [expr {int(ceil(($last - $first) / $mesh_m8_pitch))}]
  set step [expr {floor(1000 * ($last - $first) / $count) / 1000}]
  add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing $mesh_spacing -pitch $step \
    -offset [format %.3f [expr {$first + $mesh_m8_width / 2}]] -number_of_straps [expr {$count + 1}] \
    -starts_with POWER
  incr m8_pairs [expr {$count + 1}]
}

# Add one pair along the middle channel between the rows
lassign [lsort -real [dict keys $partition_rows]] south north
set middle [expr {([dict get $partition_rows $south] + $north) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing $mesh_spacing -pitch [expr {2 * $pair}] \
  -offset [format %.3f [expr {$middle - $pair / 2 + $mesh_m8_width / 2}]] -number_of_straps 1 -starts_with POWER
incr m8_pairs
puts "power grid: $m8_pairs M8 pairs"
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing $mesh_spacing \
  -pitch $mesh_m9_pitch -offset $mesh_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays between M5 and M8 and between M8 and M9 break the
# deck's cut spacing, so their cuts are spread out. A stack across a 1.6 um M8
# strap is also held to seven rows, because a full-width stack leaves M6 pads
# taller than M6's 0.64 um width limit and V7 arrays that overhang their M7
# pads (M6.W.2, V7.M7.EN.1).
set stack_rows 7
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows -max_columns $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M5 straps onto the M4 supply pins of the root arrays
define_pdn_grid -name roots -macro -cells $root_master -voltage_domains CORE
add_pdn_connect -grid roots -layers {M4 M5}

# Join the partitions' M5 supply pins to the mesh
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows -max_columns $stack_rows
