# lmu_top timing setup shared by the stages after placement

# Load the kit and slice views at the slow and fast corners
proc load_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::slice_libs($corner)
  }
}

# Read the constraints again once the wires are extracted, so that the port reference is picked
# from the arrivals that sign-off sees. On estimated wires the pick is no better: read there, it
# made the neighbor inputs miss hold by 51 ps at global route, and repair added 29,000 buffers.
proc time_ports_on_wires {} {
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Read the functional constraints with scan_en left free, so that shift paths get hold repair too
proc read_flow_constraints {} {
  read_sdc $::sdc_file

  # The port budgets count from the register nearest the clock's mean arrival, which the SDC
  # picks as it is read. Once the tree is built, read it again with the arrivals propagated, as
  # sign-off does. Read once, and before the wires' parasitics, it picks from ideal arrivals, and
  # hold at the neighbor inputs then read up to 20 ps better in the layout than at sign-off.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    read_sdc $::sdc_file
  }
  unset_case_analysis [get_ports scan_en]

  # Freeing scan_en joins two modes that never meet. With scan_en low every scan_out gate
  # holds its output low, and with it high the isolation gate's output is high, so no path
  # through that gate reaches a scan output in either mode, as sign-off's two modes show.
  set_false_path -through [get_pins u_isolation_gate/Y] -to [get_ports scan_out*]
  set_timing_derate -early [expr {1.0 - $::setup_derate}]
  set_timing_derate -late [expr {1.0 + $::setup_derate}]
}

proc set_layout_rules {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use [concat $::dont_use_cells $::hold_cells]
  set_routing_layers -signal $::signal_min_layer-$::signal_max_layer -clock $::clock_min_layer-$::signal_max_layer
}

# Keep repair cells off the nets from slice outputs to their clamps, which would
# otherwise see a floating input while the slice rail is down
proc keep_clamp_nets {} {
  set count 0
  foreach slice [get_cells -filter "ref_name == $::slice_master"] {
    foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
      set_dont_touch [get_nets -of_objects $pin]
      incr count
    }
  }
  return $count
}

# Insertion delay of the slice from its timing view at the sharpest clock edge, in ps
proc slice_insertion {corner kind} {
  set file [open $::slice_libs($corner)]
  set text [read $file]
  close $file
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0 || ![regexp {values\("([-0-9.eE+]+)} [string range $text $at [expr {$at + 400}]] -> value]} {
    error "no ${kind}_clock_tree_path in $::slice_libs($corner)"
  }
  return $value
}

# Clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

# Take repair cells out of the floorplan's regions before legalizing, or
# the legalizer pulls them back into the region of their driver
proc release_repair_cells {members} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {![dict exists $members [$inst getName]]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  return $released
}

proc region_members {} {
  set members {}
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
  }
  return $members
}

# Worst slack of one corner over all path groups, setup (max) or hold (min), in ps
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
  set slacks [lmap {line value} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text] {set value}]
  if {[llength $slacks] == 0} {
    error "no $side slack found for $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Worst setup and hold slack of each corner, and the total negative slack, one line each
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s worst setup %.1f ps, worst hold %.1f ps" $stage $corner \
      [corner_slack $corner max] [corner_slack $corner min]]
  }
  foreach side {max min} {
    with_output_to_variable text [list report_tns -$side]
    puts "$stage: [string trim $text]"
  }
}

# Repair hold with the hold buffers freed, which stay out of every other repair
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}
