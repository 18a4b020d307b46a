source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count
set stage $::env(STAGE)
set reports $::env(REPORT_DIR)
set timing_report $reports/${stage}_timing.rpt
file delete $timing_report

read_timing_views
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment

# Placement moves after repair are routed again on their own.
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

switch $stage {
  grt {
    # GLOBAL ROUTE
    # Overflow stops the stage, since no detailed route is started on it.
    pin_access
    utl::teeStringBegin
    global_route -congestion_iterations $grt_congestion_iterations \
      -congestion_report_file $reports/congestion.rpt -verbose
    set route_log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log \
        -> usage max_h max_v overflow]} {
      utl::error FLW 7 "no congestion summary in the global route output"
    }
    set channel [open $timing_report a]
    puts $channel "global route: usage $usage, overflow $overflow"
    close $channel
    estimate_parasitics -global_routing
    report_timing_summary "global route, before repair" $timing_report

    # REPAIR ON GLOBAL ROUTE WIRES
    repair_design -max_utilization $repair_max_utilization
    legalize_and_reroute
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization \
      {*}$repair_timing_options
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
      -max_utilization $repair_max_utilization {*}$repair_timing_options
    legalize_and_reroute
    check_placement -verbose

    estimate_parasitics -global_routing
    report_timing_summary "global route, after repair" $timing_report
    report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} > $reports/grt_setup_ss.rpt
    report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/grt_hold_ff.rpt
    write_stage $::env(OUTPUT)

    # LATE KIT UPDATE
    # An estimate only: the database above keeps the kit's capacitance.
    scale_wire_capacitance
    estimate_parasitics -global_routing
    report_timing_summary "global route, update wire capacitance" $timing_report
  }

  drt {
    # DETAILED ROUTE
    # The layers come from set_routing_layers above.
    detailed_route -output_drc $reports/drt_violations.rpt -drc_report_iter_step 10 \
      -save_guide_updates -verbose 1
    write_stage $::env(OUTPUT)
  }

  default {
    utl::error FLW 8 "unknown routing stage $stage"
  }
}
