yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# SS views only. The first Vt of SYNTH_VT gives the flops and the tie cells.
set vts $::env(SYNTH_VT)
set flop_vt [lindex $vts 0]
set suffix [dict get {LVT L RVT R SLVT SL} $flop_vt]
set cell_libs {}
foreach vt $vts {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $libdir/asap7sc7p5t_${family}_${vt}_SS_nldm_*]
  }
}
set macros {fakeram_256x64 fakeram7_64x256}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $libdir/$macro.lib
}
read_liberty -lib -overwrite -setattr liberty_cell {*}$cell_libs {*}$macro_libs

# The kit's don't-use list, and DFFHQx4, which has no scan twin. Scan flops
# come from the scan stage and clock gates only from the RTL.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

# An ECO's netlist also leaves out what the late kit update bars.
if {[info exists ::env(SYNTH_DONT_USE_FILE)] && $::env(SYNTH_DONT_USE_FILE) ne ""} {
  set handle [open $::env(SYNTH_DONT_USE_FILE)]
  foreach name [split [string trim [read $handle]] \n] {
    lappend dont_use -dont_use $name
  }
  close $handle
}

# READ
set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top --threads $::env(SYNTH_THREADS) --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# An ECO's netlists keep the nets that its patch stage rewires, as unit/wire.
if {[info exists ::env(SYNTH_KEEP)]} {
  foreach item $::env(SYNTH_KEEP) {
    lassign [split $item /] unit wire
    setattr -set keep 1 "$unit\$*/w:$wire"
  }
}

# UNITS
# read_slang gives every instance a module of its own, named unit$path.
# The units and wrappers keep their hierarchy and the rest is flattened.
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 $unit\$*
}

# GENERIC SYNTHESIS
# Adders are left to ABC. The kit's adder map would put in FAx1 and HAxp5
# cells regardless of the delay target and the don't-use list.
synth -top $top -flatten -noabc
opt -purge

# FLOPS
# Flops take the name of the register they hold, for equivalence and scan.
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [glob $libdir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_*.lib] {*}$dont_use
opt
setundef -zero

# LOGIC
# ABC maps each kept module alone against the core period, so a path that
# crosses units is only seen whole by the timing report.
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_$suffix"
puts $handle "set_load 4"
close $handle
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) -D $::env(SYNTH_PERIOD_PS) -constr $constr {*}$liberty {*}$dont_use

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# REPORTS
foreach lib $macro_libs {
  lappend liberty -liberty $lib
}
tee -q -o $out/synth_stat.json stat -json {*}$liberty
tee -q -o $out/synth_stat.txt stat {*}$liberty
