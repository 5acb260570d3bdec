# lmu_top power recovery ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set base_dir $::env(TOP_ECO_BASE)
set steps $::env(TOP_ECO_STEPS)
puts "power_eco: steps $steps"
file mkdir $out_dir

# The ECO may swap cells to RVT, which the release flow never used: add the flavor's Liberty at
# both corners and its cell views to the database
foreach {corner tag} {slow SS fast FF} {
  foreach file {AO_RVT_@_nldm_211120.lib.gz INVBUF_RVT_@_nldm_220122.lib.gz OA_RVT_@_nldm_211120.lib.gz
                SEQ_RVT_@_nldm_220123.lib SIMPLE_RVT_@_nldm_211120.lib.gz} {
    lappend libs($corner) $lib_dir/asap7sc7p5t_[string map [list @ $tag] $file]
  }
}
load_corners
read_db $base_dir/final.odb
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend filler_cells ${cell}_ASAP7_75t_R
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_layout_rules
puts "power_eco: [keep_clamp_nets] slice output nets kept as synthesized"
set block [ord::get_db_block]
set db [ord::get_db]

# Time on extracted wires, read back as SPEF
define_process_corner -ext_model_index 0 X
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  read_spef $::out_dir/$name.spef
  time_ports_on_wires
}
extract_wires power_eco_start
report_corners power_eco_start

# Wire length of each routed net in the release, in database units
set release_length {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set release_length [$net getName] [[$net getWire] getLength]
  }
}

# Keep the margins of the routed design's own ECO. Changes before routing are held a few ps
# further off, because the new routes of resized cells move slack by about that much.
set eco_setup_margin 5
set eco_hold_margin 8
set route_guard 2
set check_setup [expr {$eco_setup_margin + $route_guard}]
set check_hold [expr {$eco_hold_margin + $route_guard}]

proc slack_line {} {
  return [format "setup at SS %.1f ps, hold at FF %.1f ps, hold at SS %.1f ps" \
    [corner_slack slow max] [corner_slack fast min] [corner_slack slow min]]
}
puts "power_eco: start [slack_line]"

# Pins over a slew or capacitance limit
proc limit_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set start_limits [limit_pins]
set file [open $out_dir/release_limits.txt w]
puts $file [join $start_limits \n]
close $file
puts "power_eco: [llength $start_limits] pins over a slew or capacitance limit at the start"

# Freeze the clock tree with its sinks, the isolation cells, the slices and every cell on a kept net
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

# Keep the repeaters into the scan outputs as they are. Flat timing budgets those ports against
# another reference register than the top's own timing does, and read one of them 11 ps short
# once its repeaters had been swapped.
set scan_out_cells 0
foreach cell [get_fanin -to [get_ports scan_out*] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![dict exists $frozen [$inst getName]]} {
    dict set frozen [$inst getName] 1
    incr scan_out_cells
  }
}
puts "power_eco: $scan_out_cells cells into the scan outputs frozen"
puts "power_eco: [dict size $frozen] cells frozen (clock tree, registers, isolation, slices, kept nets)"

# Scan registers may change threshold flavor, which keeps their footprint, their clock pin and
# the tree. Synchronizers, lockup latches and asynchronous-reset registers stay as they are.
set flavor_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master] && ![regexp -nocase {sync} [$inst getName]] && ![$inst isDoNotTouch]} {
    dict set flavor_registers [$inst getName] 1
  }
}
puts "power_eco: [dict size $flavor_registers] scan registers free for threshold swaps"

