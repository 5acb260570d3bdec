# lmu_top ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_corners
read_db $out_dir/routed.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_layout_rules
puts "eco: [keep_clamp_nets] slice output nets kept as synthesized"
set block [ord::get_db_block]
set members [region_members]

# Time on extracted wires, which the timer sees once read back as SPEF
define_process_corner -ext_model_index 0 X
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  read_spef $::out_dir/$name.spef
  time_ports_on_wires
}
extract_wires eco_start
report_corners eco_start

# Pins and places of every net, to find the nets that the repair touches
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Repair to margins, since sign-off reads hold at FF a few ps below the router's own extraction
set eco_setup_margin 5
set eco_hold_margin 8
set port_buffer BUFx2_ASAP7_75t_L
set slew_buffer BUFx6f_ASAP7_75t_L
set setup_misses [expr {[corner_slack slow max] < $eco_setup_margin}]
set hold_misses [expr {[corner_slack fast min] < $eco_hold_margin}]

# Find the input ports that reach logic with no buffer between, since setup repair may take one out
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [$net isDoNotTouch]} {
    continue
  }
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend unbuffered $bterm
  }
}
puts "eco: [llength $unbuffered] input ports without a buffer"

# Find the output ports driven by logic, which the top chains' scan output gates are: the
# port buffers go in before the chains are stitched, while those gates still drive a constant
set unbuffered_out {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    lappend unbuffered_out $bterm
  }
}
puts "eco: [llength $unbuffered_out] output ports without a buffer"

# Find the pins over their slew limit. repair_design is not used here, because on routed wires it
# also buffers every net that runs over a slice, some 14,000 of them.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slow_pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_report]
set slow_pins [lmap {line pin} $slow_pins {set pin}]
puts "eco: [llength $slow_pins] pins over their slew limit"

if {$setup_misses || $hold_misses || [llength $unbuffered] > 0 || [llength $unbuffered_out] > 0 || [llength $slow_pins] > 0} {
  set before [net_shapes $block]

  # Drive each slow pin from a repeater half way along its wire
  foreach name $slow_pins {
    set pin [get_pins $name]
    set db_pin [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach iterm [[$db_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$db_pin getAvgXY] - load_x load_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell $slew_buffer -load_pins [list $pin] \
      -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name eco_slew -net_name eco_slew
  }

  # Buffer those ports beside their pins
  foreach bterm [concat $unbuffered $unbuffered_out] {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max(0.5, ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDefUnits])}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDefUnits]}]
    insert_buffer -buffer_cell $port_buffer -net [sta::db_net_to_sta [$bterm getNet]] -location [list $x $y] \
      -buffer_name eco_port -net_name eco_port
  }

  # Repair on the extracted wires with the fillers out of the rows
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_hold $eco_hold_margin
  puts "eco: released [release_repair_cells $members] repair cells from their regions"
  detailed_placement
  check_placement -verbose

  # Route again every net whose pins changed or moved
  set after [net_shapes $block]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

  # Route again from the wires left while markers remain, since one call stops once its count
  # no longer falls, and hold buffers packed into the spine can leave a few hundred
  for {set round 1} {$round <= 3} {incr round} {
    set handle [open $out_dir/eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$markers == 0} {
      break
    }
    puts "eco: $markers markers left, routing again, round $round"
    detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract_wires final
  report_corners eco_repaired
} else {
  puts "eco: setup and hold met on extracted wires, nothing to repair"
}

# Report the final timing
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "eco: written $out_dir/final.odb, final.def and final.v"
