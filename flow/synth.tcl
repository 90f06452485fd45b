yosys -import
source flow/common/platform.tcl

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

# cells and macros
set libraries [liberty_files SS]
foreach library [concat $libraries [env_list SYNTH_MACRO_LIBS]] {
  read_liberty -lib $library
}

# elaboration
set slang_args [list --top $top]
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
foreach setting [env_list SYNTH_PARAMS] {
  lappend slang_args -G $setting
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Black boxes arrive with their parameters on every instance, and the Verilog
# reader of OpenSTA rejects them. They are dropped, since a hardened block
# keeps its defaults.
foreach module [env_list SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
setattr -set keep 1 t:ICG*

# registers that must stay apart
# Equal registers are merged unless kept, and the top's eight tile reset
# registers must each sit beside their own tile.
yosys proc
foreach pattern [env_list SYNTH_KEEP_REGISTERS] {
  setattr -set keep 1 w:$pattern %ci1 t:\$dff %i
}

# generic synthesis
# Carries use a Kogge-Stone prefix network. The default lookahead map ripples,
# which left adder paths 400 ps over the period.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg t:*DFF*

# registers
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [liberty_files SS LVT] end] {*}$dont_use_args
opt
setundef -zero

# logic mapping
# RVT is left out and the delay target lies well under the 889 ps clock. With
# all three flavours at 889 ps, two thirds of the cells came out RVT and the
# tile missed by 150 ps before placement.
set constraints [file rootname $netlist].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set mapping_args {}
foreach library [liberty_files SS {LVT SLVT}] {
  lappend mapping_args -liberty $library
}
abc -D 600 -constr $constraints {*}$mapping_args {*}$dont_use_args

# netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist

# area report
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
tee -q -o $reports/synth_stat.txt stat -top $top {*}$liberty_args

# cell counts
proc count_cells {pattern} {
  set answer [tee -q -s result.string select -count $pattern]
  regexp {(\d+)} $answer -> count
  return $count
}

set total [count_cells t:*_ASAP7_75t_*]
set handle [open $reports/synth_cells.txt w]
puts $handle [format "%-12s %7d" cells $total]
puts $handle [format "%-12s %7d" flops [count_cells t:DFF*_ASAP7_75t_*]]
puts $handle [format "%-12s %7d" clock_gates [count_cells t:ICG*_ASAP7_75t_*]]
foreach vt $vt_flavours {
  set count [count_cells t:*_ASAP7_75t_[dict get $vt_suffix $vt]]
  set share($vt) [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts $handle [format "%-12s %7d %5.1f%%" $vt $count $share($vt)]
}
close $handle

# SLVT limit
if {$share(SLVT) > 35.0} {
  error [format "SLVT takes %.1f%% of the cells, over the 35%% allowed in each level" $share(SLVT)]
}
