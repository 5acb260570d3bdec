# lmu_top scan insertion

source [file join [file dirname [info script]] settings.tcl]

set step $::env(SCAN_STEP)
set db [ord::get_db]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Net of a port, made when the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan flop has more pins than the plain one, so the flop is rebuilt
# under its own name and placement with its nets
proc replace_master {block inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Remove the tie that synthesis put on an unstitched scan output, with any buffers behind it
proc remove_tie {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set master [[$driver getMaster] getName]
    if {$driver eq "NULL" || (![string match {TIE*} $master] && ![string match {BUF*} $master])} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

# Ports that a net reaches through buffers and inverters, back to its source or on to its loads
proc ports_through_buffers {net direction} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {plain_name [$bterm getName]}]
    if {[llength $ports] > 0} {
      return $ports
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
        continue
      }
      if {$direction eq "back" && [$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      } elseif {$direction eq "on" && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# The net behind a chain of buffers, back from a load
proc back_through_buffers {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The gate that holds a scan output low outside shift: a two-input AND on scan_en, found back from the port
proc scan_gate {block bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$bit\] has no net"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$bit\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match AND2* $master]} {
      set enable [[$driver findITerm B] getNet]
      if {$enable eq "NULL" || [ports_through_buffers $enable back] ne [list scan_en]} {
        error "scan_out\[$bit\] gate [$driver getName] is not enabled by scan_en"
      }
      return $driver
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "scan_out\[$bit\] is driven by [$driver getName] ($master), not by its scan output gate"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_out\[$bit\] gate not found"
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock port behind a flop, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain_name [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set clock_in [$driver findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$driver findITerm A]
    }
    if {$clock_in eq "NULL"} {
      break
    }
    set net [$clock_in getNet]
  }
  error "no clock port found behind [$inst getName]"
}

# Order flops as a U from the west edge: east along the upper half, back west along the lower
proc u_order {flops} {
  set by_y [lsort -integer -index 1 [lmap inst $flops {list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst}]]
  set middle [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$middle - 1}]]]
  set upper [lsort -integer -index 0 [lrange $by_y $middle end]]
  return [lmap entry [concat $upper $lower] {lindex $entry 2}]
}