# Worst slack through a cell, over its outputs
proc cell_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells on paths under a margin, and drivers of pins over a limit
proc failing_cells {} {
  set names {}
  foreach {side margin} [list max $::check_setup min $::check_hold] {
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
  foreach name [guard_failures] {
    dict set names $name 1
  }
  foreach name [limit_pins] {
    if {$name in $::start_limits} {
      continue
    }
    if {[catch {sta::sta_to_db_pin [get_pins $name]} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set names [[$other getInst] getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Nets that will be routed again, those of a cell with another footprint than in the release,
# keep their release wires in the timing until then. Routing them again cost the worst path of
# earlier runs about 55 ps, so before routing every such net keeps the setup margin plus a guard
# (TOP_ECO_REROUTE_GUARD, 60 ps; 0 turns the guard off):
# its worst path is held to that floor, and its changed cells and the cells of that path count as
# failing. size_nets lists each candidate for sizing with its two nets and their pins.
set reroute_guard $::env(TOP_ECO_REROUTE_GUARD)
set reroute_slack_floor [expr {$eco_setup_margin + $reroute_guard}]
set guard_active 0
set size_nets {}
proc footprint {master} {
  regsub {_ASAP7_75t_\w+$} $master {} base
  return $base
}
proc guard_failures {} {
  set names {}
  if {!$::guard_active} {
    return $names
  }
  set seen {}
  foreach {inst nets} $::size_nets {
    if {[footprint [[$inst getMaster] getName]] eq [footprint [dict get $::original [$inst getName]]]} {
      continue
    }
    foreach {db_net net pins} $nets {
      if {[dict exists $seen [$db_net getName]]} {
        continue
      }
      dict set seen [$db_net getName] 1
      set worst 1e9
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst >= $::reroute_slack_floor} {
        continue
      }
      foreach iterm [$db_net getITerms] {
        dict set names [[$iterm getInst] getName] 1
      }
      foreach path_end [find_timing_paths -through $net -path_delay max -group_path_count 1] {
        foreach pin [[$path_end path] pins] {
          if {[catch {sta::sta_to_db_pin $pin} iterm] == 0 && $iterm ne "NULL"} {
            dict set names [[$iterm getInst] getName] 1
          }
        }
      }
    }
  }
  return [dict keys $names]
}

# Take back changed cells that lie on failing paths until none is left there, and fall back
# to the release master of cells that an earlier step changed
proc revert_failures {changes_name} {
  upvar $changes_name changes
  set reverted 0
  while {1} {
    set failing [failing_cells]
    set hits 0
    foreach name $failing {
      if {[dict exists $changes $name]} {
        [$::block findInst $name] swapMaster [$::db findMaster [dict get $changes $name]]
        dict unset changes $name
        incr hits
      }
    }
    if {$hits == 0} {
      foreach name $failing {
        set inst [$::block findInst $name]
        if {[dict exists $::original $name] && [[$inst getMaster] getName] ne [dict get $::original $name]} {
          $inst swapMaster [$::db findMaster [dict get $::original $name]]
          incr hits
        }
      }
    }
    if {$hits == 0} {
      break
    }
    incr reverted $hits
  }
  return $reverted
}

proc margins_met {} {
  return [expr {[corner_slack slow max] >= $::check_setup && [corner_slack fast min] >= $::check_hold
    && [corner_slack slow min] >= $::check_hold}]
}

# Candidates for a change: unfrozen cells with their slack
proc free_cells {{registers 0}} {
  set cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[dict exists $::frozen [$inst getName]]
        && !($registers && [dict exists $::flavor_registers [$inst getName]])} {
      continue
    }
    lappend cells $cell $inst
  }
  return $cells
}

# Record the release masters, then open the rows and the routes for changes
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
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
      regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} footprint
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/$footprint"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_pins $block]
set reroute [expr {"size" in $steps || "remove" in $steps}]
if {$reroute} {
  remove_fillers
  global_route -start_incremental
}

# Swap SLVT cells to LVT of the same footprint wherever the path has slack
set vt_slack_floor 15
set vt_swaps {}
foreach {cell inst} [free_cells] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_SL$} $master -> base] || [cell_slack $cell max] < $vt_slack_floor} {
    continue
  }
  set lvt [$db findMaster ${base}_L]
  if {$lvt ne "NULL"} {
    $inst swapMaster $lvt
    dict set vt_swaps [$inst getName] $master
  }
}
set tried [dict size $vt_swaps]
set reverted [revert_failures vt_swaps]
puts "power_eco: swapped [dict size $vt_swaps] SLVT cells to LVT ($tried tried, $reverted taken back), [slack_line]"

