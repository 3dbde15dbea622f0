# Top level libraries

# Read the technology, cells, root arrays and the partition abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the slow corner alone up to placement, and both corners from the clock
# tree on. The macros and the partition's timing views come last in each.
if {[info exists ::env(FAST_LIBS)]} {
  set corners {slow fast}
  if {[info exists ::env(TYPICAL_MACRO_LIBS)]} {
    lappend corners typical
  }
  define_corners {*}$corners
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }

  # Read the typical corner too where leakage is measured at TT
  if {[info exists ::env(TYPICAL_MACRO_LIBS)]} {
    foreach lib [concat $::env(TYPICAL_LIBS) $::env(TYPICAL_MACRO_LIBS)] {
      read_liberty -corner typical $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
