source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/8_grt.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} { set clock_layers $clock_routing_layers }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set iterations 64
if {[info exists route_iterations]} { set iterations $route_iterations }
detailed_route -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $iterations -verbose 1

# A layout that the router left with violations is kept under its own name for a
# look in the GUI, and the stage fails.
set violations [drt::detailed_route_num_drvs]
puts "ROUTE violations $violations"
if {$violations > 0} {
  write_db $build/9_route_violations.odb
  error "detailed route ends with $violations violations, see $reports/9_route_drc.rpt"
}
write_db $build/9_route.odb
