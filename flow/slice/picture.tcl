# Slice layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the grid, rows and names
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
