# UPF check on a linked netlist

set upf_file $::env(UPF_FILE)
set netlist $::env(UPF_NETLIST)
set top [expr {[info exists ::env(UPF_TOP)] ? $::env(UPF_TOP) : "lmu_top"}]
set slice_ports [expr {[info exists ::env(UPF_SLICE_PORTS)] ? $::env(UPF_SLICE_PORTS) : ""}]
set work_dir [expr {[info exists ::env(UPF_WORK_DIR)] ? $::env(UPF_WORK_DIR) : "build/checks/upf"}]
file mkdir $work_dir

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "check_upf: PROBLEM $text"
}

# Read the kit and the netlist
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef

# Write a pin-only abstract of the slice so that the top links with the slice as a block
if {$slice_ports ne ""} {
  set handle [open $slice_ports]
  set text [read $handle]
  close $handle
  if {![regexp {module lmu_slice\s*\([^;]*\);(.*?)endmodule} $text -> body]} {
    puts "check_upf: no module lmu_slice in $slice_ports"
    puts "UPF CHECK FAIL"
    exit 1
  }
  set lef [open $work_dir/lmu_slice_pins.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO lmu_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 130 BY 92 ;"
  set y 0.1
  foreach {match direction range name} [regexp -all -inline {(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $body] {
    set bits [list $name]
    if {$range ne ""} {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      set bits {}
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
      }
    }
    foreach bit $bits {
      puts $lef "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT 0 $y 0.024 [format %.3f [expr {$y + 0.024}]] ;\n    END\n  END $bit"
      set y [expr {$y + 0.048}]
    }
  }
  puts $lef "END lmu_slice\nEND LIBRARY"
  close $lef
  read_lef $work_dir/lmu_slice_pins.lef
}

read_verilog $netlist
link_design $top
set block [ord::get_db_block]
puts "check_upf: linked $top with [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# UPF 2.1 commands that OpenROAD reads are checked here and then passed on with the
# options that it takes. The others are checked here alone.
foreach command {create_power_domain set_isolation use_interface_cell} {
  rename $command native_$command
}

array set supply_ports {}
array set supply_nets {}
array set supply_sets {}
array set domains {}
array set strategies {}
array set port_states {}
array set psts {}
array set power_states {}
set pst_rows {}
set upf_version ""

# Names in the database escape the brackets of flattened generate scopes
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc options {command spec arguments} {
  # spec: option -> 0 for a flag, 1 for a value, "list" for a repeatable value
  set result [dict create positional {}]
  while {[llength $arguments]} {
    set word [lindex $arguments 0]
    set arguments [lrange $arguments 1 end]
    if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      if {![dict exists $spec $word]} {
        error "$command: $word is not an option of $command in UPF 2.1"
      }
      set kind [dict get $spec $word]
      if {$kind eq "0"} {
        dict set result $word 1
        continue
      }
      if {![llength $arguments]} {
        error "$command: $word needs a value"
      }
      if {$kind eq "list"} {
        dict lappend result $word [lindex $arguments 0]
      } else {
        dict set result $word [lindex $arguments 0]
      }
      set arguments [lrange $arguments 1 end]
    } else {
      dict lappend result positional $word
    }
  }
  return $result
}

proc one_name {command parsed} {
  set names [dict get $parsed positional]
  if {[llength $names] != 1} {
    error "$command: expected one name, found '[join $names]'"
  }
  return [lindex $names 0]
}

proc upf_version {version} {
  if {$version ni {2.0 2.1 3.0 3.1}} {
    error "upf_version: $version is not UPF 2.0 or later"
  }
  set ::upf_version $version
}

proc create_supply_port {args} {
  set parsed [options create_supply_port {-direction 1 -domain 1} $args]
  set name [one_name create_supply_port $parsed]
  if {[dict exists $parsed -direction] && [dict get $parsed -direction] ni {in out inout}} {
    problem "supply port $name has direction [dict get $parsed -direction]"
  }
  set ::supply_ports($name) 1
}

proc create_supply_net {args} {
  set parsed [options create_supply_net {-domain 1 -reuse 0 -resolve 1} $args]
  set ::supply_nets([one_name create_supply_net $parsed]) 1
}

proc connect_supply_net {args} {
  set parsed [options connect_supply_net {-ports 1 -pins 1 -vct 1} $args]
  set net [one_name connect_supply_net $parsed]
  if {![info exists ::supply_nets($net)]} {
    problem "connect_supply_net: supply net $net is not created"
  }
  if {[dict exists $parsed -ports]} {
    foreach port [dict get $parsed -ports] {
      if {![info exists ::supply_ports($port)]} {
        problem "connect_supply_net: supply port $port is not created"
      }
    }
  }
}

proc create_supply_set {args} {
  set parsed [options create_supply_set {-function list -reference_gnd 1 -update 0} $args]
  set name [one_name create_supply_set $parsed]
  set functions [dict create]
  if {[dict exists $parsed -function]} {
    foreach pair [dict get $parsed -function] {
      lassign $pair function net
      if {$function ni {power ground nwell pwell deepnwell deeppwell}} {
        problem "supply set $name: unknown function $function"
      }
      if {![info exists ::supply_nets($net)]} {
        problem "supply set $name: supply net $net is not created"
      }
      dict set functions $function $net
    }
  }
  if {![dict exists $functions power] || ![dict exists $functions ground]} {
    problem "supply set $name lacks a power or ground function"
  }
  set ::supply_sets($name) $functions
}

proc create_power_domain {args} {
  set parsed [options create_power_domain {-elements 1 -exclude_elements 1 -include_scope 0 -supply list
    -available_supplies 1 -define_func_type 1 -update 0 -atomic 0} $args]
  set name [one_name create_power_domain $parsed]
  set elements {}
  if {[dict exists $parsed -elements]} {
    set elements [dict get $parsed -elements]
  }
  foreach element $elements {
    if {$element ne "." && [find_instance $element] eq "NULL"} {
      problem "power domain $name: element $element is not an instance of the netlist"
    }
  }
  set primary ""
  if {[dict exists $parsed -supply]} {
    foreach pair [dict get $parsed -supply] {
      lassign $pair handle set
      if {![info exists ::supply_sets($set)]} {
        problem "power domain $name: supply set $set is not created"
      }
      if {$handle eq "primary"} {
        set primary $set
      }
    }
  }
  set ::domains($name) [dict create elements $elements scope [expr {[dict exists $parsed -include_scope] || "." in $elements}] primary $primary]
  native_create_power_domain $name -elements [lsearch -all -inline -not -exact $elements .]
}

proc associate_supply_set {args} {
  set parsed [options associate_supply_set {-handle 1} $args]
  set set [one_name associate_supply_set $parsed]
  set handle [dict get $parsed -handle]
  if {![regexp {^(\w+)\.primary$} $handle -> domain] || ![info exists ::domains($domain)]} {
    problem "associate_supply_set: handle $handle is not the primary supply of a domain"
    return
  }
  dict set ::domains($domain) primary $set
}

proc set_isolation {args} {
  set parsed [options set_isolation {-domain 1 -elements 1 -exclude_elements 1 -source 1 -sink 1 -diff_supply_only 1
    -applies_to 1 -applies_to_boundary 1 -isolation_signal 1 -isolation_sense 1 -isolation_supply 1
    -clamp_value 1 -location 1 -name_prefix 1 -name_suffix 1 -no_isolation 0 -force_isolation 0 -update 0
    -async_set_reset 1 -async_clamp_value 1 -instance 1} $args]
  set name [one_name set_isolation $parsed]
  foreach {option allowed} {-applies_to {inputs outputs both} -isolation_sense {high low}
      -clamp_value {0 1 latch Z any value} -location {self parent fanout automatic}} {
    if {[dict exists $parsed $option] && [dict get $parsed $option] ni $allowed} {
      problem "isolation $name: $option [dict get $parsed $option] is not one of $allowed"
    }
  }
  if {![dict exists $parsed -domain] || ![info exists ::domains([dict get $parsed -domain])]} {
    problem "isolation $name: no domain or an unknown one"
    return
  }
  set signal ""
  if {[dict exists $parsed -isolation_signal]} {
    set signal [dict get $parsed -isolation_signal]
    if {[find_net $signal] eq "NULL"} {
      problem "isolation $name: isolation signal $signal is not a net of the netlist"
    }
  }
  set supply ""
  if {[dict exists $parsed -isolation_supply]} {
    set supply [dict get $parsed -isolation_supply]
    if {![info exists ::supply_sets($supply)]} {
      problem "isolation $name: supply set $supply is not created"
    }
  }
  set ::strategies($name) [dict create domain [dict get $parsed -domain] signal $signal \
    sense [expr {[dict exists $parsed -isolation_sense] ? [dict get $parsed -isolation_sense] : "high"}] supply $supply]
  set passed {}
  foreach option {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location} {
    if {[dict exists $parsed $option]} {
      lappend passed $option [dict get $parsed $option]
    }
  }
  native_set_isolation $name {*}$passed
}

proc use_interface_cell {args} {
  set parsed [options use_interface_cell {-strategy 1 -domain 1 -lib_cells 1 -port_map 1 -force_function 0
    -inputs 1 -outputs 1 -update_any 1} $args]
  set name [one_name use_interface_cell $parsed]
  foreach strategy [dict get $parsed -strategy] {
    if {![info exists ::strategies($strategy)]} {
      problem "interface cell $name: strategy $strategy is not defined"
    } elseif {[dict get $::strategies($strategy) domain] ne [dict get $parsed -domain]} {
      problem "interface cell $name: strategy $strategy belongs to another domain"
    }
  }
  foreach cell [dict get $parsed -lib_cells] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      problem "interface cell $name: $cell is not a cell of the kit"
    }
  }
  native_use_interface_cell $name -strategy [dict get $parsed -strategy] -domain [dict get $parsed -domain] \
    -lib_cells [dict get $parsed -lib_cells]
}

