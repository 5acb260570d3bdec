# Interim slice views from a slice database with its clock tree

# Until the slice flow writes its routed views, the top can time against views
# written here from the slice's tree or routed database, one corner a session.
set platform_dir $::env(PLATFORM_DIR)
set database $::env(SLICE_DB)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set tag [dict get {slow SS fast FF typ TT} $corner]
set lib_dir $platform_dir/lib/NLDM

# Load one corner of the kit and the SRAM
foreach flavor {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $database

# Time the slice with its tree propagated, without the driving cell of its own ports
set ::env(SDC_FOR_VIEWS) 1
read_sdc constraints/lmu_slice.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $view_dir
write_timing_model -library_name lmu_slice_$corner -cell_name lmu_slice $view_dir/lmu_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lmu_slice.lef
}
puts "slice_views: written $view_dir/lmu_slice_$corner.lib from $database"
