# lmu_top layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# The power recovery ECO's database also holds RVT cells
if {[info exists ::env(PICTURE_RVT)]} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_lef $slice_lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and regions without the power grid, and the wires once routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $placed_image_width $::env(PICTURE_PNG)
puts "picture: written $::env(PICTURE_PNG)"
