# lmu_top power recovery ECO, threshold stage: on the routed ECO with its extracted parasitics
# (power_eco.tcl), swap cells to the slower threshold flavor of the same footprint wherever the
# extracted slack allows, SLVT to LVT and then LVT to RVT in bands of falling slack. The routed
# ECO judged its swaps on the release's wires for every net that it routed again; here every
# wire is the final one. A flavor swap keeps the footprint, the pins and every wire, so nothing is
# routed again and the parasitics stay those of the route. Swaps on a path under the stage's setup
# margin or the ECO's hold margin are taken back, as are swaps that put a pin over a slew or
# capacitance limit, and cells on paths under that setup margin first go back to their release
# flavor. The stage writes eco_vt.odb for the limits stage, and fails when a margin of the ECO or a
# limit is missed.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The ECO swaps cells to RVT: its Liberty at both corners
foreach {corner tag} {slow SS fast FF} {
  foreach file {AO_RVT_@_nldm_211120.lib.gz INVBUF_RVT_@_nldm_220122.lib.gz OA_RVT_@_nldm_211120.lib.gz
                SEQ_RVT_@_nldm_220123.lib SIMPLE_RVT_@_nldm_211120.lib.gz} {
    lappend libs($corner) $lib_dir/asap7sc7p5t_[string map [list @ $tag] $file]
  }
}
load_corners
read_db $out_dir/eco_routed.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_layout_rules
puts "power_eco_vt: [keep_clamp_nets] slice output nets kept as synthesized"
set block [ord::get_db_block]
set db [ord::get_db]
define_process_corner -ext_model_index 0 X
read_spef $out_dir/eco_routed.spef
time_ports_on_wires

# The margins of the routed ECO, which the stage must keep
set eco_setup_margin 5
set eco_hold_margin 8

# The stage's own setup margin for taking a swap. Sign-off's timing read a path of the first run of
# this stage 13.1 ps slower at SS than the flow's (-7.5 ps against +5.6 ps, from the core reset
# through the isolation tree and a clamp to the L2 port; the repeater wires of the isolation tree
# alone differed by 11.5 ps), so swaps keep 15 ps, and paths under it give back the ECO's own
# threshold swaps (below).
set vt_setup_margin 15

proc slack_line {} {
  return [format "setup at SS %.1f ps, hold at FF %.1f ps, hold at SS %.1f ps" \
    [corner_slack slow max] [corner_slack fast min] [corner_slack slow min]]
}
proc margins_met {} {
  return [expr {[corner_slack slow max] >= $::eco_setup_margin && [corner_slack fast min] >= $::eco_hold_margin
    && [corner_slack slow min] >= $::eco_hold_margin}]
}
puts "power_eco_vt: start [slack_line]"
if {![margins_met]} {
  error "power_eco_vt: the routed ECO misses a margin before any swap"
}

# The routed ECO's frozen cells stay as they are: the clock tree with its sinks, cells on kept
# nets, the slices and other macros, registers, the isolation cells, and the cells into the scan
# outputs. Scan registers other than synchronizers may change flavor, as in the routed ECO.
set register_pattern {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
set isolation_pattern {^iso_|u_clamp|u_isolation}
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    foreach iterm [$net getITerms] {
      dict set frozen [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [regexp $register_pattern [$master getName]]
      || [regexp $isolation_pattern [$inst getName]]} {
    dict set frozen [$inst getName] 1
  }
}
foreach cell [get_fanin -to [get_ports scan_out*] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set frozen [$inst getName] 1
  }
}
set flavor_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master] && ![regexp -nocase {sync} [$inst getName]] && ![$inst isDoNotTouch]} {
    dict set flavor_registers [$inst getName] 1
  }
}
puts "power_eco_vt: [dict size $frozen] cells frozen, [dict size $flavor_registers] scan registers free for threshold swaps"

# Free cells with their timing objects
set free {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $frozen $name] && ![dict exists $flavor_registers $name]} {
    continue
  }
  lappend free $cell $inst
}

# Worst setup slack through a cell's outputs, and for a register at its data pins too, since a
# slower register needs more setup time there
proc cell_slack {cell name} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ([get_property $pin is_clock] || ![dict exists $::flavor_registers $name])} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins over a slew or capacitance limit. A slower flavor drives its wire more weakly, so a swap
# that puts a pin over a limit that it kept before counts as failing.
proc limit_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set start_limits [limit_pins]
puts "power_eco_vt: [llength $start_limits] pins over a slew or capacitance limit at the start"