proc add_port_state {args} {
  set parsed [options add_port_state {-state list} $args]
  set port [one_name add_port_state $parsed]
  if {![info exists ::supply_ports($port)] && ![info exists ::supply_nets($port)]} {
    problem "add_port_state: $port is not a supply port or net"
  }
  foreach state [dict get $parsed -state] {
    set values [lrange $state 1 end]
    if {!([llength $values] == 1 && [lindex $values 0] eq "off")} {
      foreach value $values {
        if {![string is double -strict $value]} {
          problem "add_port_state: state [lindex $state 0] of $port has value $value"
        }
      }
      if {[llength $values] ni {1 2 3}} {
        problem "add_port_state: state [lindex $state 0] of $port needs one to three voltages or off"
      }
    }
    dict set ::port_states($port) [lindex $state 0] [lindex $values 0]
  }
}

proc create_pst {args} {
  set parsed [options create_pst {-supplies 1} $args]
  set name [one_name create_pst $parsed]
  foreach supply [dict get $parsed -supplies] {
    if {![info exists ::port_states($supply)]} {
      problem "power state table $name: $supply has no port states"
    }
  }
  set ::psts($name) [dict get $parsed -supplies]
}

proc add_pst_state {args} {
  set parsed [options add_pst_state {-pst 1 -state 1} $args]
  set name [one_name add_pst_state $parsed]
  set pst [dict get $parsed -pst]
  if {![info exists ::psts($pst)]} {
    problem "power state $name: table $pst is not created"
    return
  }
  set states [dict get $parsed -state]
  if {[llength $states] != [llength $::psts($pst)]} {
    problem "power state $name: [llength $states] states for [llength $::psts($pst)] supplies"
    return
  }
  foreach supply $::psts($pst) state $states {
    if {![info exists ::port_states($supply)] || ![dict exists $::port_states($supply) $state]} {
      problem "power state $name: $supply has no state $state"
    }
  }
  lappend ::pst_rows [list $pst $name $states]
}

