source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set summary $reports/eco_slew_swap.rpt
file delete $summary

read_design_after_tree
set_layer_parasitics
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# SLEW SWAPS ON ROUTED WIRES
# The ECO repairs slew to a margin under the limit on the frozen wires'
# extraction, and the touched nets are then routed again. In E6 the nets
# beside one pair table net were rerouted, its wire capacitance rose from
# 17.3 to 18.9 fF, and its five load pins read 323.5 ps at SS against 320.
# A buffer or a larger drive would need a place and a route of its own.
# The driver's faster flavour shares its layout, so a swap keeps every wire:
# the driver of a net whose pins lie within the margin of the limit on the
# routed wires' extraction moves to the fastest flavour. A swap stays only
# if setup keeps the repair's margin (or its figure before the swap, if
# lower) and hold does not fall below zero (or its figure before, if lower)
# at any corner, since a faster driver shortens hold paths too.
report_timing_summary "routed ECO, extracted, before slew swaps" $summary
set limit_report $reports/eco_slew_violators.rpt

# The pins over the limit are read from the timer's report, and every line
# of it must be understood.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set pins {}
  foreach line $lines {
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      utl::error FLW 90 "slew swaps: cannot read the line '$line' of $file"
    }
    lappend pins [list $pin $slew]
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 91 "slew swaps: $file lists [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

proc worst_slack {min_max} {
  set worst ""
  foreach corner $::corners {
    set slack [sta::worst_slack_scene $corner $min_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set library_violators [slew_violators $reports/eco_slew_violators_limit.rpt]
# The library's limit is tightened by the margin for this session only.
set target [expr {$slew_limit * (1.0 - $eco_slew_swap_margin / 100.0)}]
set_max_transition $target [current_design]
set near [slew_violators $reports/eco_slew_violators_margin.rpt]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# The swaps are chosen here and made by flow/apply_swaps.py, as in the
# threshold swaps, since a swap marks nets for the incremental global route.
global_route -start_incremental

set setup_floor [expr {min([worst_slack max], $setup_margin * 1e-12)}]
set hold_floor [expr {min([worst_slack min], 0.0)}]
set channel [open $summary a]
puts $channel "library limit $slew_limit ps: [llength $library_violators] pins over"
puts $channel [format "swap target %.1f ps (%s%% margin): %d pins over" $target $eco_slew_swap_margin [llength $near]]
set done {}
set swaps [dict create]
foreach item $near {
  lassign $item pin_name slew
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 95 "slew swaps: the timer reports $pin_name, which it cannot find"
  }
  if {[get_property $pin is_port]} {
    puts $channel "$pin_name [format %.1f $slew] ps: a port, left to the drivers of its net"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts $channel "$pin_name [format %.1f $slew] ps: net [get_full_name $net] has no single driver cell"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  if {[dict exists $done $cell_name]} {
    continue
  }
  dict set done $cell_name 1
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts $channel "$pin_name [format %.1f $slew] ps: clock net, left to the clock checks"
    continue
  }
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set fastest ""
  if {[regsub {_75t_[LR]$} [$master getName] {_75t_SL} fastest_name]} {
    set fastest [lindex [get_lib_cells -quiet */$fastest_name] 0]
  }
  if {$fastest eq "" || [get_property $fastest dont_use]} {
    puts $channel "$pin_name [format %.1f $slew] ps: driver $cell_name [$master getName] has no faster flavour"
    continue
  }
  replace_cell $cell $fastest
  dict set swaps $cell_name [list [$master getName] $pin_name $slew]
}

# The swaps are judged together: judged one at a time, each took over a
# minute of timing update in a trial on a placed database. A swapped cell on a path below a floor, or loading a net
# of such a path, goes back to its flavour, until both floors hold.
proc cells_near_paths {min_max floor} {
  set names {}
  foreach end [find_timing_paths -path_delay $min_max -slack_max [expr {$floor * 1e12}] \
      -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        lappend names [get_full_name [get_cells -of_objects $load]]
      }
    }
  }
  return [lsort -unique $names]
}

set reverted {}
for {set round 0} {$round < 10} {incr round} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  if {$setup >= $setup_floor && $hold >= $hold_floor} {
    break
  }
  set suspects {}
  if {$setup < $setup_floor} {
    lappend suspects {*}[cells_near_paths max $setup_floor]
  }
  if {$hold < $hold_floor} {
    lappend suspects {*}[cells_near_paths min $hold_floor]
  }
  set back {}
  foreach name [lsort -unique $suspects] {
    if {[dict exists $swaps $name] && $name ni $reverted} {
      lappend back $name
    }
  }
  # With no swapped cell near the failing paths, every swap goes back.
  if {[llength $back] == 0} {
    foreach name [dict keys $swaps] {
      if {$name ni $reverted} {
        lappend back $name
      }
    }
  }
  if {[llength $back] == 0} {
    break
  }
  foreach name $back {
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[lindex [dict get $swaps $name] 0]] 0]
    lappend reverted $name
  }
  puts $channel [format "round %d: setup %.1f ps hold %.1f ps, %d swaps taken back" $round \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [llength $back]]
}
if {[worst_slack max] < $setup_floor || [worst_slack min] < $hold_floor} {
  utl::error FLW 96 "slew swaps: the floors of setup and hold do not hold after the swaps were taken back"
}
dict for {name item} $swaps {
  lassign $item before pin_name slew
  set kept [expr {[lsearch -exact $reverted $name] < 0 ? "swapped" : "taken back"}]
  puts $channel [format "%s %.1f ps: driver %s %s, %s" $pin_name $slew $name $before $kept]
}

set remaining [slew_violators $reports/eco_slew_violators_margin_after.rpt]
set_max_transition $slew_limit [current_design]
set over [slew_violators $reports/eco_slew_violators_limit_after.rpt]
puts $channel [format "after the swaps: %d pins over the target, %d over the library limit" \
  [llength $remaining] [llength $over]]
foreach item $over {
  puts $channel [format "  over the limit: %s %.1f ps" {*}$item]
}
close $channel

# Each change must be a flavour of the same cell.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} family
  return [list $family [$master getWidth] [$master getHeight]]
}
set swapped 0
set channel [open $::env(SWAPS).tmp w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 92 "slew swaps added $name"
  }
  set before [dict get $masters $name]
  if {$before ne [$inst getMaster]} {
    if {[footprint $before] ne [footprint [$inst getMaster]]} {
      utl::error FLW 93 "$name changed from [$before getName] to [[$inst getMaster] getName], not a threshold swap"
    }
    puts $channel "$name [[$inst getMaster] getName]"
    incr swapped
  }
}
close $channel
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 94 "slew swaps removed cells"
}
report_timing_summary "$swapped drivers swapped to the fastest flavour" $summary
file rename -force $::env(SWAPS).tmp $::env(SWAPS)
