# Metal change file reader

# Return the spares that a change takes, as a dict of name and master, its
# pin lines, each a list of cell, pin and net, and the layer ranges that it
# gives single nets, as a dict
proc read_eco_patch {path} {
  set cells {}
  set pins {}
  set ranges {}
  set handle [open $path]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      cell {
        if {[llength $words] < 4} {
          error "metal eco: line $number names no master or purpose: $line"
        }
        dict set cells [lindex $words 1] [lindex $words 2]
      }
      pin {
        if {[llength $words] != 4} {
          error "metal eco: line $number is not 'pin CELL PIN NET': $line"
        }
        lappend pins [lrange $words 1 3]
      }
      route {
        if {[llength $words] != 3 || ![regexp {^M\d-M\d$} [lindex $words 2]]} {
          error "metal eco: line $number is not 'route NET LOW-HIGH': $line"
        }
        dict set ranges [lindex $words 1] [lindex $words 2]
      }
      default {
        error "metal eco: line $number is not a cell, pin or route line: $line"
      }
    }
  }
  close $handle
  return [list $cells $pins $ranges]
}