# Size buffers down one step a round where slack and limits allow
set smaller {
  BUFx16f BUFx12f  BUFx12f BUFx6f  BUFx12 BUFx8  BUFx10 BUFx6f  BUFx8 BUFx4  BUFx6f BUFx4f
  BUFx5 BUFx4  BUFx4f BUFx3  BUFx4 BUFx3  BUFx3 BUFx2
  HB4xp67 HB3xp67  HB3xp67 HB2xp67  HB2xp67 HB1xp67
}
set size_slack_floor [expr {max(10, $reroute_slack_floor)}]
set resized {}
if {"size" in $steps} {
  foreach {cell inst} [free_cells] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach pin [get_pins -of_objects $cell] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"
          || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [get_nets -of_objects $pin]
      lappend nets [$iterm getNet] $net [get_pins -of_objects $net]
    }
    lappend size_nets $inst $nets
  }
  set guard_active [expr {$reroute_guard > 0}]
  puts "power_eco: [expr {[llength $size_nets] / 2}] buffers to size, their rerouted nets held to $reroute_slack_floor ps of setup slack"
}
foreach round [expr {"size" in $steps ? {1 2 3} : {}}] {
  set changes {}
  foreach {cell inst} [free_cells] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)(\w+)_ASAP7_75t_(\w+)$} $master -> kind size flavor]
        || ![dict exists $smaller $kind$size] || [cell_slack $cell max] < $size_slack_floor} {
      continue
    }
    set target [$db findMaster [dict get $smaller $kind$size]_ASAP7_75t_$flavor]
    if {$target ne "NULL"} {
      $inst swapMaster $target
      dict set changes [$inst getName] $master
    }
  }
  set tried [dict size $changes]
  set reverted [revert_failures changes]
  dict for {name master} $changes {
    if {![dict exists $resized $name]} {
      dict set resized $name $master
    }
  }
  puts "power_eco: round $round sized [dict size $changes] buffers down ($tried tried, $reverted taken back), [slack_line]"
}

# Swap LVT cells to RVT of the same footprint in bands of falling slack, so that the cells with
# the most slack change first and a band's failures take back only that band's swaps. Registers
# are judged at their data pin too, since a slower register needs more setup time there.
proc register_data_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set rvt_swaps {}
foreach floor [expr {"rvt" in $steps ? {200 100 50 25} : {}}] {
  set changes {}
  foreach {cell inst} [free_cells 1] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_L$} $master -> base] || [dict exists $rvt_swaps $name]
        || [cell_slack $cell max] < $floor} {
      continue
    }
    if {[dict exists $flavor_registers $name] && [register_data_slack $cell] < $floor} {
      continue
    }
    set rvt [$db findMaster ${base}_R]
    if {$rvt ne "NULL"} {
      $inst swapMaster $rvt
      dict set changes $name $master
    }
  }
  set tried [dict size $changes]
  set reverted [revert_failures changes]
  set rvt_swaps [dict merge $rvt_swaps $changes]
  puts "power_eco: band $floor ps swapped [dict size $changes] LVT cells to RVT ($tried tried, $reverted taken back), [slack_line]"
}
puts "power_eco: [dict size $rvt_swaps] cells swapped to RVT"

# Remove repair buffers whose merged net stays short and whose paths keep slack. Only one buffer
# of a chain goes in one pass, so that no long wire loses every repeater. Merged nets have no
# parasitics until they are routed, so each removal is checked again after routing.
set remove_slack_floor 25
set remove_hold_floor [expr {$check_hold + 15}]
set remove_reach 120.0
set remove_fanout 8
set dbu [$block getDefUnits]
set touched {}
set removals {}
foreach {cell inst} [expr {"remove" in $steps ? [free_cells] : {}}] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|load_slew)} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0
      || [dict exists $touched [$in_net getName]] || [dict exists $touched [$out_net getName]]} {
    continue
  }
  if {[cell_slack $cell max] < $remove_slack_floor || [cell_slack $cell min] < $remove_hold_floor} {
    continue
  }
  set xs {}
  set ys {}
  set loads {}
  set scan 0
  foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      set scan 1
    }
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$scan || [llength $xs] - 1 > $remove_fanout || $span > $remove_reach} {
    continue
  }
  dict set touched [$in_net getName] 1
  dict set touched [$out_net getName] 1
  lassign [$inst getLocation] x y
  dict set removals $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$out_net getName] $loads]
}
if {[dict size $removals] > 0} {
  remove_buffers {*}[dict keys $removals]
}
puts "power_eco: removed [dict size $removals] repair buffers"

# How the first route of the ECO runs: incremental, on the nets whose pins changed or moved, or
# full, every signal net from new guides (TOP_ECO_ROUTE)
set eco_route [expr {[info exists ::env(TOP_ECO_ROUTE)] ? $::env(TOP_ECO_ROUTE) : "incremental"}]
if {$eco_route ni {incremental full}} {
  error "power_eco: TOP_ECO_ROUTE is $eco_route, not incremental or full"
}
set ripup_um [expr {[info exists ::env(TOP_ECO_RIPUP_UM)] ? $::env(TOP_ECO_RIPUP_UM) : 0}]
puts "power_eco: route $eco_route, rip-up $ripup_um um around faults"

