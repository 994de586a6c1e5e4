# Synthesis with Yosys and ABC
yosys -import
package require json

set flow_dir $::env(FLOW_DIR)
set results $flow_dir/results
set reports $flow_dir/reports
set platform $::env(PLATFORM_DIR)
file mkdir $results $reports

# Design description
set fh [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $fh]]
close $fh
set top [dict get $design top]
set rtl_files [dict get $design files]
set include_dirs {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  set include_dirs [dict get $design inc]
}
set defines {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  set defines [dict get $design defines]
}

# Clock period for ABC, ps
set clock_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set clock_ps [expr {round($clock_ns * 1000.0)}]

# SS libraries, flops of the first flavour
set liberty_files {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib] 0]
set macro_liberty {}
foreach macro $::env(MACRO_MASTERS) {
  lappend macro_liberty $platform/lib/NLDM/$macro.lib
}

# Cells barred from mapping
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Cells as black boxes
foreach lib [concat $liberty_files $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top -G LANES=$::env(LANES)]
foreach dir $include_dirs {
  lappend slang_args -I$dir
}
foreach define $defines {
  lappend slang_args -D $define
}
foreach macro $::env(MACRO_MASTERS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# Per-module counts before flattening
synth -top $top -run :coarse
yosys proc

# Kept registers get keep on the cell too, because opt_merge skips kept cells but merges the
# broadcast clones when only their wire is kept.
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i
synth -top $top -run coarse:fine -noabc
tee -q -o $reports/synth_hier_stat.txt stat -top $top

# Units stay whole through mapping, because flat mapping merges equal registers across lanes.
setattr -mod -set keep_hierarchy 1 $top/c:* %M
flatten
synth -top $top -run fine: -noabc
opt -purge

# Registers take the name of the signal they drive (meta_reg, not _1234_)
yosys rename -wire -suffix _reg t:\$_*DFF*

dfflibmap -liberty $flop_liberty {*}$dont_use
opt

setundef -zero

# ABC for delay
set constraints $results/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $fh "set_load $::env(ABC_LOAD_FF)"
close $fh
set abc_liberty {}
foreach lib $liberty_files {
  lappend abc_liberty -liberty $lib
}
# The classic mapper with a delay target keeps prefix adders (a 30-bit add in 336 ps), where ABC's
# default script ignores -D and rebuilds them as ripple chains (551 ps).
set abc_target_ps [expr {$clock_ps - $::env(ABC_MARGIN_PS)}]
set abc_script "+strash;dch;map -D $abc_target_ps;buffer -p;upsize -D $abc_target_ps;dnsize -D $abc_target_ps"
abc {*}$abc_liberty {*}$dont_use -constr $constraints -D $abc_target_ps -script $abc_script
opt_clean -purge

# Mapped counts by unit
set stat_liberty {}
foreach lib [concat $liberty_files $macro_liberty] {
  lappend stat_liberty -liberty $lib
}
tee -q -o $reports/synth_unit_stat.txt stat -top $top {*}$stat_liberty

# Flat netlist, cells named by unit path
autoname
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(BUFFER_CELL_AND_PORTS)

# Reports
tee -q -o $reports/synth_check.txt check -mapped
tee -q -o $reports/synth_stat.txt stat {*}$stat_liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v.tmp
file rename -force $results/1_synth.v.tmp $results/1_synth.v

# Cell counts
set fh [open $reports/synth_stat.txt]
set stat [read $fh]
close $fh
set total 0
set flops 0
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+[\d.E+-]*\s*(\w+_ASAP7_75t_\w+)} $stat] {
  incr total $count
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    incr flops $count
  }
}
set macros [regexp -all -line {^\s+\d+\s+[\d.E+-]*\s*fake} $stat]
set fh [open $reports/synth_counts.txt w]
puts $fh "synth: cells $total flops $flops"
close $fh
puts "synth: cells $total flops $flops"
