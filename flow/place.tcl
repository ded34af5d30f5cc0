source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/5_gpl.odb
read_sdc constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# TIE CELLS
# Synthesis leaves one tie cell for each constant of a unit, with dozens of loads. Each load
# gets a tie cell of its own beside it.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} { dict set ties $master [expr {[string match TIEHI* $master] ? "H" : "L"}] }
}
dict for {master pin} $ties {
  repair_tie_fanout -separation 0.5 $master/$pin
}

# REPAIR
estimate_parasitics -placement

# The functional SDC holds scan_en at 0, and repair leaves a constant net alone. The case
# analysis is lifted for port buffering and repair_design, so that the enable of every scan
# flop gets its buffer tree. Setup is repaired against the slow corner, and hold waits for
# the clock tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
if {![info exists slew_margin]} { set slew_margin 0 }
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Port and repair buffers come without supply connections.
global_connect
write_db $build/6_place.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} \
  -group_path_count 10 > $reports/6_place_timing.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -group_path_count 5 > $reports/6_place_hold.rpt
report_wns -max > $reports/6_place_wns.rpt
report_tns -max > $reports/6_place_tns.rpt
report_wns -min > $reports/6_place_hold_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_drv.rpt
report_design_area > $reports/6_place_area.rpt

# WORST PATHS
# One line a path: slack, start and end, and the units that they sit in.
set worst [open $reports/6_place_worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -sort_by_slack] {
  set start [get_full_name [[[$path path] start_path] pin]]
  set end [get_full_name [$path pin]]
  set units [lmap pin [list $start $end] { lindex [split $pin ./] 0 }]
  puts $worst [format "%9s  %-22s %s -> %s" [sta::format_time [$path slack] 1] [join [lsort -unique $units] ,] $start $end]
}
close $worst

# LAYOUT FOR THE PICTURE
write_def $build/6_place.def
