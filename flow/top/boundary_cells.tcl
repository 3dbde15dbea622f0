# Boundary flop cells

# Give each flop of the table its cell, and with hold set keep it there
proc set_boundary_cells {table hold} {
  set block [ord::get_db_block]
  set handle [open $table]
  set swapped 0
  set count 0
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] kind name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $handle
      error "boundary: no flop $name"
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      close $handle
      error "boundary: no cell $cell"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
      }
      if {![$inst swapMaster $master]} {
        close $handle
        error "boundary: $name cannot take $cell"
      }
      incr swapped
    }
    if {$hold} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  close $handle
  puts "boundary: $count flops at the partition boundary, $swapped given their cell[expr {$hold ? ", all held" : ""}]"
}
