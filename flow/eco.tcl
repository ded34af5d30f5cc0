source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/9_route.odb

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_eco_routed.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
foreach corner $corners {
  read_spef -corner $corner $build/9_eco_routed.spef
}
report_stage 9_eco_before

# THRESHOLD VOLTAGE SWAPS
# The last setup misses after routing are mended without touching a wire. A cell on a
# failing path takes its SLVT twin, which has the same outline and pins, so the routing
# and the extracted parasitics stay valid. A path's points begin at its launching register,
# so clock buffers are never taken. Each round times the design again and takes the paths
# that still fail.
proc twin {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell all stem vt]} { return "" }
  set lib_cells [get_lib_cells -quiet */${stem}SL]
  if {![llength $lib_cells]} { return "" }
  lindex $lib_cells 0
}

set swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 \
    -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} { break }
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} { continue }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell] || [twin $cell] eq ""} { continue }
      dict set cells [get_full_name $inst] [twin $cell]
    }
  }
  if {![dict size $cells]} { break }
  dict for {name lib_cell} $cells {
    replace_cell [get_cells $name] $lib_cell
  }
  incr swaps [dict size $cells]
  puts [format "ECO round %d: %d failing endpoints, %d cells to SLVT, worst slack %s ps" \
    $round [llength $paths] [dict size $cells] [ps [sta::worst_slack_scene [sta::find_scene ss] max]]]
}
puts "ECO $swaps cells swapped to SLVT"

# A swap must not move a cell. It is checked here, since the router would not be run again.
check_placement -verbose

write_db $build/9_eco.odb
report_stage 9_eco
