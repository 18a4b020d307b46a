source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set timing_report $reports/route_repair_timing.rpt
file delete $timing_report
set output $::env(OUTPUT)

read_design_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_layer_parasitics
set_dont_use $dont_use_cells

# EXTRACTED TIMING
# The parasitics come from the extraction stage, which runs in a session of
# its own because a route after extraction in one session fails. A
# placement estimate is made first, so that repair estimates each net that it
# changes. Without one every changed net had no parasitics at all (EST-0027),
# repair met setup on paper, and the routed block of R7 missed by 487 ps. The
# router's guides miss some pins (EST-0026), and repair stopped on them
# (RSZ-0074) with the global route estimate.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
report_timing_summary "detailed route, extracted" $timing_report

# REPAIR
# Only new and resized cells may move, so every placed cell is locked
# around legalization and released after it.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Slew and hold only, since every net that a change touches is routed again.
# Setup is left to the threshold swaps after the route, which keep the wires.
# The kit's hold buffers serve hold repair alone. Slew repair on R7 used an
# HB1xp67 as a load buffer, and its 913 ps edge cost 330 ps on a setup path.
repair_design -max_utilization $repair_max_utilization
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin \
  -max_utilization $repair_max_utilization {*}$repair_timing_options
report_timing_summary "repaired, changed nets estimated" $timing_report

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell are routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set channel [open $timing_report a]
puts $channel "repair: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
close $channel

# The detailed route of the touched nets runs in a session of its own
# (flow/incremental_route.tcl).
write_stage $output
