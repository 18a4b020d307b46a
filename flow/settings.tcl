# DESIGN AND KIT
set design l1d_prefetch
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thread_count 8

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set table_macro fakeram_256x64
set buffer_macro fakeram7_64x256
set macro_lefs [list $platform_dir/lef/$table_macro.lef $platform_dir/lef/$buffer_macro.lef]

# Both corners stay loaded in one session, as in the stock multi-corner setup.
# The SRAM views are typical only, so the same file serves both corners.
set corners {ss ff}
set corner_suffix {ss SS ff FF}
set vt_flavors {LVT RVT SLVT}
set macro_libs [list $lib_dir/$table_macro.lib $lib_dir/$buffer_macro.lib]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# FLOORPLAN
# The outline was fixed at RTL freeze and never grows. The box is 3,940 sites
# and 788 rows square, and the notch, a third of its area, 455 rows square.
# The plan derives both from the frozen netlist at 52% of the L.
set die_width 212.76
set die_height 212.76
set notch_width 122.85
set notch_height 122.85
set core_margin_x 1.026           ;# 19 sites
set core_margin_y 1.08            ;# 4 rows

set utilization_target 52.0
set utilization_tolerance 1.0
set notch_share_target 33.33
set notch_share_tolerance 0.5

# MACROS
# Banks 0 and 1 stand on the south edge at the east tip, bank 2 in the
# south-west corner under the training logic, and bank 3 against the north
# edge and the notch. Every bank is a facing pair whose channel opens to the
# logic that it serves. The buffer SRAM sits on the west edge at the height of
# the promote pins, so the fill bus crosses it straight to its pins.
set macro_channel 12.0            ;# between the pin edges of a facing pair
set macro_halo 2.0
set corner_keepout 30.0           ;# no macro this close to the inner corner
set buffer_sram_center_y 188.2
set bank3_bottom_y 104.0

# INNER CORNER
# Every wire between the arms passes the inner corner, so placement there is
# capped by blocking three rows in every four within this reach of the corner.
# The cells fill 37% of the free area on average, so a cap of one half would
# not bite.
set corner_cap_reach 25.0
set corner_cap_period 4
set corner_cap_blocked 3

# PREPLACED REGISTERS
# The fill, skid and promote registers stand in bit order along the buffer
# SRAM's pin edge, each bit level with its SRAM pin. Each reset
# synchronizer's first stage stands beside the reset pin of its own clock, so
# the core-in-reset flag's first stage, on fabric_clk, stands beside
# fabric_rst_n with the rest of the fabric domain.
set sram_edge_registers {
  {u_prefetch_buffer/fill_data wd_in}
  {u_prefetch_buffer/tail_data rd_out}
  {u_prefetch_buffer/l1_fill_data rd_out}
}
set sram_edge_gap 2.6             ;# from the SRAM pin edge, past its halo
set sram_edge_pitch 1.62          ;# between register columns, in x
set sync_pin_gap 2.0
set reset_clocks {core_rst_n core_clk fabric_rst_n fabric_clk}
set tag_array {}

# TAPS
# The kit's tap script uses 25 um, inside the 30 um that sign-off allows.
set tap_distance 25
set tap_halo 2

# PINS
# Horizontal edges take a vertical layer and vertical edges a horizontal one.
# Each group is spread evenly between its two coordinates along the edge.
# Edges: south (y = 0), west (x = 0), notch_south (y = notch floor),
# notch_west (x = notch wall).
set pin_depth 0.5
set pin_min_tracks 2
set pin_groups {
  {south       M5 {commit0_* commit1_*}                    49.0  88.0}
  {south       M5 {demand0_* demand1_*}                    91.0 118.0}
  {notch_south M5 {l1_probe_* l1_resp_*}                  125.0 185.0}
  {notch_west  M4 {l1_fill_*}                             166.0 210.0}
  {west        M4 {scan_*}                                 47.0  58.0}
  {west        M4 {core_rst_n}                             60.0  62.0}
  {west        M4 {core_clk}                               64.0  64.0}
  {west        M4 {l2_req_* l2_credit}                     66.0  77.0}
  {west        M4 {l2_inval_*}                             78.0  88.0}
  {west        M6 {l2_fill_*}                             166.0 210.0}
  {west        M4 {fabric_clk fabric_rst_n}               161.5 162.5}
  {west        M4 {ahb_*}                                 147.0 160.5}
}

# POWER GRID
set power_pins {^VDD$ ^VDDPE$ ^VDDCE$}
set ground_pins {^VSS$ ^VSSE$}

