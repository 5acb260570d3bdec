# lmu_top clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_corners
read_db $out_dir/placed.odb
read_flow_constraints
set_layout_rules
puts "cts: [keep_clamp_nets] slice output nets kept as synthesized"
set members [region_members]
set block [ord::get_db_block]

# Build the trees of clk and clk_csr
estimate_parasitics -placement
set tree_limits [expr {[info exists ::env(TOP_CTS_LIMITS)] ? $::env(TOP_CTS_LIMITS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Measure how far each slice clock pin leads the top's registers
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "name == clk"]
set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $slice_master} {
    lappend register_pins $pin
  }
}
proc mean_register_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}
set wanted_lead(slow) [slice_insertion slow max]
set wanted_lead(fast) [slice_insertion fast min]
proc slice_leads {label} {
  set shortfall {}
  foreach corner {slow fast} {
    set mean [mean_register_arrival $::register_pins $corner]
    foreach pin $::slice_pins {
      set lead [expr {$mean - [pin_arrival $pin $corner]}]
      puts [format "%s: %s %s leads the registers' mean %.1f ps by %.1f ps, its insertion delay is %.1f ps" \
        $label [get_full_name $pin] $corner $mean $lead $::wanted_lead($corner)]
      if {$corner eq "fast"} {
        dict set shortfall [get_full_name $pin] [expr {$lead - $::wanted_lead($corner)}]
      }
    }
  }
  return $shortfall
}
set excess [slice_leads cts]

# Delay a slice clock pin that leads by more than its insertion delay.
# The tree builder ignores latency on pins, so the delay goes in as buffers ahead of the pin.
set delay_cell [get_lib_cells */$slice_delay_buffer]
set added 0
foreach pin $slice_pins {
  set name [get_full_name $pin]
  set steps [expr {int(floor([dict get $excess $name] / $slice_delay_step))}]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell $slice_delay_buffer -load_pins [list $pin] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
    incr added
  }
}
puts "cts: $added delay buffers ahead of slice clock pins"
if {$added > 0} {
  estimate_parasitics -placement
  slice_leads cts_delayed
}

# Time port budgets against the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# Repair setup at SS and hold at FF, with scan_en free so that shift paths are held too
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
puts "cts: released [release_repair_cells $members] repair cells from their regions"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts_repaired
slice_leads cts_repaired
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
puts "cts: written $out_dir/cts.odb"