# Signal nets of the cell pins within ripup_um of any fault box (x0 y0 x1 y1 in um, a flat list
# of regexp matches), found through bins of 10 um
proc ripup_neighbours {faults} {
  if {$::ripup_um <= 0} {
    return {}
  }
  set dbu [$::block getDefUnits]
  set bin [expr {10 * $dbu}]
  set bins {}
  set windows {}
  foreach {- x0 y0 x1 y1} $faults {
    set lx [expr {int(($x0 - $::ripup_um) * $dbu)}]
    set ly [expr {int(($y0 - $::ripup_um) * $dbu)}]
    set hx [expr {int(($x1 + $::ripup_um) * $dbu)}]
    set hy [expr {int(($y1 + $::ripup_um) * $dbu)}]
    lappend windows [list $lx $ly $hx $hy]
    for {set bx [expr {$lx / $bin}]} {$bx <= $hx / $bin} {incr bx} {
      for {set by [expr {$ly / $bin}]} {$by <= $hy / $bin} {incr by} {
        dict set bins $bx,$by 1
      }
    }
  }
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $bins [expr {$x / $bin}],[expr {$y / $bin}]]} {
      continue
    }
    foreach window $windows {
      lassign $window lx ly hx hy
      if {$x >= $lx && $x <= $hx && $y >= $ly && $y <= $hy} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $names]
}

