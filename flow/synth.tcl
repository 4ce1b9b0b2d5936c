yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
source flow/$level/settings.tcl

# libraries
set mapping_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend mapping_libs {*}[glob $libdir/asap7sc7p5t_${group}_${synth_vt}_SS_nldm_*.lib*]
}
set flop_lib [glob $libdir/asap7sc7p5t_SEQ_${synth_vt}_SS_nldm_*.lib]

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
foreach module [concat $macros $blackboxes] {
  if {[file exists $libdir/$module.lib]} {
    read_liberty -overwrite -setattr liberty_cell -lib $libdir/$module.lib
  }
}

# sources
set sources [split [string trim [read [open $::env(FILELIST)]]] "\n"]
set slang_args [list --threads 4 -D SYNTHESIS --ignore-assertions --top $level]
foreach module [concat $macros $blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Memories become flops before the generic passes, which would otherwise join the words of an array that is
# written all at once into one wide word, named after its first (flight_read[0][100] for flight_read[25][0]), and
# the flops would no longer carry the names of the RTL's registers.
yosys proc
memory_map

# generic synthesis
synth -top $level -flatten -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flops
# DFFHQx4 has no scan twin, and the negative-edge and set/reset flops are not used in this design.
set flop_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern [concat $flop_dont_use $dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic
# No adder map: extract_fa and the kit's FA/HA cells gave slow carry chains at this clock.
setundef -zero
set constraint_file $build/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_[string index $synth_vt 0]"
puts $constraint "set_load 3.9"
close $constraint
set liberty_args {}
foreach lib $mapping_libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

# The partition is timed by its own views, which take no parameters, and OpenSTA reads none.
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_libs {}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    lappend stat_libs -liberty $lib
  }
}
foreach macro $macros {
  lappend stat_libs -liberty $libdir/$macro.lib
}
tee -o $build/1_synth_check.txt check -assert -mapped
tee -o $build/1_synth_stat.txt stat {*}$stat_libs
tee -q -o $build/1_synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