switch $step {
  swap {
    read_db $out_dir/pdn.odb
    set block [ord::get_db_block]
    set scan_en [port_net $block scan_en]

    # Swap each flop for its scan twin; the reset synchronizers have no twin and stay plain
    set swapped 0
    set kept {}
    set regroup {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![string match DFF* [$master getName]]} {
        continue
      }
      if {![string match $scan_flop_pattern [$master getName]]} {
        lappend kept [plain_name [$inst getName]]
        continue
      }
      set twin [$db findMaster [string map $scan_swap [$master getName]]]
      if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName]"
      }
      set group [$inst getGroup]
      set name [$inst getName]
      replace_master $block $inst $twin
      if {$group ne "NULL"} {
        dict lappend regroup [$group getName] $name
      }
      incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept plain: $kept"

    # Put the swapped flops back into their fences and zones, since a rebuilt flop joins no group
    if {[info exists scan_keep_groups] && $scan_keep_groups} {
      dict for {group_name names} $regroup {
        set group [$block findGroup $group_name]
        if {$group eq "NULL"} {
          error "group $group_name is gone after the swap"
        }
        foreach name $names {
          $group addInst [$block findInst $name]
        }
      }
      foreach group [$block getGroups] {
        set flops 0
        foreach inst [$group getInsts] {
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
          }
        }
        puts "scan: group [$group getName] holds [llength [$group getInsts]] cells, $flops scan flops"
      }
    }
    global_connect

    # Tie SE to scan_en, and SI to the flop's own output until the chains are stitched.
    # The flop's own output adds no long net that would pull cells together in global placement.
    foreach inst [scan_flops $block] {
      [$inst findITerm SE] connect $scan_en
      [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    }
    write_db $out_dir/scan.odb
    puts "scan: written $out_dir/scan.odb"
  }

  stitch {
    read_db $out_dir/global.odb
    set block [ord::get_db_block]

    # Check that each slice chain runs from its top scan_in bit and leaves through one clamp to its scan_out bit
    set slice_bits 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $slice_master} {
        continue
      }
      if {![regexp $slice_regex [$inst getName] -> index]} {
        error "slice instance [$inst getName] does not match $slice_regex"
      }
      for {set chain 0} {$chain < $slice_scan_chains} {incr chain} {
        set bit [expr {$index * $slice_scan_chains + $chain}]
        set in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        set in_ports [ports_through_buffers $in_net back]
        if {$in_ports ne [list "scan_in\[$bit\]"]} {
          error "slice $index scan_in\[$chain\] reaches ports {$in_ports}, not scan_in\[$bit\]"
        }
        set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        set clamps [lmap iterm [$out_net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          $iterm getInst
        }]
        if {[llength $clamps] != 1 || ![string match AND2* [[[lindex $clamps 0] getMaster] getName]]} {
          error "slice $index scan_out\[$chain\] does not go to exactly one clamp"
        }
        set gate [scan_gate $block $bit]
        set clamp_net [[[lindex $clamps 0] findITerm Y] getNet]
        if {[back_through_buffers [[$gate findITerm A] getNet]] ne $clamp_net} {
          error "slice $index scan_out\[$chain\] clamp does not drive the scan output gate [$gate getName]"
        }
        incr slice_bits
      }
    }
    puts "scan: $slice_bits slice chains run from scan_in to scan_out through their clamps"

    # Sort the scan flops by clock
    set by_clock [dict create]
    foreach inst [scan_flops $block] {
      dict lappend by_clock [clock_source $inst] $inst
    }
    dict for {clock flops} $by_clock {
      puts "scan: [llength $flops] scan flops on $clock"
      if {$clock ni $scan_chain_clocks} {
        error "scan flops on $clock, which has no chain"
      }
    }

    # Find the second stage of each synchronizer, to follow its first stage in the chain
    set flop_by_name {}
    foreach inst [scan_flops $block] {
      dict set flop_by_name [plain_name [$inst getName]] $inst
    }
    set second_stage {}
    dict for {name inst} $flop_by_name {
      if {[regexp $sync_first_stage $name -> prefix bit suffix]} {
        set twin_name "$prefix.data_out\[$bit\]$suffix"
        if {![dict exists $flop_by_name $twin_name]} {
          error "synchronizer stage $name has no second stage $twin_name"
        }
        dict set second_stage $name [dict get $flop_by_name $twin_name]
      }
    }
    set followers [dict values $second_stage]
    puts "scan: [dict size $second_stage] synchronizer first stages, each followed by its second stage"

    # Split each clock's flops into bands by height, one chain a band
    set chains {}
    foreach clock [lsort -unique $scan_chain_clocks] {
      set count [llength [lsearch -all $scan_chain_clocks $clock]]
      set flops [lmap inst [dict get $by_clock $clock] {
        if {$inst in $followers} continue
        set inst
      }]
      set by_y [lsort -integer -index 1 [lmap inst $flops {list 0 [lindex [$inst getLocation] 1] $inst}]]
      set total [llength $by_y]
      set band 0
      foreach position [lsearch -all $scan_chain_clocks $clock] {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        # Keep the flops of one clock gate together, so that few shift paths cross
        # between branches of the tree and need hold cells; gates go west to east
        set groups {}
        foreach entry [lrange $by_y $first $last] {
          set inst [lindex $entry 2]
          dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set keyed {}
        dict for {net members} $groups {
          set sum 0.0
          foreach inst $members {
            set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
          }
          lappend keyed [list [expr {$sum / [llength $members]}] $members]
        }
        set order {}
        foreach group [lsort -real -index 0 $keyed] {
          foreach inst [u_order [lindex $group 1]] {
            lappend order $inst
            set name [plain_name [$inst getName]]
            if {[dict exists $second_stage $name]} {
              lappend order [dict get $second_stage $name]
            }
          }
        }
        lappend chains [list [expr {$slice_bits + $position}] $clock $order]
        incr band
      }
    }

    # Wire scan_in through each chain to scan_out
    set list_file [open $out_dir/scan_chains.txt w]
    puts $list_file "# Top scan chains of lmu_top, written by flow/top/scan.tcl: chain BIT CLOCK FLOPS, then the flops from scan_in to scan_out"
    foreach chain $chains {
      lassign $chain bit clock order
      set previous [port_net $block "scan_in\[$bit\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set last_name [plain_name [[lindex $order end] getName]]
      if {[regexp $sync_first_stage $last_name]} {
        error "chain $bit ends on synchronizer stage $last_name"
      }
      set gate_input [[scan_gate $block $bit] findITerm A]
      set tied_net [$gate_input getNet]
      if {$tied_net ne "NULL"} {
        $gate_input disconnect
        remove_tie $tied_net
      }
      $gate_input connect $previous
      puts $list_file "chain $bit $clock [llength $order]"
      foreach inst $order {
        puts $list_file "  [plain_name [$inst getName]]"
      }
      puts "scan: chain $bit on $clock has [llength $order] flops"
    }
    close $list_file

    write_db $out_dir/stitch.odb
    puts "scan: written $out_dir/stitch.odb and $out_dir/scan_chains.txt"
  }

  default {
    error "unknown scan step $step"
  }
}
