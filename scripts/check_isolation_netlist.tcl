# Audit netlist of the top

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(AUDIT_NETLIST_DIR)
set sources $::env(AUDIT_NETLIST_RTL)
file mkdir $out_dir/lib

# Unpack the LVT libraries at the slow corner
set libs {}
foreach group {SEQ_LVT_SS_nldm_220123 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  set source [glob $lib_dir/asap7sc7p5t_${group}.lib*]
  set target $out_dir/lib/asap7sc7p5t_${group}.lib
  if {[string match *.gz $source]} {
    exec gunzip -c $source > $target
  } else {
    file copy -force $source $target
  }
  lappend libs $target
}
file copy -force $lib_dir/fakeram7_128x64.lib $out_dir/lib/fakeram7_128x64.lib

# Read the kit cells as boxes, then the RTL
foreach lib $libs {
  read_liberty -lib $lib
}
read_liberty -lib $out_dir/lib/fakeram7_128x64.lib
read_slang --top lmu_top --blackboxed-module lmu_slice {*}$sources
hierarchy -top lmu_top

# Keep the isolation enable under its RTL name, which the UPF names
setattr -set keep 1 w:isolation_pass

# Map to LVT cells
synth -top lmu_top -flatten -run :fine
opt -full
techmap
opt -fast
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty [lindex $libs 0]
set abc_libs {}
foreach lib [lrange $libs 1 end] {
  lappend abc_libs -liberty $lib
}
# Map with the classic mapper, because ABC stops with status B on this design under the default script.
abc -script {+strash;dch,-f;map;topo} {*}$abc_libs
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat
write_verilog -noattr -noexpr $out_dir/lmu_top.v

# Write the slice ports for the audit
design -reset
foreach lib $libs {
  read_liberty -lib $lib
}
read_liberty -lib $out_dir/lib/fakeram7_128x64.lib
read_slang --top lmu_slice {*}$sources
blackbox lmu_slice
write_verilog -noattr -blackboxes $out_dir/lmu_slice_ports.v
