# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional operation, so every scan flop and clock
# gate takes its functional input. The flow leaves scan_en free instead, so
# that the shift paths get hold repair too.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, at the 10 ns shift
  # clock, so the flow does not hold its fan-out tree to the core period.
  set_false_path -setup -from [get_ports scan_en]
}

source [file join [file dirname [info script]] l1d_prefetch.sdc]

# COMMIT (core_clk, south edge)
set commit [get_ports commit*]
set_input_delay {*}$core -max 650 $commit
set_input_delay {*}$core -min 0 $commit

# DEMAND LOOKUP (core_clk, south edge)
set demand_in [get_ports demand* -filter "direction == input"]
set demand_out [get_ports demand* -filter "direction == output"]
set_input_delay {*}$core -max 530 $demand_in
set_input_delay {*}$core -min 0 $demand_in
set_output_delay {*}$core -max 530 $demand_out
set_output_delay {*}$core -min 0 $demand_out

# L1 PROBE AND PROMOTE (core_clk, notch edges)
set l1_in [get_ports l1_* -filter "direction == input"]
set l1_out [get_ports l1_* -filter "direction == output"]
set_input_delay {*}$core -max 470 $l1_in
set_input_delay {*}$core -min 0 $l1_in
set_output_delay {*}$core -max 470 $l1_out
set_output_delay {*}$core -min 0 $l1_out

# L2 (core_clk, west edge)
set l2_in [get_ports l2_* -filter "direction == input"]
set l2_out [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core -max 590 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 590 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# AHB-LITE (fabric_clk, west edge)
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out
