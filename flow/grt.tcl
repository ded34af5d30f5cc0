source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {[info procs repair_constraints] ne ""} { repair_constraints }

# GLOBAL ROUTE
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} { set clock_layers $clock_routing_layers }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
file delete $reports/8_grt_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/8_grt_congestion.rpt

# OVERFLOW
# The router writes its congestion report only when gcells stay over capacity. Each of them
# is counted where it lies, at the top in the spine between the tile rows or elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south 0
set north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srm_tile"} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south [expr {max($south, [$box yMax] / double($dbu))}]
  } elseif {$north == 0 || [$box yMin] / double($dbu) < $north} {
    set north [expr {[$box yMin] / double($dbu)}]
  }
}
set spine 0
set elsewhere 0
set congestion ""
if {[file exists $reports/8_grt_congestion.rpt]} {
  set report [open $reports/8_grt_congestion.rpt]
  set congestion [read $report]
  close $report
}
set number {\s*([-\d.]+)}
foreach {all x1 y1 x2 y2} [regexp -all -inline "bbox = \\($number,$number\\) - \\($number,$number\\)" $congestion] {
  set y [expr {($y1 + $y2) / 2}]
  if {$y > $south && $y < $north} { incr spine } else { incr elsewhere }
}
set summary [format "congested gcells: %d in the spine (%.2f to %.2f um), %d elsewhere" $spine $south $north $elsewhere]
puts "GRT $summary"
set out [open $reports/8_grt_overflow.rpt w]
puts $out $summary
close $out

# A congested layout is written for its picture, and the stage stops there.
if {[string trim $congestion] ne ""} {
  write_def $build/8_grt.def
  if {$spine + $elsewhere == 0} {
    error "global route left congestion that [file tail $reports/8_grt_congestion.rpt] states in no known form"
  }
  error "global route overflows, $summary"
}

# REPAIR WITH ROUTED PARASITICS
# Cells that repair adds or moves are routed again incrementally after legalization. A
# rerouted clock net can take another detour round a memory, which moved hold by up to
# 50 ps, so repair runs a second time on the new routes.
if {![info exists slew_margin]} { set slew_margin 0 }
foreach pass {1 2} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/8_grt_repair_congestion.rpt
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check is expected to find nothing.
set antenna_nets [check_antennas -report_file $reports/8_grt_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  set antenna_nets [check_antennas -report_file $reports/8_grt_antenna.rpt]
}
puts "GRT antenna violations $antenna_nets"

# Repair buffers come without supply connections.
global_connect
check_placement -verbose
write_db $build/8_grt.odb

# REPORTS
# The reports time the design as sign-off does, without the extra derate of repair.
if {[info procs repair_constraints] ne ""} {
  unset_timing_derate
  read_sdc constraints/$level.func.sdc
}
estimate_parasitics -global_routing
report_stage 8_grt

# LAYOUT FOR THE PICTURE
write_def $build/8_grt.def
