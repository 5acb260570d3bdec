# Flat timing across the hierarchy

set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "time"}]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set top_module lmu_top
set block_module lmu_slice
set sram_master fakeram7_128x64

proc fail {reason} {
  puts "flat: FAIL $reason"
  exit 1
}

# Stop before reading anything if an input is missing
proc require {args} {
  foreach file $args {
    if {![file isfile $file] || ![file readable $file]} {
      fail "missing input $file"
    }
  }
}

# Read the kit's cell views of one corner, SRAM last
proc read_corner {corner} {
  global lib_dir sram_master
  set files {}
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    foreach vt {LVT SLVT RVT} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
  }
  foreach vt {LVT SLVT RVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/$sram_master.lib
  require {*}$files
  foreach file $files {
    read_liberty $file
  }
}

switch $step {
  parasitics {
    # Write one level's netlist and parasitics from its DEF
    set def_file $::env(FLAT_DEF)
    set netlist_file $::env(FLAT_NETLIST_OUT)
    set spef_file $::env(FLAT_SPEF_OUT)
    set block_lefs [expr {[info exists ::env(FLAT_BLOCK_LEFS)] ? $::env(FLAT_BLOCK_LEFS) : {}}]
    set rules_file $platform_dir/rcx_patterns.rules
    set lefs [list \
      $platform_dir/lef/asap7_tech_1x_201209.lef \
      $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      $platform_dir/lef/$sram_master.lef]
    require $def_file $rules_file {*}$lefs {*}$block_lefs
    puts "flat: reading $def_file"

    # Read Liberty ahead of the layout, since the estimate takes its units from the libraries
    read_corner SS
    foreach lef [concat $lefs $block_lefs] {
      read_lef $lef
    }
    read_def $def_file
    source $platform_dir/setRC.tcl

    # Leave out cells without signal pins, which the timer cannot link
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {!$signals} {
          lappend physical [$master getName]
        }
      }
    }
    file mkdir [file dirname $spef_file] [file dirname $netlist_file]
    write_verilog -remove_cells $physical $netlist_file

    # Extract a routed layout with the kit's rules, as sign-off does, or estimate from the placement
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules_file
      write_spef $spef_file
      puts "flat: [file tail $spef_file] extracted from the routes of $def_file"
    } else {
      estimate_parasitics -placement -spef_file $spef_file
      puts "flat: [file tail $spef_file] estimated from the placement of $def_file"
    }
  }

  time {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set data $::env(FLAT_DATA)
    set clocks $::env(FLAT_CLOCKS)
    set out_dir $::env(FLAT_OUT)
    set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top_module.$mode.sdc"}]
    set block_netlist $::env(FLAT_SLICE_NETLIST)
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set block_spef $::env(FLAT_SLICE_SPEF)
    set top_spef $::env(FLAT_TOP_SPEF)
    if {$corner ni {SS FF TT}} {
      fail "unknown corner $corner"
    }
    if {$clocks ni {ideal propagated}} {
      fail "clocks must be ideal or propagated, not $clocks"
    }
    require $sdc_file $block_netlist $top_netlist $block_spef $top_spef
    file mkdir $out_dir
    puts "flat: $mode mode at $corner, $data data, $clocks clocks"

    # Link the top with the block's own netlist in place of its timing view
    read_corner $corner
    read_verilog $block_netlist
    read_verilog $top_netlist
    if {[catch {link_design -no_black_boxes $top_module} linked] || !$linked} {
      fail "unlinked instances: a cell of $top_netlist or $block_netlist is in no library or netlist"
    }

    # Count the block copies and their cells
    set copies [get_cells -quiet -filter "ref_name == $block_module" *]
    if {![llength $copies]} {
      fail "no instance of $block_module in $top_netlist"
    }
    set copy_cells [llength [get_cells -quiet [get_full_name [lindex $copies 0]]/*]]
    puts "flat: linked [llength $copies] copies of $block_module with $copy_cells cells each"

    # Read the block's parasitics into every copy, then the top's
    foreach copy $copies {
      if {[catch {read_spef -path [get_full_name $copy] $block_spef} message]} {
        fail "parasitics: $block_spef does not fit [get_full_name $copy]: $message"
      }
    }
    if {[catch {read_spef $top_spef} message]} {
      fail "parasitics: $top_spef does not fit $top_module: $message"
    }
    puts "flat: read $block_spef into each copy and $top_spef at the top"

    # Hide the slices' registers from the port budgets' mean clock arrival while the SDC is read. The top's
    # sign-off sees each slice as a timing view and averages over the top's own registers alone, and the
    # slices' far more numerous registers would otherwise move the reference of every port budget.
    set block_prefixes [lmap copy $copies { string cat [get_full_name $copy] / }]
    proc top_registers {original args} {
      lmap pin [$original {*}$args] {
        set name [get_full_name $pin]
        if {[lsearch -exact [lmap prefix $::block_prefixes { string first $prefix $name }] 0] >= 0} {
          continue
        }
        set pin
      }
    }
    foreach command {::all_registers ::sta::all_registers} {
      rename $command ${command}_with_blocks
      interp alias {} $command {} top_registers ${command}_with_blocks
    }

    # Constrain as sign-off does, with the tree's latencies behind a built tree
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    source $sdc_file
    foreach command {::all_registers ::sta::all_registers} {
      interp alias {} $command {}
      rename ${command}_with_blocks $command
    }
    if {$clocks eq "propagated"} {
      set_propagated_clock [all_clocks]
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # Derate the typical-only SRAM by 10% as the slice's own constraints do, since the top's
    # constraints see each slice as a timing view and leave the SRAM at the cells' 5%
    set sram_cells [get_lib_cells */$sram_master]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells

    # Read the top's parasitics again, since nets keep the reduced model made before the SDC set port loads
    read_spef $top_spef

    # Find drivers of loaded nets without parasitics, leaving out nets held constant
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    set constant 0
    set unloaded 0
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set driver [get_pins -quiet $name]
      set value X
      if {$driver ne ""} {
        set net [get_nets -of_objects $driver]
        set value [sta::pin_sim_logic_value $driver]
      } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
      }
      if {$driver eq ""} {
        fail "parasitics: cannot find the driver $name in the annotation report"
      }

      # Count an output pin with no net, such as a full adder's unused carry, as unloaded
      if {$net eq ""} {
        incr unloaded
        continue
      }

      # Count a pin on a block boundary as a load, since the net goes on inside or outside the block
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads == 0} {
        incr unloaded
      } elseif {$value in {0 1}} {
        incr constant
      } else {
        lappend missing $name
      }
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      fail "parasitics: unreadable annotation report"
    }
    puts "flat: $unloaded drivers without loads and $constant constant drivers have no parasitics"
    if {[llength $missing] || $partial} {
      set per_copy {}
      foreach name $missing {
        set level top
        foreach copy $copies {
          if {[string first "[get_full_name $copy]/" [string map {\\ {}} $name]] == 0} {
            set level [get_full_name $copy]
          }
        }
        dict incr per_copy $level
      }
      foreach name [lrange $missing 0 9] {
        puts "flat:   $name"
      }
      fail "parasitics: [llength $missing] loaded drivers not annotated ($per_copy), $partial in part"
    }
    puts "flat: every loaded net is annotated"

    # Summarize setup and hold over all endpoints, in picoseconds
    proc in_ps {seconds} {
      set value [sta::time_sta_ui $seconds]
      if {abs($value) > 1e20} {
        return none
      }
      return [format %.1f $value]
    }
    set setup_wns [in_ps [sta::worst_slack_cmd max]]
    set setup_tns [in_ps [sta::total_negative_slack_cmd max]]
    set hold_wns [in_ps [sta::worst_slack_cmd min]]
    set hold_tns [in_ps [sta::total_negative_slack_cmd min]]
    set endpoints [sta::endpoint_count]
    set setup_failing [sta::endpoint_violation_count max]
    set hold_failing [sta::endpoint_violation_count min]
    set row [format "%-6s %-3s %-7s %9s %10s %9s %10s %9s %9s %9s" $mode $corner $data \
      $setup_wns $setup_tns $hold_wns $hold_tns $endpoints $setup_failing $hold_failing]
    set summary [open $out_dir/summary.txt w]
    puts $summary $row
    close $summary

    # Name the worst path of each check
    set worst_paths {}
    foreach delay {max min} check {setup hold} {
      set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      if {$path ne ""} {
        lappend worst_paths [format "Worst %s path (%.1f ps): %s -> %s" $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    set worst_file [open $out_dir/worst.txt w]
    puts $worst_file [join $worst_paths "\n"]
    close $worst_file

    # Report the worst paths of each check
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

    # Time the crossings by interface of the block, each way
    set interfaces {
      access {acc_valid acc_store acc_half acc_set* acc_tag* acc_id* acc_lanes* acc_data* acc_credit}
      response {rsp_*}
      l2 {miss_* wb_* fill_*}
      control {rst_n flush_req bist_start flush_done bist_done bist_fail idle}
      scan {scan_in* scan_out*}
    }
    set crossing_rows {}
    set crossing_report $out_dir/crossings.rpt
    file delete $crossing_report
    foreach {interface patterns} $interfaces {
      foreach direction {input output} way {into out_of} {
        set pins {}
        foreach copy $copies {
          foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet -filter "direction == $direction" [get_full_name $copy]/$pattern]
          }
        }
        if {![llength $pins]} {
          continue
        }
        set cells [list $interface $way [llength $pins]]
        foreach delay {max min} {
          set worst {}
          foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
              set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
          }
          if {$worst eq ""} {
            lappend cells none -
          } else {
            lappend cells [format %.1f [lindex $worst 0]] "[lindex $worst 1] -> [lindex $worst 2]"
            report_checks -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack \
              -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $crossing_report
          }
        }
        lappend crossing_rows $cells
      }
    }
    # Time the paths that stay within the slices and within the top, for comparison with each level's own run
    set clock_pins {slices {} top {}}
    set data_pins {slices {} top {}}
    foreach pin [all_registers -clock_pins] {
      set level [expr {[lsearch -exact [lmap prefix $block_prefixes { string first $prefix [get_full_name $pin] }] 0] >= 0 ? "slices" : "top"}]
      dict lappend clock_pins $level $pin
    }
    foreach pin [all_registers -data_pins] {
      set level [expr {[lsearch -exact [lmap prefix $block_prefixes { string first $prefix [get_full_name $pin] }] 0] >= 0 ? "slices" : "top"}]
      dict lappend data_pins $level $pin
    }
    foreach level {slices top} {
      set cells [list $level within [llength [dict get $data_pins $level]]]
      foreach delay {max min} {
        set worst {}
        foreach path [find_timing_paths -path_delay $delay -from [dict get $clock_pins $level] -to [dict get $data_pins $level] \
          -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          }
        }
        if {$worst eq ""} {
          lappend cells none -
        } else {
          lappend cells [format %.1f [lindex $worst 0]] "[lindex $worst 1] -> [lindex $worst 2]"
        }
      }
      lappend crossing_rows $cells
    }

    set table [open $out_dir/crossings.txt w]
    puts $table [format "%-9s %-7s %5s %8s %8s  %s" interface way pins setup hold "worst setup path; worst hold path"]
    foreach cells $crossing_rows {
      lassign $cells interface way count setup setup_path hold hold_path
      puts $table [format "%-9s %-7s %5d %8s %8s  %s; %s" $interface $way $count $setup $hold $setup_path $hold_path]
    }
    close $table

    # Print the results and fail on negative slack
    puts "flat: mode   cnr data         WNS        TNS  hold WNS   hold TNS endpoints setup neg  hold neg"
    puts "flat: $row"
    foreach line $worst_paths {
      puts "flat: $line"
    }
    set table [open $out_dir/crossings.txt]
    foreach line [split [string trimright [read $table]] "\n"] {
      puts "flat: $line"
    }
    close $table
    if {$endpoints == 0 || $setup_wns eq "none" || $hold_wns eq "none"} {
      fail "nothing timed in $mode mode at $corner"
    }
    set negative {}
    foreach {check value} [list setup $setup_wns hold $hold_wns] {
      if {$value ne "none" && $value < 0} {
        lappend negative "$check $value ps"
      }
    }
    if {[llength $negative]} {
      fail "negative slack in $mode mode at $corner: [join $negative {, }]"
    }
    puts "flat: PASS $mode mode at $corner"
  }

  default {
    fail "unknown step $step"
  }
}
