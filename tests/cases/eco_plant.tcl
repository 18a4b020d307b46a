# Usage: INPUT=DB OUTPUT=DB MODE=plant openroad -no_init -exit tests/cases/eco_plant.tcl
# plant: barred masters of the same function in place of allowed ones, for the
#   ECO to replace (xp33 drives, and AND4 and OR4 as NAND4 and NOR4 with an
#   inverter behind them).
source [file dirname [info script]]/../../flow/settings.tcl
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set per_master 5

proc twin {inst name} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  set master [$::db findMaster ${name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "no master $name in flavour $flavour"
  }
  return $master
}

proc first_of {family count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${family}_ASAP7_75t_" [[$inst getMaster] getName]]} {
      lappend found $inst
      if {[llength $found] == $count} {
        break
      }
    }
  }
  if {[llength $found] < $count} {
    error "fewer than $count cells of $family"
  }
  return $found
}

if {$::env(MODE) eq "plant"} {
  foreach {allowed barred} {INVx1 INVxp33 NAND2x1 NAND2xp33 NAND3x1 NAND3xp33 NOR2x1 NOR2xp33
      AOI21x1 AOI21xp33 OAI21x1 OAI21xp33 AOI22x1 AOI22xp33 OAI22x1 OAI22xp33} {
    foreach inst [first_of $allowed $per_master] {
      $inst swapMaster [twin $inst $barred]
    }
  }
  foreach {plain barred} {AND4x1 NAND4xp75 OR4x1 NOR4xp25} {
    foreach inst [first_of $plain $per_master] {
      set name [$inst getName]
      set output [$inst findITerm Y]
      set net [$output getNet]
      $inst swapMaster [twin $inst $barred]
      set inner [odb::dbNet_create $block ${name}_plant_n]
      set inverter [odb::dbInst_create $block [twin $inst INVx1] ${name}_plant_inv]
      $output disconnect
      $output connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $net
      $inverter setLocation {*}[$inst getLocation]
      $inverter setPlacementStatus PLACED
    }
  }
} else {
  error "MODE is plant"
}
write_db $::env(OUTPUT)
