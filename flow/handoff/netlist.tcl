# Hand-off netlist

source flow/handoff/open.tcl

# Leave out the cells without signal pins (taps, fill and decaps), which no
# timing library describes
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] masters without signal pins are left out"
write_verilog -remove_cells $physical $::env(VIEW)
