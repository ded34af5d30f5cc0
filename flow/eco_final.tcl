source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set eco $::env(BUILD)
set reports $eco/reports
read_db $eco/9_eco.odb
set block [ord::get_db_block]

# RELEASED FILL
# Each released fill cell that no new cell covers goes back where it was.
set file [open $eco/11_fill.txt]
set restored 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
puts "ECO fill restored: $restored cells"

# FILL OF THE GAPS
# The gaps that the new cells left get plain filler. A decap cell holds M1 inside, and the
# first fill of the routed ECO shorted four of them to routed nets at sign-off's LVS.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ECO_ $fill_cells
global_connect
check_placement -verbose

# Every net with pins on two or more cells or ports must have its wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted > 0} { error "ECO final: $unrouted nets have no wires" }

# DATABASE, LAYOUT AND NETLISTS
write_db $eco/10_final.odb
write_def $eco/10_final.def
write_verilog -include_pwr_gnd $eco/10_final_power.v
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */DECAP* */FILLER*}] $eco/10_final.v

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff tt} {
  write_spef $eco/10_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $eco/10_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
foreach corner $corners {
  read_spef -corner $corner $eco/10_final_$corner.spef
}
report_stage 11_eco
