source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/9_eco.odb

# FILL
# Every gap in the rows gets decap where it fits and filler elsewhere, in each threshold
# voltage, since a filler must match the implant of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

# NETS NAMED AFTER PORTS
# Synthesis ties unused outputs low through one buffer and names its net after one of them.
# Where the scan stage has moved that port onto a chain, the net keeps the port's name while
# it drives the other tied ports, and a netlist written from the database would join it to
# the port. Such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq "NULL" || [$net getId] == [[$bterm getNet] getId]} { continue }
  set new_name [string map {[ _ ] ""} $name]_held
  $net rename $new_name
  puts "FINAL net $name renamed $new_name, since it no longer reaches the port $name"
}

# NETS NAMED AFTER INSTANCES
# The top's trunk gives each clock buffer and its output net one name, and a SPEF reader
# then takes a node such as clock_leaf_1:8 for a pin of the buffer and drops it. Such a
# net gets a suffix.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  $net rename ${name}_net
  puts "FINAL net $name renamed ${name}_net, since an instance has its name"
}

# DATABASE AND LAYOUT
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/10_final.odb
write_def $build/10_final.def

# NETLISTS
# The netlist with supplies keeps every physical cell for LVS; the one for timing and
# simulation leaves out taps and fill.
write_verilog -include_pwr_gnd $build/10_final_power.v
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */DECAP* */FILLER*}] $build/10_final.v

# PARASITICS
# The platform has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff tt} {
  write_spef $build/10_final_$corner.spef
}

# TIMING WITH EXTRACTED PARASITICS
# The SDC picks its reference register from the extracted arrivals, and OpenSTA times the
# port loads that it sets only from a later read of the parasitics, so they are read twice.
foreach corner $corners {
  read_spef -corner $corner $build/10_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
foreach corner $corners {
  read_spef -corner $corner $build/10_final_$corner.spef
}
report_stage 10_final
report_clock_tree 10_final
