source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set timing_report $reports/route_swap_timing.rpt
file delete $timing_report

read_design_after_tree
set_layer_parasitics
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
report_timing_summary "routed after repair, extracted" $timing_report

# THRESHOLD SWAPS
# Every net that the route repair touches is routed again, and in R9 the
# rerouted nets of the tag compare detoured to twice their length, which took
# setup from -8.6 ps to -152.6 ps. The kit's flavours of a cell share one
# layout apart from the implants, so a swap to a faster flavour keeps every
# wire and needs no route. The last setup repair makes only such swaps.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# A swap marks the cell's nets for the incremental global route, which must
# be open or the swap crashes (GRT addDirtyNet), and which drops the wires
# of every net it marks (32 nets of R9b were left without wires). The swaps
# are therefore only chosen here and written as a list, and
# flow/apply_swaps.py makes them on the routed database in a session
# without the router.
global_route -start_incremental

# CLOCK SLEW SWAPS
# The tree builder keeps its buffers out of the inner corner's blocked rows,
# so in R13 one leaf buffer stood 20 um south of its registers and their
# clock pins saw 60.2 ps at TT against the 60 ps limit. The driver of a
# clock net whose register clock pins exceed the limit at SS, where edges are
# slower than at TT, moves to the fastest flavour.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_pin_slew_limit} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[regsub {_75t_[LR]$} [$master getName] {_75t_SL} fastest]} {
    replace_cell $cell [lindex [get_lib_cells */$fastest] 0]
  }
}

repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -max_utilization $repair_max_utilization \
  {*}$repair_timing_options

# HOLD SWAPS
# Repair on routed wires fixes hold with a 5 ps margin on estimated wires,
# and the rerouted nets of R12 then read 2.1 ps short at FF. A cell on a
# failing hold path that moves to a slower flavour gains delay with its wires
# kept. A swap stays only if setup holds the margin at every corner.
proc slower_flavour {master} {
  set name [$master getName]
  if {[regsub {_75t_SL$} $name {_75t_L} slower] == 0 && [regsub {_75t_L$} $name {_75t_R} slower] == 0} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$slower] 0]
  if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
    return ""
  }
  return $lib_cell
}

proc worst_setup {} {
  set worst ""
  foreach corner $::corners {
    set slack [sta::worst_slack_scene $corner max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return [get_property $object slack_min]
}

# The failing paths are read into names before any swap, since a swap
# updates the timing graph and leaves the path objects of the search
# dangling: in R14 reading one after a swap crashed the session.
proc failing_hold_paths {} {
  set paths {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set cells {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
  }
  return $paths
}

set setup_floor [expr {min([worst_setup], $setup_margin * 1e-12)}]
set tried {}
for {set round 0} {$round < 20} {incr round} {
  set paths [failing_hold_paths]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    lassign $path endpoint names
    foreach name $names {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set cell [get_cells $name]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      set slower [slower_flavour $master]
      if {$slower eq ""} {
        continue
      }
      set before [endpoint_slack $endpoint]
      replace_cell $cell $slower
      if {[worst_setup] < $setup_floor || [endpoint_slack $endpoint] <= $before} {
        replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
        continue
      }
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}

proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} family
  return [list $family [$master getWidth] [$master getHeight]]
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 80 "threshold swaps added $name"
  }
  set before [dict get $masters $name]
  if {$before ne [$inst getMaster]} {
    if {[footprint $before] ne [footprint [$inst getMaster]]} {
      utl::error FLW 81 "$name changed from [$before getName] to [[$inst getMaster] getName], not a threshold swap"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 82 "threshold swaps removed cells"
}
report_timing_summary "$swapped cells swapped to another flavour" $timing_report
set channel [open $::env(SWAPS).tmp w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
file rename -force $::env(SWAPS).tmp $::env(SWAPS)
