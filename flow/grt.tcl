source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/6_place.odb
read_sdc constraints/$level.func.sdc

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $reports/7_grt_congestion.rpt
write_db $build/7_grt.odb

# SPINE OVERFLOW
# Each congested gcell of the report is counted where it lies: in the spine between the tile
# rows or elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south 0
set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south [expr {max($south, [$box yMax] / double($dbu))}]
  } else {
    set north [expr {min($north, [$box yMin] / double($dbu))}]
  }
}
set spine 0
set elsewhere 0
if {[file exists $reports/7_grt_congestion.rpt]} {
  set report [open $reports/7_grt_congestion.rpt]
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} [read $report]] {
    set y [expr {($y1 + $y2) / 2}]
    if {$y > $south && $y < $north} { incr spine } else { incr elsewhere }
  }
  close $report
}
set summary [open $reports/7_grt_overflow.rpt w]
puts $summary [format "spine %.2f to %.2f um: %d congested gcells, elsewhere %d" $south $north $spine $elsewhere]
close $summary
puts [format "GRT spine %.2f to %.2f um: %d congested gcells, elsewhere %d" $south $north $spine $elsewhere]

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} \
  -group_path_count 10 > $reports/7_grt_timing.rpt
report_wns -max > $reports/7_grt_wns.rpt
report_tns -max > $reports/7_grt_tns.rpt

# PICTURE
write_def $build/7_grt.def
set lefs {}
if {$level ne "srm_tile"} { set lefs [list build/srm_tile/abstract/srm_tile.lef] }
puts [exec $::env(PYTHON_EXE) flow/picture.py $build/7_grt.def $reports/7_grt.png {*}$lefs $reports/7_grt_congestion.rpt]
