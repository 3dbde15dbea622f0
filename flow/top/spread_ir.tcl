# Static drop with spread block currents

set results $::env(RESULTS)
source $results/inputs.tcl

# Read the routed level
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Set the kit's wire resistances, in kilohm a micron at the layer's width and
# kilohm a cut. No Liberty is read, because the analysis would then price the
# cells that it holds anew.
dict for {name kilohms} $layer_resistance {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT"} {
    $layer setResistance [expr {1000 * $kilohms}]
  } else {
    $layer setResistance [expr {1000 * $kilohms * [$layer getWidth] / double($units)}]
  }
}

# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance
# (0.4 ohm a square)
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet
}
puts "spread-ir: M8 and M9 at [format %.3f $sheet] ohm a square"

# Cut the supply pins of every block into pieces of one rail pitch, each to
# become a sink of its own share of the block's power. The analysis would
# otherwise tie all pin shapes of a block to one node at their centres and
# put the block's whole current into the grid there. A partition's share is
# what its own analysis draws through the vias onto each piece, and a
# macro's goes by length.
set piece [expr {round($piece_um * $units)}]
proc pin_shapes {master net piece} {
  set shapes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set along_y [expr {$y1 - $y0 >= $x1 - $x0}]
      set span [expr {$along_y ? $y1 - $y0 : $x1 - $x0}]
      set count [expr {max(1, ($span + $piece - 1) / $piece)}]
      lappend shapes [list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 $along_y $span $count]
    }
  }
  return $shapes
}

# Give each via of a block's own draw to the nearest pin shape along its length
set shares {}
dict for {name nets} $draw {
  set master [[ord::get_db] findMaster $name]
  dict for {net vias} $nets {
    set shapes [pin_shapes $master $net $piece]
    set share {}
    foreach shape $shapes {
      lappend share [lrepeat [lindex $shape 7] 0.0]
    }
    foreach {x y amps} $vias {
      set best 0
      set nearest {}
      set k 0
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 along_y span count
        set along [expr {$along_y ? $y - $y0 : $x - $x0}]
        set distance [expr {($along_y ? abs($x - ($x0 + $x1) / 2) : abs($y - ($y0 + $y1) / 2)) \
          + max(0, -$along, $along - $span)}]
        if {$nearest eq {} || $distance < $nearest} {
          set best $k
          set nearest $distance
        }
        incr k
      }
      lassign [lindex $shapes $best] layer x0 y0 x1 y1 along_y span count
      set i [expr {min($count - 1, max(0, (($along_y ? $y - $y0 : $x - $x0) * $count) / $span))}]
      lset share $best $i [expr {[lindex $share $best $i] + $amps}]
    }
    dict set shares $name $net $share
  }
}

# Cut the pins of every block with a power into sinks
set sinks {}
set sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} { error "spread-ir: $name is turned $orient" }
  foreach net {VDD VSS} {
    set drawn [dict exists $shares [$master getName] $net]
    set pieces {}
    set k 0
    foreach shape [pin_shapes $master $net $piece] {
      lassign $shape layer x0 y0 x1 y1 along_y span count
      set share [lrepeat $count 0.0]
      if {$drawn} {
        set share [lindex [dict get $shares [$master getName] $net] $k]
      }
      incr k
      if {$along_y ? $orient in {R180 MX} : $orient in {R180 MY}} {
        set share [lreverse $share]
      }

      # Turn the shape into the level's frame
      if {$orient in {R180 MY}} {
        lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
      }
      if {$orient in {R180 MX}} {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
      }
      set x0 [expr {[$bbox xMin] + $x0}]
      set x1 [expr {[$bbox xMin] + $x1}]
      set y0 [expr {[$bbox yMin] + $y0}]
      set y1 [expr {[$bbox yMin] + $y1}]
      for {set i 0} {$i < $count} {incr i} {
        set a [expr {$span * $i / $count}]
        set b [expr {$span * ($i + 1) / $count}]
        if {$along_y} {
          set shape [list [expr {$x1 - $x0}] [expr {$b - $a}] $x0 [expr {$y0 + $a}]]
        } else {
          set shape [list [expr {$b - $a}] [expr {$y1 - $y0}] [expr {$x0 + $a}] $y0]
        }
        set size ${net}_${layer}_[lindex $shape 0]_[lindex $shape 1]
        dict set sizes $size [list $net $layer {*}[lrange $shape 0 1]]
        lappend pieces [list $size {*}[lrange $shape 2 3] [expr {$b - $a}] [lindex $share $i]]
      }
    }
    [$inst findITerm $net] disconnect

    # Share the block's power by its own draw where there is one, else by length
    set by [expr {$drawn ? 4 : 3}]
    set sum 0.0
    foreach item $pieces {
      set sum [expr {$sum + [lindex $item $by]}]
    }
    set index 0
    foreach item $pieces {
      lassign $item size x y
      lappend sinks [list spread_${name}_${net}_[incr index] $net $size $x $y \
        [expr {[dict get $watts $name] * [lindex $item $by] / $sum}]]
    }
    puts "spread-ir: $name $net over [llength $pieces] pieces, [expr {$drawn ? "as drawn" : "by length"}]"
  }
}

# Write the sinks as blocks with one pin each, and read them in. A master
# made in the database alone is unknown to the timer, which stops the
# analysis.
set lef [open $results/sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {size shape} $sizes {
  lassign $shape net layer width height
  set width [expr {double($width) / $units}]
  set height [expr {double($height) / $units}]
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  puts $lef "MACRO sink_$size\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
  puts $lef "        RECT 0 0 $width $height ;\n    END\n  END $net\nEND sink_$size"
}
puts $lef "END LIBRARY"
close $lef
read_lef $results/sinks.lef

# Place the sinks on the pins that they replace, and list the layer of each
set listing [open $results/sinks.csv w]
puts $listing "sink,layer"
foreach sink $sinks {
  lassign $sink name net size x y power
  puts $listing "$name,[lindex [split $size _] 1]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sink_$size] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm $net] connect [$block findNet $net]
  dict set watts $name $power
}
close $listing
puts "spread-ir: [llength $sinks] sinks"

# Give every instance its power, the sinks in place of their blocks
set total 0.0
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name] || [[$inst getMaster] isBlock] && ![string match spread_* $name]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  if {![string match spread_*_VSS_* $name]} {
    set total [expr {$total + [dict get $watts $name]}]
  }
  incr powered
}
puts "spread-ir: $powered instances, [format %.2f [expr {1000 * $total}]] mW"

# Solve each rail. The analysis feeds a net at all its pins, so where bump
# points are given, the pins become plain straps and a new pin holds one
# square of the strap width at each point.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {[dict exists $sources $net]} {
    set straps [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
    set half [expr {round($source_um * $units / 2)}]
    foreach point [dict get $sources $net] {
      lassign $point layer x y
      set x [expr {round($x * $units)}]
      set y [expr {round($y * $units)}]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "spread-ir: $net fed at [llength [dict get $sources $net]] points"
  } else {
    puts "spread-ir: $net fed at its pins"
  }
  analyze_power_grid -net $net -voltage_file $results/$net.csv -enable_em -em_outfile $results/$net.current.csv
}
