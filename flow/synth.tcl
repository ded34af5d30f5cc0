yosys -import

set top $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs $platform/lib/NLDM
file mkdir $build/reports

# CELL LIBRARIES
# Flops come from the first Vt of the list, logic from all of them.
set flop_vt [lindex $::env(SYNTH_VT) 0]
set flop_suffix [dict get {LVT L RVT R SLVT SL} $flop_vt]
set flop_lib $kit_libs/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend logic_libs build/lib/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib
  }
}

foreach lib [glob $kit_libs/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] {
  read_liberty -lib -overwrite $lib
}
foreach lib $logic_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -lib -overwrite $kit_libs/$macro.lib
}

# ELABORATION
# The frontend names each instance's module after its path, and the kept units
# get their own names back once the rest is flattened into them.
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# GENERIC SYNTHESIS
# Adders become parallel-prefix gates, and ABC then maps them for delay.
synth -top $top -flatten -noabc -extra-map +/choices/$::env(SYNTH_ADDERS).v
opt -purge

foreach module $::env(SYNTH_KEEP_MODULES) {
  foreach name [tee -q -s result.string select -list-mod "$module\$*"] {
    yosys rename $name $module
    chtype -map $name $module
  }
}

# REGISTER NAMES
# Each flop is named after the bit that it holds, so that equivalence and scan
# find the RTL's registers in the netlist.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLIP-FLOPS
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC MAPPING
# ABC sees the same port driver and load as the constraints.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 5"
close $file

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# Two rounds of delay-driven balancing and mapping. With the stock script the
# FP32 adders came out as ripple carry chains, 240 ps over the period at SS.
set abc_script [join {
  strash &get,-n
  &st &syn2 &if,-g,-K,6 &synch2 &nf,{D}
  &st &syn2 &if,-g,-K,6 &synch2 &nf,{D}
  &put buffer,-p upsize,{D} dnsize,{D} stime,-p
} ";"]
setundef -zero
abc -script +$abc_script -D $::env(SYNTH_PERIOD) -constr $constraints {*}$liberty_args {*}$dont_use_args

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_suffix H -locell TIELOx1_ASAP7_75t_$flop_suffix L
insbuf -buf BUFx2_ASAP7_75t_$flop_suffix A Y
check -assert -mapped

# REPORTS
tee -o $build/reports/synth_check.txt check
set stat_args {}
foreach lib [concat [glob $kit_libs/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] $logic_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_area.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# CELL COUNTS
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

set file [open $build/reports/synth_stat.txt w]
foreach module $::env(SYNTH_KEEP_MODULES) {
  puts $file [format "%-28s %7d" "cells in $module" [count $module/t:*_ASAP7_75t_*]]
}

flatten
set cells [count t:*_ASAP7_75t_*]
set buffers [count {t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*}]
set ties [count t:TIE*_ASAP7_75t_*]
set slvt [count t:*_ASAP7_75t_SL]
puts $file [format "%-28s %7d" cells $cells]
puts $file [format "%-28s %7d" "logic cells" [expr {$cells - $buffers - $ties}]]
puts $file [format "%-28s %7d" buffers $buffers]
puts $file [format "%-28s %7d" flip-flops [count t:DFF*_ASAP7_75t_*]]
puts $file [format "%-28s %7d" "clock gates" [count t:ICG*_ASAP7_75t_*]]
puts $file [format "%-28s %7d" macros [count {t:fakeram_* t:fakeregfile_* t:srm_tile}]]
puts $file [format "%-28s %7d" "SLVT cells" $slvt]
puts $file [format "%-28s %7.1f" "SLVT share %" [expr {100.0 * $slvt / $cells}]]
close $file
