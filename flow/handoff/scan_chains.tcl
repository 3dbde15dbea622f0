# Hand-off scan chain table

source flow/handoff/open.tcl

# Read the functional constraints, whose clocks the table names
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read each partition's chains from its own table: the summary rows first,
# then the flops of each chain in order
set segments {}
foreach entry $::env(PARTITION_CHAINS) {
  lassign [split $entry =] master table
  set summary {}
  set members {}
  set chain ""
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(yes|no)$} $line -> name in out length clock inverts]} {
      dict set summary $name [list $in $out $length $clock [expr {$inverts eq "yes"}]]
    } elseif {[regexp {^chain (\d+)$} $line -> chain]} {
      dict set members $chain {}
    } elseif {$chain ne "" && [regexp {^\d+\s+(\S+)$} $line -> flop]} {
      dict lappend members $chain $flop
    }
  }
  close $handle
  dict for {name row} $summary {
    lassign $row in out length clock inverts
    set flops [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    if {[llength $flops] != $length} {
      error "chains: $table lists [llength $flops] flops for chain $name of length $length"
    }
    dict set segments $master $in [dict create name $name out $out clock $clock inverts $inverts flops $flops]
  }
  puts "chains: [dict size $summary] chains of $master from $table"
}

# Find what a net feeds through buffers and inverters: scan flops, partition
# scan inputs and scan output ports, each with the inversions on the way
proc chain_followers {net} {
  set found {}
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $::segments $master]} {
        if {[dict exists $::segments $master $pin]} {
          lappend found [list block [list $inst $pin] $inverted]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } else {
        set cell [sta::find_liberty_cell $master]
        if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend stack [list [$output getNet] [expr {$inverted ^ [$cell is_inverter]}]]
            }
          }
        }
      }
    }
  }
  return $found
}

# Name an instance as the timer and the constraints do, without the database's
# escapes before brackets
proc timer_name {inst} {
  regsub -all {\\(.)} [$inst getName] {\1}
}

# Name the one clock that reaches a pin
proc pin_clock {name} {
  set clocks [lsort -unique [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "chains: $name is clocked by '[join $clocks]', not by one clock"
  }
  return [lindex $clocks 0]
}

# Count the scan flops, which are the cells with a scan input. The spare
# flops (spare_*) keep their scan pins tied until a fix takes them, so they
# stay off the chains and are counted apart. A spare whose scan input a fix
# has moved off its tie net must be on a chain like any other flop.
set scan_flops {}
set spare_flops 0
set spares_on_chains {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  set tied [expr {[$scan_in getNet] ne "NULL" && [string match spare_*_low [[$scan_in getNet] getName]]}]
  if {[string match spare_* [$inst getName]] && $tied} {
    incr spare_flops
  } else {
    dict set scan_flops [timer_name $inst] 0
    if {[string match spare_* [$inst getName]]} {
      lappend spares_on_chains [timer_name $inst]
    }
  }
}
puts "chains: $spare_flops spare flops stay off the chains, [llength $spares_on_chains] are on them: $spares_on_chains"

# Trace every chain from its scan input port
set used {}
set rows {}
set lists {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set clocks {}
  set inverted 0
  while 1 {
    set found [chain_followers $net]
    if {[llength $found] != 1} {
      error "chains: chain $chain forks or ends after [llength $flops] flops, at '[join $found {, }]'"
    }
    lassign [lindex $found 0] kind item flipped
    set inverted [expr {$inverted ^ $flipped}]
    if {$kind eq "port"} {
      set out $item
      break
    }
    if {$kind eq "flop"} {
      set name [timer_name $item]
      if {![dict exists $scan_flops $name]} {
        error "chains: chain $chain meets the spare flop $name"
      }
      if {[dict get $scan_flops $name]} {
        error "chains: chain $chain meets $name a second time"
      }
      dict set scan_flops $name 1
      lappend flops $name
      foreach iterm [$item getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend clocks [pin_clock $name/[[$iterm getMTerm] getName]]
        }
      }
      set inverted [expr {!$inverted}]
      set net [[$item findITerm QN] getNet]
    } else {
      lassign $item inst pin
      set master [[$inst getMaster] getName]
      set segment [dict get $segments $master $pin]
      set copy [timer_name $inst]
      if {[dict exists $used "$copy $pin"]} {
        error "chains: chain $chain meets $copy/$pin a second time"
      }
      dict set used "$copy $pin" $chain
      lappend flops {*}[lmap flop [dict get $segment flops] {string cat $copy / $flop}]
      lappend clocks [pin_clock $copy/[dict get $segment clock]]
      set inverted [expr {$inverted ^ [dict get $segment inverts]}]
      set net [[$inst findITerm [dict get $segment out]] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "chains: chain $chain mixes the clocks [join $clocks {, }]"
  }
  lappend rows [list $chain $port $out [llength $flops] [lindex $clocks 0] [expr {$inverted ? "yes" : "no"}]]
  lappend lists $chain $flops
  puts "chains: chain $chain from $port to $out, [llength $flops] flops on [lindex $clocks 0]"
}

# Every chain of every partition copy must lie on a chain of the level
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $segments $master]} {
    foreach pin [dict keys [dict get $segments $master]] {
      if {![dict exists $used "[timer_name $inst] $pin"]} {
        error "chains: the chain from [timer_name $inst]/$pin lies on no chain of $design"
      }
    }
  }
}

# Every scan flop of the level must lie on a chain
set missing [lmap {name on} $scan_flops {expr {$on ? [continue] : $name}}]
if {[llength $missing]} {
  error "chains: [llength $missing] of [dict size $scan_flops] scan flops lie on no chain, first [lindex $missing 0]"
}

# Write the table, then the flops of each chain from its scan input
set handle [open $::env(VIEW) w]
puts $handle "# $::env(TITLE)"
puts $handle "# Traced by flow/handoff/scan_chains.tcl (make handoff) from $::env(DATABASE)"
puts $handle "# Each flop shifts in on SI from the previous flop's QN, so every flop inverts. Flops are"
puts $handle "# named as in the constraints, and those of a partition below its instance."
puts $handle "# The level's $spare_flops spare flops (spare_*) are on no chain."
if {[llength $spares_on_chains]} {
  puts $handle "# Spare flops on a chain by a fix: [join $spares_on_chains {, }]."
}
puts $handle ""
puts $handle [format "%-6s %-12s %-12s %-7s %-6s %s" chain scan_in scan_out length clock inverts]
foreach row $rows {
  puts $handle [format "%-6s %-12s %-12s %-7s %-6s %s" {*}$row]
}
foreach {chain flops} $lists {
  puts $handle ""
  puts $handle "chain $chain"
  set position 0
  foreach flop $flops {
    puts $handle [format "%-5d %s" [incr position] $flop]
  }
}
close $handle
