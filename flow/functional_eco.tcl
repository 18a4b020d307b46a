source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
if {$platform_dir ne $kit_update_dir} {
  utl::error FLW 60 "the ECO times with the kit update's RC: set FLOW_SETTINGS_EXTRA to flow/eco_settings.tcl"
}
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set timing_report $reports/$::env(ECO_NAME)_timing.rpt
file delete $timing_report

source [file dirname [info script]]/eco_procs.tcl

# SESSION
read_design_after_tree
set_layer_parasitics
set_dont_use $dont_use_cells
set_dont_use [read_list $kit_update_dir/dont_use.txt]
set block [ord::get_db_block]
remove_fillers

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  utl::error FLW 71 "$::env(INPUT) has no route guides for the incremental global route"
}

# PATCH CELLS
# The patch stage put each new cell at the mean of its neighbours. They are
# legalized with every other cell locked.
set added {}
foreach name [read_list $::env(ADDED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 91 "patch cell $name is not in $::env(INPUT)"
  }
  dict set added $name $inst
}

proc legalize_only {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The patch stage made its nets in a session of its own, and the
# incremental global route ignores a net that it did not see made: moving a
# pin off and back on marked none of them, and in SE2 two new nets were
# left without guides or wires. Each net without guides is therefore made
# again inside the incremental route. Nets whose pins changed are marked
# when their wires are destroyed below.
global_route -start_incremental
set patched_nets [read_list $::env(TOUCHED)]
set remade 0
foreach name $patched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set fresh [odb::dbNet_create $block ${name}_remade]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  incr remade
}
utl::info FLW 92 "$remade patch nets made again for the incremental global route"
legalize_only $added

# CELLS AND PINS BEFORE REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [signal_nets $block] {
  dict set connections [$net getName] [net_pins $net]
}

# TIMING UNDER THE UPDATE
# Nets that the patch left alone keep the start database's extraction under
# the update's rules, read over the placement estimate.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
report_timing_summary "patched, [dict size $added] cells added" $timing_report

# REPAIR
# Slew, setup and hold under the update. The kit's hold buffers serve hold
# repair alone.
repair_design -max_utilization $repair_max_utilization -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization {*}$repair_timing_options

# PORT REGISTER CLOCK
# A patch can lengthen the paths into output port registers. A port
# register that still fails setup gets a clock buffer of its own
# behind its leaf, one stage a pass, while its latest arrival over the
# corners stays $port_trim_ceiling ps or more inside the sign-off's window
# of 5% of the period after the mean. The port budgets count from the mean,
# and the output paths of these registers have hundreds of ps to spare.
set port_registers [dict create]
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^S?DF} [get_property $cell ref_name]]} {
      dict set port_registers [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
}
set port_window [expr {0.05 * 1176.0}]
set port_trim_ceiling 18.0
set port_trim_count 0
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [::clock_arrival::measure core_clk] name clock_pins means
  set late {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
    set cell [get_cells -of_objects [$end pin]]
    set cell_name [get_full_name $cell]
    if {![dict exists $port_registers $cell_name]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set highest -1e9
    dict for {pin arrivals} $clock_pins {
      if {[sta::get_full_name $pin] ne [get_full_name $clock_pin]} {
        continue
      }
      dict for {scene arrival} $arrivals {
        set highest [expr {max($highest, ($arrival - [dict get $means $scene]) * 1e12)}]
      }
    }
    if {$highest < $port_window - $port_trim_ceiling - 30.0} {
      dict set late $cell_name [dict get $port_registers $cell_name]
    }
  }
  if {[dict size $late] == 0} {
    break
  }
  set groups {}
  dict for {cell_name inst} $late {
    dict lappend groups [[[$inst findITerm $register_clock_pin] getNet] getName] $inst
  }
  dict for {net_name insts} $groups {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] clkbuf_$::env(ECO_NAME)_$port_trim_count]
    set net [odb::dbNet_create $block clknet_$::env(ECO_NAME)_$port_trim_count]
    $net setSigType CLOCK
    [$buffer findITerm $cts_buffer_input] connect [$block findNet $net_name]
    [$buffer findITerm $cts_buffer_output] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      set term [$inst findITerm $register_clock_pin]
      $term disconnect
      $term connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    incr port_trim_count
  }
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization {*}$repair_timing_options
}
report_timing_summary "after $port_trim_count port register clock buffers" $timing_report

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin \
  -max_utilization $repair_max_utilization {*}$repair_timing_options

set changed $added
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
legalize_only $changed
report_timing_summary "repaired and legalized, [dict size $changed] cells added or changed" $timing_report

# TOUCHED NETS
# The patch stage lists the nets whose pins it changed. Repair adds the nets
# of every cell it added or resized and every net whose pins it changed.
set touched [dict create]
foreach name $patched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set channel [open $reports/$::env(ECO_NAME)_changes.rpt w]
puts $channel "cells added or changed: [dict size $changed]"
puts $channel "nets routed again: [dict size $touched]"
close $channel

# INCREMENTAL GLOBAL ROUTE
# The detailed route runs in a session of its own (flow/incremental_route.tcl).
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The detailed router routes only nets with guides, and passes a net
# without them in silence.
set missing {}
foreach net [signal_nets $block] {
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing [$net getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 93 "[llength $missing] nets have neither wires nor guides: [lrange $missing 0 9]"
}
write_stage $::env(OUTPUT)
