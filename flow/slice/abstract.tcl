# Slice abstract and timing view

source [file join [file dirname [info script]] settings.tcl]

# Load one corner only, since a second corner leaks its delays into the view
set corner $::env(VIEW_CORNER)
foreach lib $libs($corner) {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $out_dir/placed.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
