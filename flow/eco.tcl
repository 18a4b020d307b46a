source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
if {$platform_dir ne $kit_update_dir} {
  utl::error FLW 60 "the ECO times with the kit update's RC: set FLOW_SETTINGS_EXTRA to flow/eco_settings.tcl"
}
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set timing_report $reports/eco_timing.rpt
file delete $timing_report
set output $::env(OUTPUT)

# A trial on an unrouted database stops before the detailed route.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

source [file dirname [info script]]/eco_procs.tcl

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# SESSION
read_design_after_tree
set_layer_parasitics
set_dont_use $dont_use_cells
set update_dont_use [read_list $kit_update_dir/dont_use.txt]
set_dont_use $update_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# A trial on a global route database repairs on its guides like the ECO.
set routed 0
set guided 0
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
  if {$routed && $guided} {
    break
  }
}
if {!$routed && !$trial} {
  utl::error FLW 62 "$::env(INPUT) has no detailed route"
}
if {$routed && !$guided} {
  utl::error FLW 71 "$::env(INPUT) has no route guides for the incremental global route"
}

# FROZEN DATABASE UNDER THE UPDATE
# A routed database is extracted in a session of its own (flow/eco_extract.tcl).
# Extraction drops the router's patches, and a detailed route after it in
# the same session stopped with DRT-0206 on nets that were never touched.
if {!$routed} {
  estimate_parasitics -placement
  report_timing_summary "frozen database, update RC, placement estimate" $timing_report
}

# SNAPSHOT
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [signal_nets $block] {
  dict set connections [$net getName] [net_pins $net]
}
if {$guided} {
  global_route -start_incremental
}

# REPLACEMENTS
# A barred master takes the smallest drive of its own family that neither the
# update nor the flow bars. Where none is left (NAND4, NOR4, AOI333, OAI333)
# it becomes its non-inverting twin (AND4, OR4, AO333, OA333) with an
# inverter behind it. The table covers every barred master of the kit, and
# the equivalence check proves each row from the Liberty functions.
proc allowed {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {$name ni $::update_dont_use && [get_lib_cells -quiet */$name] ne ""}]
}

set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^([A-Z0-9]+)(x[0-9A-Za-z]*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> family drive flavour]} {
      dict lappend families "$family $flavour" $master
    }
  }
}

proc smallest_allowed {family flavour} {
  if {![dict exists $::families "$family $flavour"]} {
    return ""
  }
  set sized {}
  foreach master [dict get $::families "$family $flavour"] {
    if {[allowed [$master getName]]} {
      lappend sized [list [$master getWidth] [$master getName]]
    }
  }
  return [lindex [lsort -integer -index 0 [lsort -index 1 $sized]] 0 1]
}

proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc non_inverting_twin {family} {
  foreach {inverting plain} {NAND AND NOR OR AOI AO OAI OA} {
    if {[string first $inverting $family] == 0} {
      return $plain[string range $family [string length $inverting] end]
    }
  }
  return ""
}