# M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins.
# The kit's 5.4 um strap pitch read 0.61% of drop against the 2% share, and
# every M2-to-M5 via stack blocks M2 to M4 tracks where the router is short,
# so the M5 and M6 pitch is doubled (the plan derives it). The fill bus
# crosses the buffer SRAM on M6, so the M6 pitch stays at or above 4.32 um.
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
# The M5 offset puts a strap pair 2.4 um east of the buffer SRAM's halo. With
# an offset of 0.3 um the nearest strap stood 8.9 um east of it, the rows of
# the fill registers along the SRAM's pin edge were fed from one side only,
# and R11 dropped 2.35% there (VDD) against the 2% share.
set pdn_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 4.62}
set pdn_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set pdn_m6_min_pitch_over_buffer 4.32
set pdn_m5_pitch_over_sram 5.4

# The core straps stop at the SRAM grid's halo. With that halo equal to the
# placement halo, the row under the buffer SRAM in R7 had its VDD rail on
# the halo's edge, got no strap via along the SRAM, and dropped 8.2%. The
# straps now reach two rows into the placement halo.
set pdn_macro_halo [expr {$macro_halo - 0.54}]

# V6 cuts stand 34 nm apart by default, and the deck wants 45.
set pdn_m6_m7_cut_pitch {0.34 0.08}

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# The kit's layer capacitance reads low against its extraction rules. On the
# routed block of R7 the placement estimate gave -29.0 ps of SS setup and
# -0.06 ns TNS where extraction gave -110.4 ps and -21.4 ns, and with every
# layer's capacitance times 1.3 it gave -135.7 ps and -23.5 ns. Every
# estimate of the flow takes 1.25.
set estimate_cap_scale {M1 1.25 M2 1.25 M3 1.25 M4 1.25 M5 1.25 M6 1.25 M7 1.25}

# PLACEMENT
set place_density 0.60
set place_options {-routability_driven}
set place_pad_global 0
set port_buffer_cell BUFx2_ASAP7_75t_L

# SCAN
set scan_chains_core 15
set scan_chains_fabric 1
set scan_clock_core core_clk
set scan_clock_fabric fabric_clk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_module sync_2ff
set reset_ports {core_rst_n fabric_rst_n}

# REPAIR
# The scan twins are placed already, and DFFHQx4 has none.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set setup_margin 0.0
set repair_max_utilization 80

# Buffer removal and gate cloning stalled the first pass for over ten
# minutes on the full netlist, so they are left out.
set repair_timing_options {-skip_buffer_removal -skip_gate_cloning -skip_last_gasp -max_passes 50}
set clock_wire_layer M5
set trial_gate_clock core_clk
set trial_gate_fraction 0.05      ;# placed SS setup WNS within 5% of the period

# The late kit update raises wire capacitance per unit length by 12% on M1 to
# M5 and by 8% on M6 and M7, with resistance unchanged.
set update_cap_scale {M1 1.12 M2 1.12 M3 1.12 M4 1.12 M5 1.12 M6 1.08 M7 1.08}

# CLOCK TREE
# BUFx12f buffers with BUFx16f leaves in two clustering levels, and an M5
# wire estimate. Of the trees tried on the placed netlist, this one held every
# register within 43 ps of the mean arrival at SS before repair (sd 15 ps);
# one clustering level with BUFx12f leaves spread them over 150 ps. The
# SRAMs' clock pins are hung on the register tree after it is built. Buffers
# every 60 um along the branches, 30 um at branch points, shortened the
# longest branch nets, and the latest port registers went from 64.7 to
# 37.5 ps after the mean at SS on the placement of R12. The tree
# gets no double-spacing rule: in R6 global route took 56 extra rounds and
# dropped the rule on the tag clock nets one by one to clear the tag area.
set cts_options {-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50
  -sink_clustering_buffer BUFx16f_ASAP7_75t_L -sink_clustering_levels 2 -repair_clock_nets
  -distance_between_buffers 60 -branching_point_buffers_distance 30 -apply_ndr none}

# Long branch nets of the tree are buffered after it is built, and port
# registers more than the trim limit early get a buffer stage behind their
# leaf, at most three. Routing added about 12 ps to the port registers at the
# far end of long branch nets in R11, so the limit at the tree is 25 ps of
# the 58.8 ps window.
set clock_max_wire_length 60

