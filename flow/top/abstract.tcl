# lmu_top abstract

source [file join [file dirname [info script]] settings.tcl]

set view_lef $::env(VIEW_LEF)
set supply_nets {VDD VDD_SW VSS}
set supply_layers {M8 M9}

read_db $out_dir/final.odb
set block [ord::get_db_block]

# The grid leaves each rail's pin as stubs on the die edge only, so the pin is drawn
# again as one port over the rail's M8 and M9 straps, where the chip's grid lands.
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no supply net or pin $net_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set counts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        continue
      }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict incr counts [$layer getName]
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $counts $layer]} {
      error "$net_name has no strap on $layer"
    }
    puts "abstract: $net_name pin shapes on $layer: [dict get $counts $layer]"
  }
}

# Write the abstract with every used layer blocked
set raw_file $view_lef.raw
write_abstract_lef -bloat_occupied_layers $raw_file

# Take M8 and M9 out of the obstructions, since they carry the supply straps alone and those are pins now
set file [open $raw_file]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $supply_layers}]
  }
  if {!($in_obs && $skip)} {
    lappend kept $line
  }
}
set file [open $view_lef w]
puts -nonewline $file [join $kept "\n"]
close $file
file delete $raw_file
puts "abstract: wrote $view_lef"
