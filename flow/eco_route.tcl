source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set eco $::env(BUILD)
set reports $eco/reports
read_db $eco/11_2_held.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# ROUTING
# Only the nets that the ECO touched are regular here. The others are held as special nets,
# whose copies of their wires the routers see as obstacles.
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} { set clock_layers $clock_routing_layers }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
file delete $reports/11_grt_congestion.rpt
global_route -verbose -congestion_report_file $reports/11_grt_congestion.rpt
detailed_route -no_pin_access -output_drc $reports/11_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO route violations $violations"

# The routed nets are listed for the splice, and the database is written with or without
# markers, since a later round keeps the wires of the nets that are not in one.
set out [open $eco/11_routed_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    puts $out [$net getName]
  }
}
close $out
write_db $eco/11_3_routed.odb

# A marker that the router cannot clear lies between a routed net and a held one. Its nets
# are written out, and the next round routes them again with everything else held.
if {$violations > 0} {
  set file [open $reports/11_route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set out [open $eco/11_marker_nets.txt w]
  foreach name $names {
    puts $out [string range $name 4 end]
  }
  close $out
  puts "ECO route ends with $violations violations on [llength $names] nets"
  exit 3
}
