# Top level layout picture

# Read the technology, cells, root arrays and the partition abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the layout
read_def $::env(PICTURE_DEF)

# Draw the blocks, cells and pins without the supply mesh, which would cover
# them, over the whole die or the window of PICTURE_AREA (um)
set window {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set window [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$window -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