# Cells on paths under a margin, at either corner, and the drivers of nets with a pin newly over a limit
proc failing_cells {{setup_margin {}}} {
  if {$setup_margin eq ""} {
    set setup_margin $::vt_setup_margin
  }
  set names {}
  foreach name [limit_pins] {
    if {$name in $::start_limits
        || [catch {sta::sta_to_db_pin [get_pins $name]} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set names [[$other getInst] getName] 1
      }
    }
  }
  foreach {side margin} [list max $setup_margin min $::eco_hold_margin] {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] == 0 && $iterm ne "NULL"} {
          dict set names [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# Take back this step's swaps on failing paths until none is left there
proc revert_failures {changes_name} {
  upvar $changes_name changes
  set reverted 0
  while {1} {
    set hits 0
    foreach name [failing_cells] {
      if {[dict exists $changes $name]} {
        [$::block findInst $name] swapMaster [$::db findMaster [dict get $changes $name]]
        dict unset changes $name
        incr hits
      }
    }
    if {$hits == 0} {
      break
    }
    incr reverted $hits
  }
  return $reverted
}

# One band: swap free cells of flavor FROM to flavor TO where the slack is at least FLOOR ps
proc swap_band {from to floor} {
  set changes {}
  foreach {cell inst} $::free {
    set master [[$inst getMaster] getName]
    if {![regexp "^(.*_ASAP7_75t)_${from}\$" $master -> base] || [cell_slack $cell [$inst getName]] < $floor} {
      continue
    }
    set target [$::db findMaster ${base}_$to]
    if {$target ne "NULL"} {
      $inst swapMaster $target
      dict set changes [$inst getName] $master
    }
  }
  set tried [dict size $changes]
  set reverted [revert_failures changes]
  puts "power_eco_vt: band $floor ps swapped [dict size $changes] $from cells to $to ($tried tried, $reverted taken back), [slack_line]"
  return [dict size $changes]
}

# Release masters from the routed top's DEF, which the ECO started from
set release_master {}
set file [open $::env(TOP_ECO_BASE)/final.def]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+) } $line -> name master]} {
    dict set release_master [string map {\\ {}} $name] $master
  }
}
close $file
puts "power_eco_vt: [dict size $release_master] release masters read"

# Cells on paths under the stage's setup margin that the ECO swapped to a slower flavor go back to
# their release flavor, as far as the footprint is the release's
set rank {SL 0 L 1 R 2}
set restored 0
while {1} {
  set hits 0
  foreach name [failing_cells] {
    if {![dict exists $release_master $name]} {
      continue
    }
    set inst [$block findInst $name]
    set now [[$inst getMaster] getName]
    set was [dict get $release_master $name]
    if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $now -> now_base now_flavor] || ![regexp {^(.*)_ASAP7_75t_(\w+)$} $was -> was_base was_flavor]
        || $now_base ne $was_base || ![dict exists $rank $now_flavor] || ![dict exists $rank $was_flavor]
        || [dict get $rank $now_flavor] <= [dict get $rank $was_flavor]} {
      continue
    }
    $inst swapMaster [$db findMaster $was]
    incr hits
  }
  if {$hits == 0} {
    break
  }
  incr restored $hits
}
puts "power_eco_vt: $restored cells on paths under $vt_setup_margin ps back to their release flavor, [slack_line]"

set counts {}
foreach {from to floors} {SL L {50 25} L R {100 50 25}} {
  foreach floor $floors {
    dict incr counts $from-$to [swap_band $from $to $floor]
  }
}
set left {}
foreach {cell inst} $free {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr left $flavor
  }
}
puts "power_eco_vt: [dict get $counts SL-L] SLVT cells to LVT, [dict get $counts L-R] LVT cells to RVT; free cells by flavor now: $left"
set final_limits 0
foreach name [limit_pins] {
  if {$name ni $start_limits} {
    incr final_limits
  }
}
puts "power_eco_vt: final [slack_line], $final_limits new pins over a limit"

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# The wires are the route's, so its parasitics go on with the database
file copy -force $out_dir/eco_routed.spef $out_dir/eco_vt.spef
write_db $out_dir/eco_vt.odb
puts "power_eco_vt: written $out_dir/eco_vt.odb and eco_vt.spef"
if {![margins_met] || $final_limits > 0} {
  error "power_eco_vt: margins or limits missed after the swaps"
}
