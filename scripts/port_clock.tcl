# Usage: openroad -no_init -exit scripts/port_clock.tcl
# Environment: ODB, CORNER (ss or ff), optional SPEF, optional PORT_CLOCK_LIMIT_PCT.
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/corners.tcl

set corner $::env(CORNER)
set limit_pct [expr {[info exists ::env(PORT_CLOCK_LIMIT_PCT)] ? $::env(PORT_CLOCK_LIMIT_PCT) : 5.0}]
set failures 0

# ONE CORNER A SESSION
# With two corners loaded, a clock's latency can mix them.
read_corner_views $corner
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/l1d_prefetch_func.sdc
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 30 "no clock arrival at [get_full_name $pin]: '$value'"
  }
  return $value
}

# Registers are flip-flops. Clock gates and SRAMs are clocked elements too,
# but they are not port registers and stay out of the mean.
proc is_flop {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [regexp {^S?DF} $cell]
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_clock]} {
    return $pin
  }
  set inst [get_cells -of_objects $pin]
  set clocks [get_pins -quiet -of_objects $inst -filter "is_clock"]
  if {[llength $clocks] != 1} {
    utl::error FLW 31 "[get_full_name $inst] has [llength $clocks] clock pins"
  }
  return [lindex $clocks 0]
}

# PORT REGISTERS
# A port register is the first register behind an input or the last ahead of
# an output. Clocks, resets and scan ports are left out, since they have no
# interface budget.
set excluded {core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_in* scan_out* VDD VSS}
set port_registers {}
set port_gates {}
set unread 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set end endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint]
    set end startpoint
  }
  # An input that nothing reads has no path. Any other port without one
  # stops the check.
  if {[llength $paths] == 0} {
    set net [get_nets -quiet $name]
    if {[get_property $port direction] eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
      incr unread
      continue
    }
    utl::error FLW 34 "no timed path at port $name"
  }
  foreach path $paths {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [clock_pin_of $pin]
    if {[is_flop $clock_pin]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    } else {
      dict set port_gates [get_full_name $clock_pin] $clock_pin
    }
  }
}

puts "inputs that nothing reads: $unread"
puts [format "%-10s %-6s %9s %9s %9s %9s %9s %9s %s" clock corner registers mean_ps \
  port_regs min_ps max_ps limit_ps verdict]
foreach clock [list $scan_clock_core $scan_clock_fabric] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$limit_pct / 100.0 * $period}]

  # Mean arrival over every flip-flop of the clock.
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_flop $pin]} {
      continue
    }
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 32 "no registers on $clock"
  }
  set mean [expr {$total / $count}]

  set low ""
  set high ""
  set ports 0
  set worst ""
  dict for {name pin} $port_registers {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
      continue
    }
    set arrival [clock_arrival $pin]
    incr ports
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
    if {abs($arrival - $mean) > $limit} {
      lappend worst [format "%s %.1f" $name $arrival]
    }
  }
  if {$ports == 0} {
    utl::error FLW 33 "no port registers on $clock"
  }
  set verdict [expr {[llength $worst] == 0 ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    incr failures
  }
  puts [format "%-10s %-6s %9d %9.1f %9d %9.1f %9.1f %9.1f %s" $clock $corner $count $mean \
    $ports $low $high $limit $verdict]
  puts "  [llength $worst] port registers outside the limit"
  foreach line [lrange $worst 0 9] {
    puts "  outside: $line"
  }
  dict for {name pin} $port_gates {
    if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] >= 0} {
      puts [format "  clock gate on a port path (not judged): %s %.1f" $name [clock_arrival $pin]]
    }
  }
}

if {$failures > 0} {
  puts "PORT CLOCK FAIL"
  exit 1
}
puts "PORT CLOCK PASS"