proc add_power_state {args} {
  set object [lindex $args 0]
  set arguments [lrange $args 1 end]
  set kind ""
  set states {}
  while {[llength $arguments]} {
    set word [lindex $arguments 0]
    switch -- $word {
      -supply - -domain {
        set kind [string range $word 1 end]
        set arguments [lrange $arguments 1 end]
      }
      -update {
        set arguments [lrange $arguments 1 end]
      }
      -state {
        if {[llength $arguments] < 3} {
          error "add_power_state $object: -state needs a name and a definition"
        }
        lappend states [lindex $arguments 1] [lindex $arguments 2]
        set arguments [lrange $arguments 3 end]
      }
      default {
        error "add_power_state $object: $word is not an option of add_power_state in UPF 2.1"
      }
    }
  }
  if {$kind eq "supply" && ![info exists ::supply_sets($object)]} {
    problem "add_power_state: $object is not a supply set"
  }
  if {$kind eq "domain" && ![info exists ::domains($object)]} {
    problem "add_power_state: $object is not a power domain"
  }
  foreach {state definition} $states {
    set parsed [options "add_power_state $object -state $state" {-supply_expr 1 -logic_expr 1 -simstate 1
      -legal 0 -illegal 0 -power_expr 1} $definition]
    if {[dict exists $parsed -simstate] && [dict get $parsed -simstate] ni {NORMAL CORRUPT CORRUPT_ON_ACTIVITY
        CORRUPT_STATE_ON_ACTIVITY CORRUPT_STATE_ON_CHANGE CORRUPT_ON_CHANGE NOT_NORMAL}} {
      problem "power state $object.$state: unknown simstate [dict get $parsed -simstate]"
    }
    dict set ::power_states($object) $state $parsed
  }
}

