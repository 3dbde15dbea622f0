# Open a finished level

# Read the technology, cells, macros and partition abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the Liberty of each corner of this session, cells first
set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the finished layout
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
