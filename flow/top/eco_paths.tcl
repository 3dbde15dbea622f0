# Timing through the nets of a metal change

set ::clock_tree_built 1
source flow/top/open.tcl
read_spef $::env(SPEF)
source flow/top/eco_patch.tcl
lassign [read_eco_patch $::env(ECO_PATCH)] cells pins ranges
set block [ord::get_db_block]

# Collect the nets that the change names and those that its pins leave. On
# the start layout the pins are still on the nets that they leave.
set names {}
foreach entry $pins {
  lassign $entry cell_name pin_name net_name
  lappend names $net_name
  set iterm [[$block findInst $cell_name] findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    lappend names [[$iterm getNet] getName]
  }
}

# Write the worst setup and hold slack of the paths through each net
set out [open $::env(PATHS_OUT) w]
puts $out "# net\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
foreach name [lsort -unique $names] {
  set net [get_nets -quiet $name]
  if {$net eq "" || [string match spare_*_high $name] || [string match spare_*_low $name]} {
    continue
  }
  set row [list $name]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $net -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend row - -
    } else {
      lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [join $row \t]
}
close $out
puts "eco paths: wrote $::env(PATHS_OUT)"
