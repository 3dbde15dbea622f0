# Trie partition placement checks

source flow/trie/open.tcl
set block [ord::get_db_block]
set failures {}

# Constraints: every endpoint and port timed, no clock gaps or loops
estimate_parasitics -placement
file mkdir $::env(REPORTS)
set setup_report $::env(REPORTS)/check_setup.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set text [read $handle]
close $handle
if {[string trim $text] ne ""} {
  lappend failures "check_setup found gaps in the constraints (see $setup_report)"
}
with_output_to_variable unconstrained {report_checks -unconstrained -path_group unconstrained -path_delay max -group_path_count 1}
if {[regexp {Path is unconstrained} $unconstrained]} {
  lappend failures "report_checks lists unconstrained paths"
}

# Macros: fixed, inside the core, apart from each other and on the manufacturing grid
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
puts "checks: [llength $macros] macros"
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# Supplies: every supply pin on its net, and each grid joined
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# Report and fail on any miss
foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies pass"