# Legalize the changed cells alone, then route again every net whose pins changed or moved
proc route_changes {before name} {
  set locked {}
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {[dict exists $::original $cell] && [dict get $::original $cell] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set locked $cell [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {cell status} $locked {
    [$::block findInst $cell] setPlacementStatus $status
  }
  check_placement -verbose

  set rerouted 0
  dict for {net pins} [net_pins $::block] {
    if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
      set wire [[$::block findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "power_eco: $rerouted nets to route again"
  global_route -end_incremental
  if {$::eco_route eq "full" && $name eq "power_eco_routed"} {
    # The first route of the ECO lays every signal net again from new guides, so that the router
    # has the room that the release's own route had; the clock nets keep their wires
    set all 0
    foreach net [$::block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr all
      }
    }
    global_route -congestion_report_file $::out_dir/${name}_congestion.rpt -verbose
    puts "power_eco: $all signal nets routed again from new guides"
  }
  detailed_route -output_drc $::out_dir/${name}_drc.rpt -verbose 1
  write_db $::out_dir/${name}_detailed.odb

  # Route the nets of any fault left again from their guides, as a further call can close it.
  # With TOP_ECO_RIPUP_UM above 0, the nets of every cell pin within that distance of a fault
  # go too, since a fault between a rerouted net and wires that stay has no room to move.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set file [open $::out_dir/${name}_drc.rpt]
    set text [read $file]
    close $file
    set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
    if {[llength $nets] == 0} {
      break
    }
    set names {}
    foreach item $nets {
      dict set names [string range $item 4 end] 1
    }
    set faults [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    set near [ripup_neighbours $faults]
    foreach item $near {
      dict set names $item 1
    }
    puts "power_eco: [llength $nets] nets with routing faults and [llength $near] nets near them, routed again (pass $pass)"
    foreach item [dict keys $names] {
      set net [$::block findNet $item]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $::out_dir/${name}_drc.rpt -verbose 1
  }
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  extract_wires $name
  report_corners $name
  puts "power_eco: routed [slack_line]"
}
if {$reroute} {
  route_changes $before power_eco_routed
  set last_extraction power_eco_routed
} else {
  set last_extraction power_eco_start
}

# Mend the routed design in up to three rounds, each routed and extracted again:
# - cells on failing paths go back to their release flavor, which keeps the routes;
# - each removed buffer whose merged net misses a margin or a limit is put back;
# - cells that still sit on a path under a margin with another footprint than in the release go
#   back to their release master;
# - nets on a failing path or over a new limit whose wire the router laid longer than in the
#   release (over 1.2 times plus 10 um) are routed again from new guides, since the router's
#   repair of its own faults can send an untouched net on a long detour;
# - hold buffers mend hold that routing took under the margin, as the release ECO did.
set guard_active 0
set check_setup $eco_setup_margin
set check_hold $eco_hold_margin
proc release_flavor {name} {
  set inst [$::block findInst $name]
  set now [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(\w+)$} [dict get $::original $name] -> flavor]} {
    return 0
  }
  regsub {_ASAP7_75t_\w+$} $now _ASAP7_75t_$flavor target
  if {$target ne $now} {
    $inst swapMaster [$::db findMaster $target]
    return 1
  }
  return 0
}

# Nets on paths under a margin, and nets with a pin over a limit that the release did not have
proc failing_nets {} {
  set nets {}
  foreach {side margin} [list max $::check_setup min $::check_hold] {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] == 0 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name [limit_pins] {
    if {$name ni $::start_limits && [catch {sta::sta_to_db_pin [get_pins $name]} iterm] == 0
        && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

# Of those, the nets routed over 1.2 times their release length plus 10 um, clock and kept nets aside
proc detoured_nets {} {
  set dbu [$::block getDefUnits]
  set detours {}
  foreach name [failing_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set now [expr {[[$net getWire] getLength] / double($dbu)}]
    set was [expr {[dict exists $::release_length $name] ? [dict get $::release_length $name] / double($dbu) : 0.0}]
    if {$now > 1.2 * $was + 10.0} {
      lappend detours $name
    }
  }
  return $detours
}

for {set mend 1} {$mend <= 3 && $reroute} {incr mend} {
  set restored 0
  while {1} {
    set hits 0
    foreach name [failing_cells] {
      if {[dict exists $original $name]} {
        incr hits [release_flavor $name]
      }
    }
    if {$hits == 0} {
      break
    }
    incr restored $hits
  }
  puts "power_eco: mend $mend: $restored cells back to their release flavor"

  set failing [failing_cells]
  set over {}
  foreach name [limit_pins] {
    if {$name ni $start_limits && [catch {sta::sta_to_db_pin [get_pins $name]} iterm] == 0 && $iterm ne "NULL"
        && [$iterm getNet] ne "NULL"} {
      dict set over [[$iterm getNet] getName] 1
    }
  }
  set restore {}
  dict for {name removal} $removals {
    lassign $removal master x y orient net_name loads
    set merged [[lindex $loads 0] getNet]
    set hit [dict exists $over [$merged getName]]
    foreach iterm [concat [$merged getITerms]] {
      if {[[$iterm getInst] getName] in $failing} {
        set hit 1
      }
    }
    if {$hit} {
      lappend restore $name
    }
  }

  set resize_back {}
  foreach name $failing {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $original $name]} {
      continue
    }
    if {[footprint [dict get $original $name]] ne [footprint [[$inst getMaster] getName]]} {
      lappend resize_back $name
    }
  }
  set detours [detoured_nets]
  set hold_misses [expr {[corner_slack fast min] < $eco_hold_margin || [corner_slack slow min] < $eco_hold_margin}]
  puts "power_eco: mend $mend: [llength $restore] removed buffers to put back, [llength $resize_back] resized cells to take back, [llength $detours] detoured nets to route again, [slack_line]"
  if {[llength $restore] == 0 && [llength $resize_back] == 0 && [llength $detours] == 0 && !$hold_misses} {
    break
  }

  set before [net_pins $block]
  remove_fillers
  global_route -start_incremental
  foreach name $resize_back {
    [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
  }
  foreach name $restore {
    lassign [dict get $removals $name] master x y orient net_name loads
    set merged [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name ${name}_restored
    }
    set net [odb::dbNet_create $block $net_name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $merged
    [$buffer findITerm Y] connect $net
    dict unset removals $name
    dict unset original $name
  }
  # Reconnecting a pin marks the net for the incremental global route, which then lays new guides
  foreach name $detours {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_connect
  if {[corner_slack fast min] < $eco_hold_margin || [corner_slack slow min] < $eco_hold_margin} {
    repair_hold $eco_hold_margin
  }
  route_changes $before power_eco_mended_$mend
  set last_extraction power_eco_mended_$mend
}

# Count the changes by kind
set counts [dict create swapped 0 resized 0 removed 0]
dict for {name master} $original {
  # Fillers and decoupling cells are placed anew after each route
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict incr counts removed
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now eq $master} {
    continue
  }
  regsub {_ASAP7_75t_\w+$} $master {} old_footprint
  regsub {_ASAP7_75t_\w+$} $now {} new_footprint
  dict incr counts [expr {$old_footprint eq $new_footprint ? "swapped" : "resized"}]
}
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "power_eco: [dict get $counts swapped] swapped, [dict get $counts resized] resized, [dict get $counts removed] removed, $slvt SLVT cells left"
puts "power_eco: final [slack_line]"
set final_limits [llength [limit_pins]]
puts "power_eco: $final_limits pins over a slew or capacitance limit"

# Report the final timing
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The routed ECO; the limits stage (power_eco_limits.tcl) mends pins over a limit and writes final
file copy -force $out_dir/$last_extraction.spef $out_dir/eco_routed.spef
write_db $out_dir/eco_routed.odb
puts "power_eco: written $out_dir/eco_routed.odb and eco_routed.spef"

# Fail the stage when the margins are missed
if {![margins_met]} {
  error "power_eco: margins missed after routing"
}
