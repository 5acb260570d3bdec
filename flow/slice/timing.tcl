# Slice timing setup

# Load both corners and both modes, so that repair sees hold in shift as well as in function
proc load_timing {database} {
  global libs sram_lib sdc_file shift_sdc_file platform_dir clock_wire_layer dont_use_cells
  global min_routing_layer max_routing_layer
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty $lib
    }
  }
  read_liberty $sram_lib
  read_db $database
  read_timing_modes
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Read the mode constraints, again after the tree so that port budgets follow it
proc read_timing_modes {} {
  global libs sram_lib sdc_file shift_sdc_file
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  if {[llength [get_scenes]] < 4} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libs($corner) [list $sram_lib]]
      }
    }
  }
  set_mode func
}

# Print worst setup and hold slack and the total negative slack of each scene
proc report_scenes {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set lines {}
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
      regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
      lappend lines $slack
    }
    puts [format "Timing: %s %s setup %s ps, hold %s ps" $stage $scene {*}$lines]
  }
  with_output_to_variable text {report_tns -max}
  puts "Timing: $stage [string trim $text]"
  with_output_to_variable text {report_tns -min}
  puts "Timing: $stage [string trim $text]"
}

# Print the clock insertion delay and skew at the flops and at the SRAM clock pins
proc report_clock_tree {stage} {
  foreach scene {func_slow func_fast} {
    set groups [dict create flops {} srams {}]
    set sram_pins [lsearch -all -inline -exact -index 1 \
      [lmap pin [get_pins -of_objects [get_cells -hierarchical *u_ram]] {list $pin [get_property $pin lib_pin_name]}] clk]
    foreach {group pins} [list flops [all_registers -rise_clock clk -edge_triggered -clock_pins] \
        srams [lmap item $sram_pins {lindex $item 0}]] {
      foreach pin $pins {
        if {$group eq "flops" && [get_property [$pin instance] is_macro]} {
          continue
        }
        with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          dict lappend groups $group [expr {($early + $late) / 2}]
        }
      }
    }
    dict for {group values} $groups {
      if {![llength $values]} {
        error "no clock arrival found at the $group in $scene"
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "Clock: %s %s %s %d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $stage $scene $group [llength $values] $low $high $mean [expr {$high - $low}]]
    }
    with_output_to_variable text {report_clock_skew -scenes $scene -digits 1}
    if {![regexp {([-0-9.]+) setup skew} $text -> skew]} {
      error "no skew reported in $scene"
    }
    puts "Clock: $stage $scene skew between related registers $skew ps"
  }
}

# Extract the routed wires and hand them to the timer through a SPEF file
proc extract_routed_parasitics {} {
  global platform_dir out_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
}
