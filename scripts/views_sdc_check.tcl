# Usage: openroad -no_init -exit scripts/views_sdc_check.tcl
# Environment: ODB, SPEF, CORNER, SDC, TABLE; with BLOCK_TABLE, SDC is a view's
# SDC and its port slacks are compared with those of the block's own SDC.
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/corners.tcl
set_thread_count $thread_count

read_corner_views $::env(CORNER)
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT GROUPS
# Each group has one clock, so its paths all move by that clock's reference.
set groups {
  commit      core_clk   {commit*}
  demand      core_clk   {demand*}
  l1          core_clk   {l1_*}
  l2          core_clk   {l2_*}
  ahb         fabric_clk {ahb_*}
  scan_core   core_clk   {scan_en scan_in[14:0] scan_out[14:0]}
  scan_fabric fabric_clk {scan_in[15] scan_out[15]}
  resets      none       {core_rst_n fabric_rst_n}
}

proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set table {}
foreach {group clock patterns} $groups {
  foreach direction {input output} {
    set selected [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $selected] == 0} {
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      dict set table "$group $direction $side" [worst_slack $side $option $selected]
    }
  }
}

# REFERENCE ARRIVALS
# The block's SDC counts from a register's clock pin, which OpenSTA times late
# for setup and early for hold. The view counts from the mean.
set arrivals {}
if {![info exists ::env(BLOCK_TABLE)]} {
  foreach clock {core_clk fabric_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    dict set arrivals $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [mean_clock_arrival $clock] [get_full_name $pin]]
  }
  set channel [open $::env(TABLE) w]
  puts $channel [list $table $arrivals]
  close $channel
  exit 0
}

# COMPARISON
# The view's slack must differ from the block's by the reference pin's
# distance from the mean and by nothing else.
if {[info commands at_mean_arrival] ne ""} {
  utl::error FLW 110 "$::env(SDC) read the sign-off helper"
}
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set channel [open $::env(BLOCK_TABLE)]
lassign [read $channel] block_table arrivals
close $channel

set failures 0
set report [open $::env(TABLE) w]
foreach out [list stdout $report] {
  puts $out [format "%-12s %-6s %-4s %10s %10s %8s %8s %s" group dir side block_ps view_ps diff_ps expect_ps verdict]
}
foreach {group clock patterns} $groups {
  set expected {{input max} 0 {input min} 0 {output max} 0 {output min} 0}
  if {$clock ne "none"} {
    lassign [dict get $arrivals $clock] late early mean
    if {![regexp "set ${clock}_mean (\\S+)" $text -> written] || abs($written - $mean) > 0.05} {
      puts "$clock: mean $mean in this mode, the view writes [expr {[info exists written] ? $written : "none"}]"
      incr failures
    }
    set expected [list {input max} [expr {$late - $mean}] {input min} [expr {$mean - $early}] \
      {output max} [expr {$mean - $late}] {output min} [expr {$early - $mean}]]
  }
  foreach {direction side} {input max input min output max output min} {
    set key "$group $direction $side"
    if {![dict exists $block_table $key]} {
      continue
    }
    set block [dict get $block_table $key]
    set view [dict get $table $key]
    set expect [dict get $expected "$direction $side"]
    if {$block eq "" && $view eq ""} {
      set line [format "%-12s %-6s %-4s %10s %10s %8s %8s %s" $group $direction $side - - - - "no path"]
    } elseif {$block eq "" || $view eq ""} {
      set line [format "%-12s %-6s %-4s %10s %10s %8s %8s %s" $group $direction $side "$block" "$view" - - FAIL]
      incr failures
    } else {
      set difference [expr {$view - $block}]
      set verdict [expr {abs($difference - $expect) <= 0.5 ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      set line [format "%-12s %-6s %-4s %10.2f %10.2f %8.2f %8.2f %s" $group $direction $side $block $view \
        $difference $expect $verdict]
    }
    foreach out [list stdout $report] {
      puts $out $line
    }
  }
}
dict for {clock values} $arrivals {
  lassign $values late early mean pin
  foreach out [list stdout $report] {
    puts $out [format "%s: mean %.2f, reference %s late %.2f early %.2f" $clock $mean $pin $late $early]
  }
}
close $report

if {$failures > 0} {
  puts "VIEWS SDC FAIL"
  exit 1
}
puts "VIEWS SDC PASS"
