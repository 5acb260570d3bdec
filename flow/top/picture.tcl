# lmu_top layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slice_lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, leave the grid and wires out
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -width $placed_image_width $::env(PICTURE_PNG)
puts "picture: written $::env(PICTURE_PNG)"