set recipes [dict create]
set recipe_lines {}
foreach name $update_dont_use {
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![regexp {^([A-Z0-9]+)(x[0-9A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> family drive flavour]} {
    utl::error FLW 63 "barred master $name is not in the libraries read"
  }
  set resized [smallest_allowed $family $flavour]
  set twin [smallest_allowed [non_inverting_twin $family] $flavour]
  set inverter [smallest_allowed INV $flavour]
  if {$resized ne ""} {
    dict set recipes $name [list $resized]
  } elseif {$twin ne "" && $inverter ne ""
      && [signal_terms [$db findMaster $twin] INPUT] eq [signal_terms $master INPUT]
      && [signal_terms [$db findMaster $twin] OUTPUT] eq [signal_terms $master OUTPUT]
      && [llength [signal_terms $master OUTPUT]] == 1} {
    dict set recipes $name [list $twin $inverter]
  }
  lappend recipe_lines [format "%-26s %s" $name [expr {[dict exists $recipes $name] ? [dict get $recipes $name] : "none"}]]
}
write_lines $reports/eco_recipes.rpt $recipe_lines

# The twin takes the barred cell's place and name, and the inverter is
# placed on top of it for legalization to move.
proc split_with_inverter {inst twin inverter} {
  set name [$inst getName]
  set output [$inst findITerm [signal_terms [$inst getMaster] OUTPUT]]
  set net [$output getNet]
  replace_cell $name $twin
  set inner [odb::dbNet_create $::block ${name}_eco_n]
  set added [odb::dbInst_create $::block [$::db findMaster $inverter] ${name}_eco_inv]
  if {$inner eq "NULL" || $added eq "NULL"} {
    utl::error FLW 64 "cannot add the inverter of $name"
  }
  $output disconnect
  $output connect $inner
  [$added findITerm A] connect $inner
  [$added findITerm Y] connect $net
  $added setOrient [$inst getOrient]
  $added setLocation {*}[$inst getLocation]
  $added setPlacementStatus PLACED
}

set banned {}
set banned_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $update_dont_use} {
    lappend banned $inst
    dict incr banned_masters [[$inst getMaster] getName]
  }
}
set barred_lines [list "barred masters in $::env(INPUT): [dict size $banned_masters]"]
dict for {name count} $banned_masters {
  lappend barred_lines [format "%-26s %d cells" $name $count]
}
write_lines $reports/eco_barred_masters.rpt $barred_lines

set replaced_lines {}
foreach inst $banned {
  set old [[$inst getMaster] getName]
  if {![dict exists $recipes $old]} {
    utl::error FLW 65 "[$inst getName] is a $old, for which no allowed cell or twin is left"
  }
  set recipe [dict get $recipes $old]
  if {[llength $recipe] == 1} {
    replace_cell [$inst getName] [lindex $recipe 0]
  } else {
    split_with_inverter $inst {*}$recipe
  }
  lappend replaced_lines "[$inst getName] $old $recipe"
}
write_lines $reports/eco_replaced.rpt $replaced_lines
write_db $::env(REPLACED)

# Repair estimates its wires under the update's layer RC, from placement on
# a routed database and from the guides on a global route one. The guides
# that the router leaves miss some pins, and repair on them stopped with
# RSZ-0074 on R8. The estimate is made after the edits, since one made
# before them is left inconsistent by them (EST-0104).
proc estimate_wires {} {
  if {$::guided && !$::routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
estimate_wires

# On a routed database the nets that keep their wires take the frozen
# database's extraction under the update's rules, read over the estimate, so
# that repair sees the routed slews and estimates only the nets that it
# changes. On the placement estimate alone the ECO of R11 left 102 pins over
# the slew limit at SS once extracted.
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
report_timing_summary "[llength $banned] barred cells replaced" $timing_report

# REPAIR UNDER THE UPDATE
# Slew and hold here, setup by threshold swaps after the route, as in the
# repair on routed wires of the frozen flow. The kit's hold buffers serve
# hold repair alone. Slew is repaired to the ECO's margin under the limit,
# since the nets routed again shift the extraction of their neighbours.
repair_design -max_utilization $repair_max_utilization -slew_margin $eco_slew_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin \
  -max_utilization $repair_max_utilization {*}$repair_timing_options

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked
# around legalization and released after it.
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
if {!$routed} {
  estimate_wires
}
report_timing_summary "repaired and legalized, [llength $changed] cells added or changed" $timing_report

# TOUCHED NETS
# A net is routed again when a cell on it changed or its pins are not the
# ones of the frozen database.
set touched [dict create]
foreach inst $changed {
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
set channel [open $reports/eco_changes.rpt w]
puts $channel "barred cells replaced: [llength $banned]"
puts $channel "cells added or changed: [llength $changed]"
puts $channel "nets routed again: [dict size $touched]"
close $channel

# INCREMENTAL GLOBAL ROUTE
# The detailed route runs in a session of its own (flow/incremental_route.tcl).
if {$guided} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
write_stage $output
if {$trial} {
  utl::warn FLW 66 "trial: the touched nets are not routed in detail"
}
