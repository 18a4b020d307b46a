source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count $thread_count
set final $::env(FINAL)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
file mkdir $views

# STANDALONE SDC
# The block's SDCs take their port references from the sign-off helper, which
# the core top level does not have. The views get one SDC per mode and corner
# with the mean clock arrival written in as a number. Every command is checked
# here, before the database is read, and one that is not understood stops the
# session rather than pass into the views unchanged.
set sdc_helper /opt/signoff/sdc.tcl
set sdc_plain_commands {
  set create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers get_property expr
}

# Whole commands of a file or a braced body, each with its first line.
proc sdc_commands {text} {
  set commands {}
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set start $number
      if {[regexp {^\s*(#.*)?$} $line]} {
        lappend commands [list $start $line]
        continue
      }
    }
    append command $line
    if {[info complete $command]} {
      lappend commands [list $start $command]
      set command ""
    } else {
      append command \n
    }
  }
  if {$command ne ""} {
    error "line $start: command not closed"
  }
  return $commands
}

proc sdc_refuse {where command why} {
  utl::error FLW 100 "$where: $why, so the views can't have it: [lindex [split $command \n] 0]"
}

# A command that carries over as it stands: a known command, no expansion,
# no command inside it but queries, and no port reference variable.
proc sdc_check_plain {where command references {queries {}}} {
  if {![regexp {^\s*([A-Za-z_:]+)} $command -> name] || $name ni $::sdc_plain_commands} {
    sdc_refuse $where $command "unknown command"
  }
  if {[string first "\{*\}" $command] >= 0} {
    sdc_refuse $where $command "argument expansion"
  }
  if {[string first "-reference_pin" $command] >= 0} {
    sdc_refuse $where $command "a reference pin"
  }
  foreach {match inner} [regexp -all -inline {\[\s*([A-Za-z_:][^\s\]]*)} $command] {
    if {$inner ni [concat $::sdc_queries $queries]} {
      sdc_refuse $where $command "command $inner inside"
    }
  }
  foreach {match variable} [regexp -all -inline {\$\{?(\w+)} $command] {
    if {[dict exists $references $variable]} {
      sdc_refuse $where $command "reference $variable outside a port delay"
    }
  }
}

# Items of the written SDC: {text LINE} or {mean CLOCK}. A file sourced
# beside the SDC is taken in, and the helper's references become the clock
# and its mean. An input delay counted from the mean arrival gains the mean,
# and an output delay loses it, since the outside register captures that much
# after the source edge.
proc standalone_sdc {path {references {}}} {
  set items {}
  set helper_read 0
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {sdc_commands $text} commands]} {
    utl::error FLW 101 "$path: $commands"
  }
  foreach entry $commands {
    lassign $entry line command
    set where "[file tail $path]:$line"
    set delay_pattern {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\$\w+|-?[0-9.]+)\s+(\$\w+|\[get_ports .+\])\s*$}
    if {[regexp {^\s*(#.*)?$} $command]} {
      lappend items [list text $command]
    } elseif {[regexp {^source\s+(\S+)$} $command -> file] && $file eq $::sdc_helper} {
      # The helper's own comment above no longer holds in the views.
      while {[llength $items] > 0 && [regexp {^#} [lindex $items end 1]]
          && ![regexp {^# [A-Z][A-Z ]*$} [lindex $items end 1]]} {
        set items [lrange $items 0 end-1]
      }
      lappend items [list text "# Port budgets count from each clock's mean arrival at the registers of"]
      lappend items [list text "# the final layout at [string toupper $::corner], in ps from its source edge."]
      set helper_read 1
    } elseif {[regexp {^source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]$} $command -> file]} {
      lassign [standalone_sdc [file join [file dirname $path] $file] $references] inner references
      lappend items {*}$inner
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
      if {!$helper_read} {
        sdc_refuse $where $command "the helper is not read above"
      }
      dict set references $variable $clock
      lappend items [list mean $clock]
    } elseif {[regexp $delay_pattern $command -> name variable side value target]} {
      if {![dict exists $references $variable]} {
        sdc_refuse $where $command "unknown expansion of $variable"
      }
      set clock [dict get $references $variable]
      set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
      lappend items [list text "$name -clock $clock $side \[expr {$value $sign \$${clock}_mean}\] $target"]
    } elseif {[regexp {^if\s} $command]} {
      if {[catch {llength $command} words] || !($words == 3 || ($words == 5 && [lindex $command 3] eq "else"))} {
        sdc_refuse $where $command "an if of another form"
      }
      if {[regexp {\[\s*([A-Za-z_:]+)} [lindex $command 1] -> inner] && $inner ne "info"} {
        sdc_refuse $where $command "command $inner in the condition"
      }
      foreach body [list [lindex $command 2] [lindex $command 4]] {
        foreach inner [sdc_commands $body] {
          lassign $inner offset text
          if {![regexp {^\s*(#.*)?$} $text]} {
            sdc_check_plain "[file tail $path]:[expr {$line + $offset - 1}]" [string trim $text] $references
          }
        }
      }
      lappend items [list text $command]
    } else {
      sdc_check_plain $where $command $references
      lappend items [list text $command]
    }
  }
  return [list $items $references]
}

set sdc_dir [file dirname $::env(SDC_FILE)]
set sdc_modes {}
set sdc_files {}
foreach sdc [lsort [glob $sdc_dir/${design}_*.sdc]] {
  set mode [string range [file rootname [file tail $sdc]] [string length ${design}_] end]
  dict set sdc_modes $mode [lindex [standalone_sdc $sdc] 0]
  dict set sdc_files $mode $sdc
}

# ONE CORNER A SESSION
# With several corners loaded, the fast view gets the slow clock-to-output
# and hides hold misses at the top level.
read_corner_views $corner
read_db $final.odb
read_spef $final.spef

# MEAN CLOCK ARRIVAL
# Every mode has means of its own (core_clk's at SS is 422.6 ps in func and
# 403.2 ps in shift), measured with the block's drivers and derates. The
# other modes are read first without the clock tree flag, so that their port
# delays take no reference pin, which OpenSTA could not replace afterwards.
# Their case analysis on the ports is taken off again before the model's own
# SDC is read.
proc measure_means {mode} {
  set_propagated_clock [all_clocks]
  foreach item [dict get $::sdc_modes $mode] {
    lassign $item kind clock
    if {$kind eq "mean" && ![dict exists $::means $mode $clock]} {
      dict set ::means $mode $clock [format %.1f [mean_clock_arrival $clock]]
    }
  }
}

set model_mode [string range [file rootname [file tail $::env(SDC_FILE)]] [string length ${design}_] end]
set means {}
dict for {mode sdc} $sdc_files {
  if {$mode ne $model_mode} {
    read_sdc $sdc
    measure_means $mode
    unset_case_analysis [all_inputs]
  }
}

# The timing model is of functional mode. The SDC's driving cell would be
# counted into every arc, the clock port's too, so the ports are driven
# ideally here and the top level adds its own drivers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
measure_means $model_mode

set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# SDC OF EACH MODE
dict for {mode items} $sdc_modes {
  set channel [open $views/${design}_${mode}_$corner.sdc.part w]
  set previous ""
  foreach item $items {
    lassign $item kind value
    if {$kind eq "mean"} {
      set value "set ${value}_mean [dict get $means $mode $value]"
    } elseif {$value eq "" && $previous eq ""} {
      continue
    }
    puts $channel $value
    set previous $value
  }
  close $channel
  file rename -force $views/${design}_${mode}_$corner.sdc.part $views/${design}_${mode}_$corner.sdc
}

# Earlier views held copies of the block's own SDCs, which need the helper.
foreach sdc [glob $sdc_dir/*.sdc] {
  file delete $views/[file tail $sdc]
}

# Corner-independent views go with the slow corner's session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $final.spef $views/$design.spef
  file copy -force $final.gds $views/$design.gds
}
