# WIRE PARASITICS
# The kit's clock wire figure is an average. The tree is built on M5, so its
# wires are estimated with the M5 values instead.
proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc report_timing_summary {title file} {
  set channel [open $file a]
  puts $channel "== $title"
  foreach corner $::corners {
    puts $channel [format "%s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
  close $channel
}

# LATE KIT UPDATE
proc scale_wire_capacitance {} {
  set kit [open $::platform_dir/setRC.tcl]
  set text [read $kit]
  close $kit
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $text] {
    set scale [dict get $::update_cap_scale $layer]
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  # The kit's signal figure averages M2 to M7, so it takes the largest scale.
  regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance
  set scale [tcl::mathfunc::max {*}[dict values $::update_cap_scale]]
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  set_wire_rc -clock -layer $::clock_wire_layer
}