# Read the UPF
puts "check_upf: reading $upf_file"
if {[catch {source $upf_file} message]} {
  problem "the UPF stops: $message"
}
if {$upf_version eq ""} {
  problem "no upf_version"
}

# Every domain has a primary supply, and the scope is in a domain
set scope_domains 0
foreach name [array names domains] {
  if {[dict get $domains($name) primary] eq ""} {
    problem "power domain $name has no primary supply set"
  }
  incr scope_domains [dict get $domains($name) scope]
}
if {$scope_domains != 1} {
  problem "$scope_domains power domains hold the scope of $top, expected one"
}

# Every slice instance lies in a domain other than the scope's
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lmu_slice"} {
    continue
  }
  incr slices
  set found 0
  foreach name [array names domains] {
    foreach element [dict get $domains($name) elements] {
      if {[find_instance $element] eq $inst} {
        set found 1
      }
    }
  }
  if {!$found} {
    problem "slice [$inst getName] is in no power domain of its own"
  }
}

# An isolation supply stays on in every row of the power state tables
foreach name [array names strategies] {
  set supply [dict get $strategies($name) supply]
  if {$supply eq ""} {
    set domain_primaries {}
    continue
  }
  set power_net [dict get $supply_sets($supply) power]
  foreach row $pst_rows {
    lassign $row pst state values
    set column [lsearch -exact $psts($pst) $power_net]
    if {$column >= 0 && [dict get $port_states($power_net) [lindex $values $column]] eq "off"} {
      problem "isolation $name: its supply $power_net is off in power state $state"
    }
  }
}

# A domain with isolation is off only while the isolation signal is active
foreach name [array names strategies] {
  set domain [dict get $strategies($name) domain]
  set signal [dict get $strategies($name) signal]
  set active [expr {[dict get $strategies($name) sense] eq "low" ? "1'b0" : "1'b1"}]
  set primary [dict get $domains($domain) primary]
  if {![info exists power_states($domain)]} {
    problem "isolation $name: domain $domain has no power states"
    continue
  }
  set off_states 0
  dict for {state definition} $power_states($domain) {
    if {![dict exists $definition -logic_expr] || [dict exists $definition -illegal]} {
      continue
    }
    set terms {}
    foreach term [split [string map {&& &} [dict get $definition -logic_expr]] &] {
      lappend terms [string map {" " ""} $term]
    }
    foreach term $terms {
      if {![regexp {^(\w+)==(\S+)$} $term -> left right]} {
        problem "power state $domain.$state: cannot read term $term"
        continue
      }
      if {[info exists supply_sets($left)] || [info exists domains($left)]} {
        if {![info exists power_states($left)] || ![dict exists $power_states($left) $right]} {
          problem "power state $domain.$state: $left has no state $right"
        }
      } elseif {[find_net $left] eq "NULL"} {
        problem "power state $domain.$state: $left is not a net of the netlist"
      }
    }
    if {"$primary==OFF" in $terms} {
      incr off_states
      if {"$signal==$active" ni $terms} {
        problem "power state $domain.$state: $domain is off without $signal at $active"
      }
    }
  }
  if {$off_states == 0} {
    problem "isolation $name: domain $domain has no legal off state"
  }
}

# Show what the router's database took from the UPF
write_upf $work_dir/[file rootname [file tail $upf_file]].readback.upf
puts "check_upf: [array size supply_ports] supply ports, [array size supply_nets] supply nets,\
 [array size supply_sets] supply sets, [array size domains] domains, [array size strategies] isolation strategies"
puts "check_upf: [llength $pst_rows] power state table rows, $slices slice instances"
puts "check_upf: [llength $problems] problems"
if {[llength $problems]} {
  puts "UPF CHECK FAIL"
  exit 1
}
puts "UPF CHECK PASS"
