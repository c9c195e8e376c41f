# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set period $::env(CLOCK_PERIOD_PS)

# Liberty at the slow corner
set vt_tags {}
foreach vt $::env(VT_ORDER) {
  lappend vt_tags [string map {LVT L RVT R SLVT SL} $vt]
}
set cell_libs {}
foreach vt $::env(VT_ORDER) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(VT_ORDER) 0]_SS_nldm_220123.lib

set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}
foreach lib $::env(BLOCK_LIBS) {
  lappend macro_libs $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $macro_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# fme_clkgate comes in as a black box, so that every instance keeps that cell
# type for the techmap below. A hardened block is the cell of its abstract's
# Liberty, read above, so its own RTL file stays out.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
  --blackboxed-module fme_clkgate]
set rtl_files {}
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] ni $::env(BLOCKS)} {
    lappend rtl_files $file
  }
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# clock gates
techmap -map flow/clkgate_map.v t:fme_clkgate
hierarchy -check -top $design
if {[llength [tee -q -s result.string select -list t:fme_clkgate]]} {
  error "fme_clkgate left unmapped"
}

# The top keeps its spine modules as hierarchy, so that every cell, not only
# the named registers, carries its station's instance path for group placement.
if {$::env(SYNTH_HIERARCHY)} {
  setattr -mod -set keep_hierarchy 1 *
  setattr -mod -unset keep_hierarchy $design
}

# Coarse and fine synthesis
set prefix_adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $prefix_adders
chformal -remove
delete t:\$print
opt -purge

# Register names. Enables and synchronous resets become logic first, because
# dfflibmap would otherwise make new, anonymous cells for them.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 -cell {$_DLATCH_P_} 01 -cell {$_DLATCH_N_} 01
opt_clean
splitnets
yosys rename -wire {t:$_DFF_*} {t:$_DLATCH_*}

# Latches and flops
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_[lindex $vt_tags 0].v
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

# Logic mapping
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_tags 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_tags 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_tags 0] A Y

# Reports
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
