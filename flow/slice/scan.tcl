# Slice scan insertion

source [file join [file dirname [info script]] settings.tcl]

set step $::env(SCAN_STEP)
set db [ord::get_db]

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

# The scan flop has more pins than the plain one, so the database cannot swap the master in
# place: the flop is rebuilt under its own name with its nets.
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

# Synthesis ties each scan output low, and placement may have buffered that tie: remove the
# tie and its buffers once nothing else reads them.
proc remove_tie {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![string match {TIE*} [[$driver getMaster] getName]] &&
        ![string match {BUF*} [[$driver getMaster] getName]]} {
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

# Every scan flop of the block
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

switch $step {
  swap {
    read_db $out_dir/2_pdn.odb
    set block [ord::get_db_block]
    set scan_en [port_net $block scan_en]

    # Swap each flop for its scan twin, keeping reset synchronizers plain
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match $scan_flop_pattern [$master getName]]} {
        continue
      }
      if {[string match $scan_exclude [$inst getName]]} {
        lappend kept [$inst getName]
        continue
      }
      set twin [$db findMaster [string map $scan_swap [$master getName]]]
      if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName]"
      }
      replace_master $block $inst $twin
      incr swapped
    }
    puts "Scan: $swapped flops swapped, [llength $kept] kept plain: $kept"
    global_connect

    # Tie SE to scan_en, and SI to the flop's own output until the chains are stitched
    # The flop's own output adds no long net that would pull cells together in global placement.
    foreach inst [scan_flops $block] {
      [$inst findITerm SE] connect $scan_en
      [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    }
    write_db $out_dir/3_scan.odb
  }

  stitch {
    read_db $out_dir/4_global.odb
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set flops [scan_flops $block]
    set count [llength $flops]
    if {$count < $scan_chains} {
      error "only $count scan flops"
    }

    # Split the flops into one strip per chain by x, with equal counts
    set by_x {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set band [expr {round(4 * $row_height * $dbu)}]
    for {set k 0} {$k < $scan_chains} {incr k} {
      set first [expr {$k * $count / $scan_chains}]
      set last [expr {($k + 1) * $count / $scan_chains - 1}]
      set strip [lrange $by_x $first $last]

      # Order each strip as a U from the pin edge: north along its west half, south along its east half
      set middle [expr {[llength $strip] / 2}]
      set order {}
      foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] \
        direction {increasing decreasing} {
        set keyed {}
        foreach entry $half {
          lassign $entry x y inst
          set row_band [expr {$y / $band}]
          set along [expr {$row_band % 2 ? -$x : $x}]
          lappend keyed [list $row_band $along $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        foreach entry [lsort -$direction -integer -index 0 $keyed] {
          lappend order [lindex $entry 2]
        }
      }

      # Wire scan_in through the chain to scan_out
      set previous [port_net $block "scan_in\[$k\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set out_port [$block findBTerm "scan_out\[$k\]"]
      set tied_net [$out_port getNet]
      if {$tied_net ne "NULL"} {
        $out_port disconnect
        remove_tie $tied_net
      }
      $out_port connect $previous
      puts "Scan: chain $k has [llength $order] flops"
    }
    write_db $out_dir/5_stitch.odb
  }

  default {
    error "unknown scan step $step"
  }
}
