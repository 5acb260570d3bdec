# Port timing of a routed level, for its timing views

set corner_tag $::env(VIEW_KIT_CORNER)
set db_file $::env(VIEW_DB)
set sdc_file $::env(VIEW_SDC)
set spef_file $::env(VIEW_SPEF)
set extra_libs $::env(VIEW_EXTRA_LIBS)
set out_file $::env(VIEW_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc fail {reason} {
  puts "view-timing: FAIL $reason"
  exit 1
}

# Collect the kit's cell views of one corner
set libs {}
foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
  foreach vt {LVT SLVT RVT} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
  }
}
foreach vt {LVT SLVT RVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}

# Stop before reading anything if an input is missing
foreach file [concat $libs $extra_libs [list $db_file $sdc_file $spef_file]] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing input $file"
  }
}

# Read one corner only, since a second corner would mix its delays into the first
puts "view-timing: corner $corner_tag, [llength $libs] kit views and $extra_libs"
foreach lib [concat $libs $extra_libs] {
  read_liberty $lib
}
read_db $db_file

# Time the routed clock tree with the constraints that the views were written from
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Stop if a driven net lacks parasitics, which a SPEF of another layout would show
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    if {[incr unannotated] <= 10} {
      puts "view-timing: no parasitics on [get_full_name $net], driven by $name"
    }
  } else {
    incr unloaded
  }
}
if {$unannotated} {
  fail "$unannotated driven nets have no parasitics in $spef_file"
}
puts "view-timing: parasitics on every driven net, $unloaded drivers without a load left unannotated"

# Take clock reconvergence out, because a view has no clock path to share with its parent
set sta_crpr_enabled 0

# Pick the ports of each bus at its ends and at about six steps between
proc sample {ports} {
  set buses {}
  set picked {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend picked $name
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    set count [llength $bits]
    set step [expr {max(1, $count / 6)}]
    for {set index 0} {$index < $count} {incr index $step} {
      lappend picked "$base\[[lindex $bits $index]\]"
    }
    if {($count - 1) % $step != 0} {
      lappend picked "$base\[[lindex $bits end]\]"
    }
  }
  return [lsort $picked]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $clock] [get_full_name $source]
  }
}
set inputs [sample [lmap port [all_inputs] {
  if {[get_full_name $port] in [dict values $clock_ports]} continue
  set port
}]]
set outputs [sample [all_outputs]]
puts "view-timing: [llength $inputs] inputs and [llength $outputs] outputs sampled"

set out [open $out_file w]
puts $out "condition,clock_slew,data_slew,load,derate,port,clock,clock_port,quantity,transition,value,startpoint,endpoint"
proc record {fields} {
  puts $::out [join $fields ","]
}

# List every port with its direction, for the view's pin list
foreach port [concat [all_inputs] [all_outputs]] {
  record [list "" "" "" "" "" [get_full_name $port] "" "" port [get_property $port direction] "" "" ""]
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# Set the transitions at the ports and the load on the outputs
proc apply_condition {clock_slew data_slew load} {
  set clock_pins [lmap name [dict values $::clock_ports] { get_ports $name }]
  set_input_transition $clock_slew $clock_pins
  set_input_transition $data_slew [lmap name $::inputs { get_ports $name }]
  set_load $load [all_outputs]
}

# Setup and hold of each sampled input against every clock, as margins at the clock port
proc measure_inputs {condition} {
  set count 0
  foreach port $::inputs {
    set found $count
    dict for {clock clock_port} $::clock_ports {
      foreach rf {rise fall} {
        foreach check {setup hold} min_max {max min} {
          foreach end [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $min_max] {
            set endpoint [get_full_name [$end endpoint]]
            if {![$end is_check]} {
              record [list {*}$condition $port $clock $clock_port unchecked_$check $rf "" $port $endpoint]
              continue
            }
            set start [[$end path] start_path]
            if {[get_full_name [$start pin]] ne $port} {
              fail "$port: the $check path to $endpoint starts at [get_full_name [$start pin]]"
            }
            set data [expr {[$end data_arrival_time] - [$start arrival]}]
            set latency [$end target_clk_delay]
            if {$check eq "setup"} {
              set margin [expr {$data - $latency + [$end margin]}]
            } else {
              set margin [expr {$latency - $data + [$end margin]}]
            }
            record [list {*}$condition $port $clock $clock_port $check $rf [ps $margin] $port $endpoint]
            incr count
          }
        }
      }
    }
    if {$count == $found} {
      record [list {*}$condition $port "" "" none "" "" $port ""]
    }
  }
  return $count
}

# Latest and earliest arrival at each sampled output after the launching clock edge
proc measure_outputs {condition} {
  set count 0
  foreach port $::outputs {
    set found $count
    dict for {clock clock_port} $::clock_ports {
      set edge [lindex [[get_clocks $clock] waveform] 0]
      foreach rf {rise fall} {
        foreach quantity {late early} min_max {max min} {
          foreach end [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $min_max] {
            set startpoint [get_full_name [$end startpoint]]
            if {[get_property [$end startpoint] is_port]} {
              record [list {*}$condition $port $clock $clock_port through_$quantity $rf "" $startpoint $port]
              continue
            }
            set arrival [expr {[$end data_arrival_time] - $edge}]
            record [list {*}$condition $port $clock $clock_port $quantity $rf [ps $arrival] $startpoint $port]
            incr count
          }
        }
      }
    }
    if {$count == $found} {
      record [list {*}$condition $port "" "" none "" "" "" $port]
    }
  }
  return $count
}

# Earliest and latest clock arrival at any register, blocks' own insertion included
proc measure_insertion {condition} {
  set count 0
  dict for {clock clock_port} $::clock_ports {
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency}
    foreach rf {rise fall} {
      if {![regexp "$rf -> $rf\\n.*?\\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency\\n" $text -> early late]} {
        fail "no $rf latency of $clock in the clock latency report"
      }
      record [list {*}$condition $clock_port $clock $clock_port insertion_min $rf $early $clock_port ""]
      record [list {*}$condition $clock_port $clock $clock_port insertion_max $rf $late $clock_port ""]
      incr count 2
    }
  }
  return $count
}

# Measure at the lowest point of the views' tables, and again inside them. Check arcs
# carry the constraints' derates, while delay arcs leave derating to the parent, so
# outputs are measured with derates unset.
set conditions {ideal {0 0 2} inside {20 40 10}}
dict for {name values} $conditions {
  lassign $values clock_slew data_slew load
  apply_condition $clock_slew $data_slew $load
  set count [measure_inputs [list $name $clock_slew $data_slew $load on]]
  puts "view-timing: $name ports, clock $clock_slew ps, data $data_slew ps: $count setup and hold margins"
}
unset_timing_derate
dict for {name values} $conditions {
  lassign $values clock_slew data_slew load
  apply_condition $clock_slew $data_slew $load
  set count [measure_outputs [list $name $clock_slew $data_slew $load off]]
  set insertion [measure_insertion [list $name $clock_slew $data_slew $load off]]
  puts "view-timing: $name ports, clock $clock_slew ps, load $load fF: $count output arrivals, $insertion clock insertions"
}
close $out
puts "view-timing: wrote $out_file"
