source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count
set reports $::env(REPORT_DIR)
set timing_report $reports/final_timing.rpt
file delete $timing_report
set output $::env(OUTPUT)

read_timing_views
read_db $::env(INPUT)

# FILL
# Every row gap is filled, so that the wells and rails run unbroken.
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_db $output.tmp
write_def [file rootname $output].def
write_verilog [file rootname $output].v

# FINAL TIMING
# Each corner reads the extracted parasitics of its own.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $output].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $output].spef
}
report_timing_summary "routed, extracted" $timing_report
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/final_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold_ff.rpt
utl::redirectFileBegin $reports/final_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_design_area
utl::redirectFileEnd

file rename -force $output.tmp $output
