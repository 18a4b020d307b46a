source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set timing_report $reports/cts_timing.rpt
file delete $timing_report

read_timing_views
read_db $::env(INPUT)
read_constraints $::env(SDC_FILE)
set_layer_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the nine SRAMs on a macro tree of their own,
# clocked well ahead of the registers around them. Their clock pins are taken
# off the net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne $sram_clock_net} {
    utl::error FLW 20 "[$inst getName]/$sram_clock_pin is not on $sram_clock_net"
  }
  $pin disconnect
  lappend sram_clocks $inst
}
if {[llength $sram_clocks] != $sram_count} {
  utl::error FLW 21 "found [llength $sram_clocks] SRAMs, expected $sram_count"
}

# CLOCK TREES
# Both clocks get their own tree, with the wires estimated on M5, where the
# tree is routed.
clock_tree_synthesis {*}$cts_options

# LEAF BUFFERS
# A buffer of the tree whose loads are two or more sinks (registers, clock
# gates) and no buffer, and that lies further than leaf_buffer_max_offset
# from their centre, is moved to that centre unless a macro covers it. The
# repair's detailed placement below legalizes it to the nearest free site.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set leaf_lines {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm $cts_buffer_output] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach term [$net getITerms] {
    set load [$term getInst]
    if {$load eq $inst} {
      continue
    }
    if {[string match "clkbuf_*" [$load getName]]} {
      set leaf 0
      break
    }
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$leaf || $count < 2} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] old_x old_y
  set offset [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$offset <= $leaf_buffer_max_offset} {
    continue
  }
  set covered 0
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set covered 1
    }
  }
  set moved [expr {$covered ? "kept" : "moved"}]
  if {!$covered} {
    $inst setLocation $x $y
  }
  lappend leaf_lines [format "%s %s %d sinks %.1f um (%.1f %.1f) -> (%.1f %.1f)" $moved [$inst getName] $count \
    $offset [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set channel [open $reports/leaf_buffers.rpt w]
puts $channel "# leaf buffers further than $leaf_buffer_max_offset um from the centre of their sinks"
puts $channel [join $leaf_lines \n]
close $channel

# Each SRAM is clocked from the leaf buffer of the core_clk tree, ahead of any
# clock gate, that lies nearest its clock pin and clocks registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*_$sram_clock_net*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm $cts_buffer_output] getNet]
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK" && [regexp {^S?DF} [$master getName]]} {
      lappend leaves [list $net $inst]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 22 "no register leaf buffers of $sram_clock_net found"
}
set hung {}
set index 0
foreach inst $sram_clocks {
  set pin [$inst findITerm $sram_clock_pin]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # The SRAM gets a buffer of its own, a twin of that leaf buffer on the same
  # feed, beside its clock pin. Hung on the leaf net itself, it came 40 to
  # 100 ps after the registers, since the leaf then drives its wire too.
  set feed [[$best findITerm $cts_buffer_input] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm $cts_buffer_input] connect $feed
  [$buffer findITerm $cts_buffer_output] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set width [[$best getMaster] getWidth]
  set gap [expr {int($sram_buffer_gap * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend hung [format "%s %s %s %.1f" [$inst getName] [$buffer getName] [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
set channel [open $reports/sram_clocks.rpt w]
puts $channel "# sram buffer feed_net leaf_distance_um"
puts $channel [join $hung \n]
close $channel

# TIMING AFTER THE TREE
# The SDC is read again, now that the mean arrival at the registers is known.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTER TRIM
# Long branch nets of the tree are buffered first. Port registers that are
# still early against the mean arrival then get a buffer of their own behind
# their leaf, one stage a pass.
repair_clock_nets -max_wire_length $clock_max_wire_length
estimate_parasitics -placement

set trim_clock_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $trim_excluded_ports [regsub {\[.*} [get_full_name $port] {}]] >= 0} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^S?DF} [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    dict set trim_clock_pins [get_full_name $clock_pin] [sta::sta_to_db_inst $cell]
  }
}

# Deviation from the mean in ps, lowest and highest over the corners.
proc port_register_deviations {clock clock_pins} {
  lassign [::clock_arrival::measure $clock] name pins means
  set deviations {}
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    if {![dict exists $clock_pins $pin_name]} {
      continue
    }
    set values {}
    dict for {corner time} $corners {
      lappend values [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    dict set deviations $pin_name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $deviations
}

set trim_index 0
for {set pass 0} {$pass < $trim_passes} {incr pass} {
  set deviations [port_register_deviations core_clk $trim_clock_pins]
  set groups {}
  dict for {pin_name range} $deviations {
    lassign $range low high
    if {$low < -$trim_limit && $high < 0} {
      set inst [dict get $trim_clock_pins $pin_name]
      set net [[$inst findITerm $register_clock_pin] getNet]
      dict lappend groups [$net getName] $inst
    }
  }
  if {[dict size $groups] == 0} {
    break
  }
  dict for {net_name insts} $groups {
    set feed [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] clkbuf_trim_$trim_index]
    set net [odb::dbNet_create $block clknet_trim_$trim_index]
    $net setSigType CLOCK
    [$buffer findITerm $cts_buffer_input] connect $feed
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
    incr trim_index
  }
  estimate_parasitics -placement
}

set deviations [port_register_deviations core_clk $trim_clock_pins]
set channel [open $reports/port_register_trim.rpt w]
puts $channel "# $trim_index trim buffers; port registers outside $trim_limit ps of the mean"
dict for {pin_name range} $deviations {
  lassign $range low high
  if {$low < -$trim_limit || $high > $trim_limit} {
    puts $channel [format "%s %.1f %.1f" $pin_name $low $high]
  }
}
close $channel

# The port references are chosen again against the trimmed tree.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_timing_summary "clock tree, before repair" $timing_report

repair_design -max_utilization $repair_max_utilization
repair_setup_and_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary "clock tree, after repair" $timing_report
report_worst_paths cts 5
report_clock_min_period
utl::redirectFileBegin $reports/cts_skew.rpt
report_clock_skew -setup
report_clock_skew -hold
utl::redirectFileEnd

write_stage $::env(OUTPUT)
