# Layout picture

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the layout
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and straps, without the rails that hide the cells.
# The view needs the GUI, which runs these commands and closes again.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Layers/M1} visible false
  gui::set_display_controls {Layers/M2} visible false
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)
" false