# The tree builder keeps its buffers out of placement blockages, the inner
# corner's capped rows among them. On the placement of R13 this left 207 leaf
# buffers 10 to 44 um from the centre of their sinks, most of them stacked
# along the capped area's edges, and the leaf clknet_leaf_70_core_clk_regs,
# 19 um from its registers, reached 60.2 ps of clock pin slew at TT routed. A
# leaf buffer further than this from the centre of its sinks is moved there
# and legalized with the repair.
set leaf_buffer_max_offset 10.0
set trim_limit 25.0
set trim_passes 3
set trim_buffer BUFx16f_ASAP7_75t_L
set trim_excluded_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_in scan_out}
set register_clock_pin CLK
set cts_buffer_input A
set cts_buffer_output Y
set sram_buffer_gap 2.5          ;# from the SRAM's pin edge, past its halo
set sram_clock_pin clk
set sram_clock_net core_clk
set sram_count 9

# Repair after the tree holds the margins below at both corners. The SRAM
# inputs need 50 ps of hold at every corner, which the Liberty hold arcs give.
set hold_margin 10.0

# GLOBAL ROUTE
set grt_adjustments {M2-M7 0.25}  ;# the kit's global route derating

# The router once spent twenty minutes on its last few hundred overflows, so
# its extra rounds are capped. Ten left 6 overflows in three squares of R5
# (one at the inner corner, where the notch leaves three tracks), so it gets
# thirty. Overflow left then stops the stage.
set grt_congestion_iterations 30

# ROUTING REPAIR
# Hold repair on global route wires may also use the kit's hold buffers
# (HBnxp67), which the xp bar above leaves out. With BUFx2 alone, repair
# after the tree stopped at -66 ps on inputs from the L2 pins (RSZ-0064);
# with them the same database closed hold at both corners.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# REPAIR ON ROUTED WIRES
# Every net that repair on the routed wires touches is routed again, and in
# R9 the rerouted nets of the tag compare detoured to twice their length:
# setup went from -8.6 ps to -152.6 ps. The 10 ps hold margin had taken 157
# hold buffers where two endpoints missed, by 1.4 ps at most, so the margin
# on routed wires is 5 ps.
set route_hold_margin 5.0

# THRESHOLD SWAPS
set clock_pin_slew_limit 60.0     ;# sign-off's limit at TT, applied at SS

# DETAILED ROUTE
# The router's first pass took 75 minutes on 8 threads, so it gets 12 of the
# machine's 15. Its result depends on the thread count, which stays fixed.
set drt_thread_count 12

# The router runs to its own limit of 64 passes. On the global route of R4
# it was still converging after four and a half hours and six passes (52,079
# markers after the first, 555 after the fifth), so a routed run must start
# early in a session.
# The route of the nets changed by repair on routed wires runs in a session
# of its own, from a database written before any extraction. On R4 a route
# in the session that had extracted the block reported 1.9 million
# violations.
set drt_end_iteration 64

# FINISH
# Hand-off timing models are written at three corners, one a session.
set view_corner_suffix {ss SS tt TT ff FF}
# The filler must match the implant of the cells on either side, so every
# flavour has its own.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# The fakerams ship no layout and stand in the GDS as empty cells.
set gds_black_boxes {^fakeram}

# LATE KIT UPDATE
# A foundry yield finding bars the xp25 and xp33 drives and every drive of
# four families, in all three flavours. Its wire capacitance is the scale
# update_cap_scale above. The update's files are written into the build
# folder by flow/kit_update.tcl and are never committed.
set update_banned_drives {xp25 xp33}
set update_banned_families {NAND4 NOR4 AOI333 OAI333}
set kit_update_dir [file normalize [file dirname [info script]]/../build/kit_update]

# EXPERIMENTS
# A file named by FLOW_SETTINGS_EXTRA is read last and overrides the above.
if {[info exists ::env(FLOW_SETTINGS_EXTRA)]} {
  source $::env(FLOW_SETTINGS_EXTRA)
}

# SESSION
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set suffix [dict get $::corner_suffix $corner]
    foreach vt $::vt_flavors {
      foreach lib [lsort [glob $::lib_dir/asap7sc7p5t_*_${vt}_${suffix}_nldm_2\[12\]????.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $::macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing only warns in OpenSTA, so the warnings
# are collected and turned into one error. The flow times scan_en like any
# input, so that repair sees the shift paths as well as the functional ones.
proc read_constraints {sdc} {
  set ::flow_scan_en_free 1
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$code} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 2 "$sdc: [llength $misses] constraint warnings, first: [lindex $misses 0]"
  }
}

proc check_unconstrained_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $log -> verb count]} {
    utl::error FLW 3 "$count unconstrained endpoints"
  }
}

proc write_stage {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}
