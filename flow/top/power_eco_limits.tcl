# lmu_top power recovery ECO, limits stage: the routed ECO (power_eco.tcl, then the threshold swaps of
# power_eco_vt.tcl) can leave a few pins over
# a slew or capacitance limit that the release database did not have. Each such input pin gets a
# repeater half way along its wire, as the release ECO does; setup and hold are repaired if the
# repeaters take them under the margins, the changed nets are routed again and extracted, and the
# stage writes the ECO's final database. It fails when a margin or a limit is still missed after
# three rounds.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The ECO swapped cells to RVT: its Liberty at both corners and its fillers
foreach {corner tag} {slow SS fast FF} {
  foreach file {AO_RVT_@_nldm_211120.lib.gz INVBUF_RVT_@_nldm_220122.lib.gz OA_RVT_@_nldm_211120.lib.gz
                SEQ_RVT_@_nldm_220123.lib SIMPLE_RVT_@_nldm_211120.lib.gz} {
    lappend libs($corner) $lib_dir/asap7sc7p5t_[string map [list @ $tag] $file]
  }
}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend filler_cells ${cell}_ASAP7_75t_R
}
load_corners
read_db $out_dir/eco_vt.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_layout_rules
puts "power_eco_limits: [keep_clamp_nets] slice output nets kept as synthesized"
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
read_spef $out_dir/eco_vt.spef
time_ports_on_wires

set eco_setup_margin 5
set eco_hold_margin 8
set slew_buffer BUFx6f_ASAP7_75t_L

proc slack_line {} {
  return [format "setup at SS %.1f ps, hold at FF %.1f ps, hold at SS %.1f ps" \
    [corner_slack slow max] [corner_slack fast min] [corner_slack slow min]]
}
proc limit_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
# Pins over a limit in the release database, as the routed ECO recorded them
set file [open $out_dir/release_limits.txt]
set release_limits [split [string trim [read $file]] \n]
close $file
proc new_limit_pins {} {
  set pins {}
  foreach name [limit_pins] {
    if {$name ni $::release_limits} {
      lappend pins $name
    }
  }
  return $pins
}
proc net_pins {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

puts "power_eco_limits: start [slack_line], [llength [new_limit_pins]] new pins over a limit"
file copy -force $out_dir/eco_vt.spef $out_dir/final.spef

# Up to three rounds, since the new routes move the slew of nearby pins a little
for {set round 1} {$round <= 3} {incr round} {
  set slow [new_limit_pins]
  if {[llength $slow] == 0} {
    break
  }
  set before [net_pins $block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  global_route -start_incremental
  set dbu [$block getDefUnits]
  set inserted 0
  foreach name $slow {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach iterm [[$db_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$db_pin getAvgXY] - load_x load_y
    lassign [$driver getAvgXY] - driver_x driver_y
    insert_buffer -buffer_cell $slew_buffer -load_pins [list $pin] \
      -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name eco_slew${round}_ -net_name eco_slew${round}_
    incr inserted
  }
  puts "power_eco_limits: round $round: $inserted repeaters inserted, [slack_line]"
  if {[corner_slack slow max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[corner_slack fast min] < $eco_hold_margin || [corner_slack slow min] < $eco_hold_margin} {
    repair_hold $eco_hold_margin
  }

  # Legalize the new cells with every other cell locked, then route again every changed net
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $placed [$inst getName]]
    }
  }
  check_placement -verbose
  set rerouted 0
  dict for {net pins} [net_pins $block] {
    if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
      set wire [[$block findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "power_eco_limits: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/power_eco_limits_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/final.spef
  read_spef $out_dir/final.spef
  time_ports_on_wires
}
report_corners power_eco_final
set final_limits [new_limit_pins]
puts "power_eco_limits: final [slack_line], [llength $final_limits] new pins over a limit"

report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "power_eco_limits: written $out_dir/final.odb, final.def, final.v and final.spef"

if {[corner_slack slow max] < $eco_setup_margin || [corner_slack fast min] < $eco_hold_margin
    || [corner_slack slow min] < $eco_hold_margin || [llength $final_limits] > 0} {
  error "power_eco_limits: margins or limits missed"
}
