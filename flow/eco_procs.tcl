proc read_list {path} {
  if {![file readable $path]} {
    utl::error FLW 61 "cannot read $path"
  }
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $names] == 0} {
    utl::error FLW 61 "$path is empty"
  }
  return $names
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
