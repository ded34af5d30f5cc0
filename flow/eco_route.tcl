source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set eco $::env(BUILD)
set reports $eco/reports
set mode whole
if {[info exists ::env(ECO_ROUTE)]} { set mode $::env(ECO_ROUTE) }
if {$mode ni {whole kept held}} { error "ECO_ROUTE $mode is not whole, kept or held" }
set keep_wires [expr {$mode ne "whole"}]
if {$mode eq "held"} {
  set pass $::env(ECO_ROUTE_PASS)
  read_db $::env(ECO_ROUTE_SOURCE)
} elseif {$keep_wires} {
  read_db $eco/11_2_access.odb
} else {
  read_db $eco/11_2_freed.odb
}
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# GLOBAL ROUTE
# The global router skips nets that are already routed, so it routes only the nets that
# lost their wires. The others keep the released route's guides. A held route's later
# passes start with every net routed and keep the guides of the first.
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} { set clock_layers $clock_routing_layers }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
if {$mode ne "held" || $pass == 1} {
  file delete $reports/11_grt_congestion.rpt
  global_route -allow_congestion -verbose -congestion_report_file $reports/11_grt_congestion.rpt
  if {[file exists $reports/11_grt_congestion.rpt]} {
    error "ECO global route leaves overflow, see $reports/11_grt_congestion.rpt"
  }
}

# DETAILED ROUTE
# By default every wire is routed again from the guides, the released nets' own and the
# new ones, since a start with the released wires in place stopped the router on a wire
# that met its pin away from the pin's access points (DRT-1231). With ECO_ROUTE=kept the
# released wires stay, with the access points that flow/eco_access.py gave their landings.
# The first iteration then routes only the nets without wires, and later ones rip up the
# nets at each marker, released ones too. With ECO_ROUTE=held the released wires are of
# type FIXED (flow/eco_wiretype.py), which the router routes around and never rips up.
set access_options {}
if {$keep_wires} {
  set access_options -no_pin_access
} else {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "ECO wires cleared: $cleared nets"
}
# A held route's pass stops after iteration 11 (the router's end iteration is the last one
# run). In the first pass that is before the stubborn-tiles iteration, which grew to the
# machine's 47 GB at 12 threads with 75 markers on this top. flow/eco_layout.sh then frees
# the held nets in the markers left and routes again.
set end_iteration 64
set drc_report $reports/11_route_drc.rpt
if {$mode eq "held"} {
  set end_iteration 11
  set drc_report $reports/11_route_pass${pass}_drc.rpt
}
detailed_route {*}$access_options -output_drc $drc_report -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO route violations $violations"
if {$mode eq "held"} {
  write_db $eco/11_3_pass${pass}.odb
  set out [open $eco/11_3_pass${pass}_violations.txt w]
  puts $out $violations
  close $out
  exit
}
if {$violations > 0} {
  write_db $eco/11_route_violations.odb
  error "ECO detailed route ends with $violations violations, see $reports/11_route_drc.rpt"
}
write_db $eco/11_3_routed.odb
