# lmu_top isolation enable tree

# Rebuild the buffering of the isolation enable as a shallow tree of strong buffers:
# root at the gate, one buffer a column, one a slice, and leaves along each clamp strip.
# Placement buffers it 12 levels deep, which costs about 500 ps at SS on the path from
# the sequencer through the clamps into the L2 and return registers.
proc build_isolation_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set gate [$block findInst $::isolation_gate]
  if {$gate eq "NULL"} {
    error "no isolation gate $::isolation_gate"
  }
  set root [[$gate findITerm Y] getNet]

  # Feed the gate's scan_en input straight from the port, off the scan_en tree, through a
  # buffer beside the port and a repeater half way, so that the enable keeps a short and fixed
  # fan-in to the port. The port's own net is kept, so no port buffer goes in between.
  set scan_net [[$block findBTerm scan_en] getNet]
  set scan_pin NULL
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL" && $net ne $scan_net} {incr depth} {
      set next NULL
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
    if {$net eq $scan_net} {
      set scan_pin $iterm
    }
  }
  if {$scan_pin eq "NULL"} {
    error "no input of $::isolation_gate comes from scan_en"
  }
  $scan_pin disconnect
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  lassign [$gate getLocation] gate_x gate_y
  set port_x [expr {[$port_box xMax] + round(2 * $dbu)}]
  set port_y [$port_box yMin]
  set previous $scan_net
  foreach name {isolation_scan_buffer isolation_scan_repeater} \
    x [list $port_x [expr {($port_x + $gate_x) / 2}]] y [list $port_y [expr {($port_y + $gate_y) / 2}]] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::isolation_scan_buffer] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [sta::db_net_to_sta $previous]
    set previous $net
  }
  $scan_pin connect $previous
  set_dont_touch [sta::db_net_to_sta $previous]

  # Walk the buffers and inverters behind the gate to its loads, noting their polarity
  set repeaters {}
  set loads {}
  set front [list $root 0]
  while {[llength $front] > 0} {
    set next {}
    foreach {net parity} $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend repeaters $inst
          lappend next [[$inst findITerm Y] getNet] $parity
        } elseif {[string match INV* $master]} {
          lappend repeaters $inst
          lappend next [[$inst findITerm Y] getNet] [expr {1 - $parity}]
        } else {
          lappend loads $iterm $parity
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "the isolation enable reaches a port"
      }
    }
    set front $next
  }

  # Take the old buffering out and hang every load on the root, or on one inverter for the inverted ones
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $root} {
      odb::dbNet_destroy $net
    }
  }
  set clamp_pins {}
  set other 0
  set inverted {}
  foreach {iterm parity} $loads {
    $iterm disconnect
    if {$parity} {
      lappend inverted $iterm
      continue
    }
    $iterm connect $root
    if {[string match $::clamp_pattern [[$iterm getInst] getName]]} {
      lappend clamp_pins $iterm
    } else {
      incr other
    }
  }
  if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::isolation_inverter] isolation_enable_inv]
    set inverted_net [odb::dbNet_create $block isolation_enable_inverted]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted {
      $iterm connect $inverted_net
    }
    $inverter setLocation {*}[$gate getLocation]
    $inverter setPlacementStatus PLACED
  }
  puts [format "isolation: removed %d buffers and inverters; %d clamp enables, %d other loads, %d inverted loads" \
    [llength $repeaters] [llength $clamp_pins] $other [llength $inverted]]

  # Group the clamps by slice, in x order
  set by_slice {}
  foreach iterm $clamp_pins {
    regexp $::slice_regex [regsub {\.u_clamp.*$} [[$iterm getInst] getName] {.u_slice}] -> slice
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_slice $slice [list $x $y $iterm]
  }

  # Leaves: one buffer for each run of clamps along a strip
  set tree_nets [list $root]
  set slice_drivers {}
  dict for {slice entries} $by_slice {
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    set groups [expr {($count + $::isolation_leaf_fanout - 1) / $::isolation_leaf_fanout}]
    set leaf_pins {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $entries [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2.0 / $dbu}]
      set y [expr {[lindex $members 0 1] / double($dbu)}]
      set pins [lmap entry $members {sta::db_to_sta_pin [lindex $entry 2]}]
      set leaf [insert_buffer -buffer_cell $::isolation_leaf_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name iso_leaf -net_name iso_leaf]
      lappend leaf_pins [get_pins -of_objects $leaf -filter "direction == input"]
      lappend tree_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]]
    }

    # One buffer for the slice, at the middle of its strip
    set x [expr {([lindex $entries 0 0] + [lindex $entries end 0]) / 2.0 / $dbu}]
    set y [expr {[lindex $entries 0 1] / double($dbu)}]
    set driver [insert_buffer -buffer_cell $::isolation_slice_buffer -load_pins $leaf_pins -location [list $x $y] \
      -buffer_name iso_slice -net_name iso_slice]
    lappend tree_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]]
    dict set slice_drivers $slice [list $x $y [get_pins -of_objects $driver -filter "direction == input"]]
  }

  # One buffer for each column, between its north and south slice, with a repeater
  # half way from the gate where the column lies far from it
  lassign [$gate getLocation] root_x root_y
  set root_x [expr {double($root_x) / $dbu}]
  set root_y [expr {double($root_y) / $dbu}]
  dict for {slice entry} $slice_drivers {
    if {$slice % 2 != 0} {
      continue
    }
    lassign $entry x north_y north_pin
    lassign [dict get $slice_drivers [expr {$slice + 1}]] - south_y south_pin
    set y [expr {($north_y + $south_y) / 2.0}]
    set driver [insert_buffer -buffer_cell $::isolation_column_buffer -load_pins [list $north_pin $south_pin] \
      -location [list $x $y] -buffer_name iso_column -net_name iso_column]
    lappend tree_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]]
    if {abs($x - $root_x) > $::isolation_repeater_span} {
      set repeater [insert_buffer -buffer_cell $::isolation_column_buffer \
        -load_pins [list [get_pins -of_objects $driver -filter "direction == input"]] \
        -location [list [expr {($x + $root_x) / 2.0}] $y] -buffer_name iso_repeater -net_name iso_repeater]
      lappend tree_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]]
    }
  }

  # A strong buffer right behind the gate drives the columns
  set driver [insert_buffer -buffer_cell $::isolation_root_buffer -net [sta::db_net_to_sta $root] \
    -location [list $root_x $root_y] -buffer_name iso_root -net_name iso_root]
  lappend tree_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]]

  # Keep the tree as built through every later repair
  foreach net $tree_nets {
    set_dont_touch [sta::db_net_to_sta $net]
  }
  puts "isolation: tree of [llength $tree_nets] nets, [dict size $slice_drivers] slices"
}
