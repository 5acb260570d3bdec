# Clock insertion delay of the routed top

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(LATENCY_CORNER)
set db_file $::env(LATENCY_DB)
set spef_file $::env(LATENCY_SPEF)
set view_dir $::env(LATENCY_SLICE_VIEWS)
set sdc_file $::env(LATENCY_SDC)
set out_dir $::env(LATENCY_OUT)
set slice_master lmu_slice

proc fail {reason} {
  puts "latency: FAIL $reason"
  exit 1
}

# Check the corner and the inputs
set slice_view [dict get {SS lmu_slice_slow.lib TT lmu_slice_typ.lib FF lmu_slice_fast.lib} $corner]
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
lappend libs $view_dir/$slice_view
foreach file [concat $libs [list $db_file $spef_file $sdc_file]] {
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
puts "latency: $corner, [file tail $db_file] with [file tail $spef_file], slice view $slice_view"

# Stop if a net of the clock trees has no parasitics
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  fail "unreadable annotation report"
}
set bare_clock_nets 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$name in {clk clk_csr} || ($pin ne "" && [sta::is_clock $pin])} {
    incr bare_clock_nets
  }
}
if {$bare_clock_nets} {
  fail "$bare_clock_nets clock drivers without parasitics"
}
puts "latency: every clock net annotated, $unannotated other drivers without parasitics"

# Give the latency at the corner itself. The constraints' 5% derate is for timing and stays out.
unset_timing_derate

# Split the sinks of each clock into top registers and slice clock pins. A clock gate is
# no sink, since the registers behind it are counted.
proc sinks {clock} {
  set registers {}
  set slices {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::slice_master} {
      lappend slices $pin
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend registers $pin
    }
  }
  return [list $registers $slices]
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Insertion delay inside the slice from its view, interpolated at the clock pin's slew, in ps
set view_file [open $view_dir/$slice_view]
set view_text [read $view_file]
close $view_file
proc view_table {kind} {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $::view_text]
  set body [string range $::view_text $at [expr {$at + 400}]]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $body -> template values]} {
    fail "no ${kind}_clock_tree_path in $::slice_view"
  }
  set at [string first "lu_table_template($template)" $::view_text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"} [string range $::view_text $at [expr {$at + 300}]] -> index]} {
    fail "no index of $template in $::slice_view"
  }
  return [list [split $index ,] [split $values ,]]
}

proc view_insertion {kind slew} {
  lassign [view_table $kind] index values
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $slew > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Earliest, mean and latest arrival over a group of clock pins, with the slice's own insertion delay if asked
proc summary {pins clock {inside 0}} {
  set earliest {}
  set latest {}
  set total 0.0
  foreach pin $pins {
    lassign [rise_arrival $pin $clock] early late
    if {$inside} {
      set early [expr {$early + [view_insertion min [get_property $pin slew_min_rise]]}]
      set late [expr {$late + [view_insertion max [get_property $pin slew_max_rise]]}]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [list [llength $pins] $earliest [expr {$total / [llength $pins]}] $latest]
}

# Measure every sink group of both clocks
set rows {}
foreach clock {clk clk_csr} {
  lassign [sinks $clock] registers slices
  if {![llength $registers]} {
    fail "no register on $clock"
  }
  lappend rows [list $clock registers {*}[summary $registers $clock]]
  puts "latency: $clock, [llength $registers] top registers measured"
  if {[llength $slices]} {
    lappend rows [list $clock "slice pins" {*}[summary $slices $clock]]
    lappend rows [list $clock "slice registers" {*}[summary $slices $clock 1]]
  }
}

# Write the table and the timer's own latency reports
set table [open $out_dir/latency_$corner.txt w]
puts $table [format "%-8s %-16s %6s %8s %8s %8s" clock sinks count min mean max]
foreach row $rows {
  lassign $row clock group count earliest mean latest
  set line [format "%-8s %-16s %6d %8.1f %8.1f %8.1f" $clock $group $count $earliest $mean $latest]
  puts $table $line
  puts "latency: $corner $line"
}
close $table
with_output_to_variable report { report_clock_latency -digits 1 }
with_output_to_variable internal { report_clock_latency -include_internal_latency -digits 1 }
set file [open $out_dir/report_$corner.txt w]
puts $file "report_clock_latency at $corner\n$report\nreport_clock_latency -include_internal_latency at $corner\n$internal"
close $file
puts "latency: PASS $corner, written $out_dir/latency_$corner.txt"
