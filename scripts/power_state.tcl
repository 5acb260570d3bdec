# Power of one level by class

set platform_dir $::env(PLATFORM_DIR)
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set db_file $::env(POWER_DB)
set spef_file $::env(POWER_SPEF)
set sdc_file $::env(POWER_SDC)
set vcd_file $::env(POWER_VCD)
set scopes $::env(POWER_SCOPES)
set out_dir $::env(POWER_OUT)
set min_annotated $::env(POWER_MIN_ANNOTATED)
set slice_master lmu_slice
set sram_master fakeram7_128x64

proc fail {reason} {
  puts "power: FAIL $reason"
  exit 1
}

# Check the corner and the inputs
if {![dict exists {SS 1 TT 1 FF 1} $corner]} {
  fail "no corner $corner"
}
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach flavor {LVT SLVT RVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}

# The kit has one SRAM Liberty, so every corner reads it.
lappend libs $lib_dir/$sram_master.lib
if {$level eq "lmu_top"} {
  set slice_view [dict get {SS lmu_slice_slow.lib TT lmu_slice_typ.lib FF lmu_slice_fast.lib} $corner]
  lappend libs $::env(POWER_SLICE_VIEWS)/$slice_view
}
set inputs [concat $libs [list $db_file $spef_file $sdc_file]]
if {$vcd_file ne ""} {
  lappend inputs $vcd_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file mkdir $out_dir

# Load one corner, the routed layout and its parasitics
foreach lib $libs {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
puts "power: $level at $corner, [file tail $db_file] with [file tail $spef_file]"

# Sort the cells into classes once
set members {}
set counts [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq $slice_master || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {$master eq $sram_master} {
    set class sram
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set class register
  } elseif {[regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} {
    set class [expr {[regexp {^(BUF|HB)} $master] ? "buffer" : "logic"}]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set class clock_tree
      }
    }
  } else {
    set class logic
  }
  lappend members [list $inst $class]
  dict incr counts $class
}
puts "power: cells by class: $counts"

# Sum the power of each class into a table row
proc write_classes {name source window} {
  global members out_dir level corner
  set totals [dict create]
  foreach class {clock_tree register logic buffer sram} {
    dict set totals $class 0.0
  }
  set leakage 0.0
  set corner_handle [sta::cmd_corner]

  # Keep the top's cells one by one, to compare with other power runs
  if {$level eq "lmu_top"} {
    set rows [open $out_dir/$name.instances.tsv w]
    puts $rows "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
  }
  foreach member $members {
    lassign $member inst class
    lassign [sta::instance_power $inst $corner_handle] internal switching leak total
    dict set totals $class [expr {[dict get $totals $class] + $internal + $switching}]
    set leakage [expr {$leakage + $leak}]
    if {$level eq "lmu_top"} {
      puts $rows "[get_full_name $inst]\t[get_property $inst ref_name]\t$class\t$internal\t$switching\t$leak"
    }
  }
  if {$level eq "lmu_top"} {
    close $rows
  }
  set stream [open $out_dir/$name.tsv w]
  puts $stream "scope\tlevel\tcorner\tsource\twindow\tclass\tpower_w"
  dict for {class value} $totals {
    puts $stream "$name\t$level\t$corner\t$source\t$window\t$class\t$value"
  }
  puts $stream "$name\t$level\t$corner\t$source\t$window\tleakage\t$leakage"
  close $stream
  if {$source eq "none"} {
    puts [format "power: leakage %.4f mW" [expr {$leakage * 1e3}]]
    return
  }
  set sum [expr {$leakage + [tcl::mathop::+ {*}[dict values $totals]]}]
  puts [format "power: %s %.3f mW (leakage %.4f mW)" $name [expr {$sum * 1e3}] [expr {$leakage * 1e3}]]
}

# Leakage alone needs no activity
if {$vcd_file eq ""} {
  report_power > $out_dir/leakage.rpt
  write_classes leakage none none
  puts "power: PASS"
  exit 0
}

# Annotate each scope in turn and report it.
# Every pin of the level lies in each scope, so the next read replaces all of the last one's activity.
set begin_time $::env(POWER_BEGIN)
set end_time $::env(POWER_END)
if {![string is digit -strict $begin_time] || ![string is digit -strict $end_time] || $end_time <= $begin_time} {
  fail "no window in the dump ('$begin_time' to '$end_time' ps)"
}
set failures 0
foreach entry $scopes {
  lassign [split $entry =] name scope
  puts "power: $name from $scope, $begin_time to $end_time ps of [file tail $vcd_file]"
  read_vcd -nets -scope $scope -begin_time $begin_time -end_time $end_time $vcd_file

  # Count annotated pins, and stop on any line that is not understood
  with_output_to_variable report { report_activity_annotation }
  set pins 0
  set bare -1
  foreach line [split [string trim $report] "\n"] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      fail "$name: unparsed annotation line '$line'"
    }
    incr pins $count
    if {$source eq "unannotated"} {
      set bare $count
    }
  }
  if {$pins == 0 || $bare < 0} {
    fail "$name: annotation report without a pin count"
  }
  set share [expr {double($pins - $bare) / $pins}]
  puts [format "power: %s annotated %d of %d pins (%.2f%%)" $name [expr {$pins - $bare}] $pins [expr {100.0 * $share}]]
  set stream [open $out_dir/$name.annotation w]
  puts $stream [format "%s\t%d\t%d\t%.4f" $name [expr {$pins - $bare}] $pins $share]
  close $stream
  if {$share < $min_annotated} {
    puts [format "power: FAIL %s annotated %.2f%% of its pins, under the %.0f%% needed" $name \
      [expr {100.0 * $share}] [expr {100.0 * $min_annotated}]]
    incr failures
    continue
  }

  report_power > $out_dir/$name.rpt
  write_classes $name vcd "$begin_time-$end_time"
}
if {$failures > 0} {
  exit 1
}
puts "power: PASS"
