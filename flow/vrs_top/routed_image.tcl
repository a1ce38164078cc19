# Routed block picture

# Run without a display (QT_QPA_PLATFORM=offscreen). Wires and cells are
# drawn only where they span a few pixels, so the picture is taken at
# 0.1 um a pixel, and the make target top-routed-image scales it down and
# reduces its colors to keep the file small.
read_db $::env(IMAGE_ODB)

proc save_block_image {} {
  # show the signal wires on M2 to M7 and the cells
  # The supply straps on M7 to M9 and the pins are left out, because
  # they would cover the spine's wiring.
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/V1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  save_image -resolution 0.1 $::env(IMAGE_RAW)
}

gui::show save_block_image false
if {![file exists $::env(IMAGE_RAW)]} {
  error "routed_image: no picture written"
}
puts "routed_image: wrote [file tail $::env(IMAGE_RAW)]"
