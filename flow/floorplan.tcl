source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
file mkdir $build/reports

read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} { break }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

if {$level eq "srm_tile"} {
  set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
  set core_width [expr {ceil($side / $site_width) * $site_width}]
  set core_height [expr {ceil($side / $row_height) * $row_height}]
} else {
  set tile [[ord::get_db] findMaster $tile_master]
  set tile_width [expr {[$tile getWidth] / double($dbu)}]
  set tile_height [expr {[$tile getHeight] / double($dbu)}]
  set columns [expr {$tiles / 2}]
  set width [expr {$columns * $tile_width + ($columns - 1) * $tile_channel}]
  set height [expr {2 * $tile_height + $spine_height}]
  set core_width [expr {ceil($width / $site_width) * $site_width}]
  set core_height [expr {ceil($height / $row_height) * $row_height}]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $core_util]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# MACROS AND PINS
# The placement scripts use OpenROAD's Python, which runs in a session of its own.
write_db $build/2_1_init.odb
puts [exec openroad -python flow/macros.py $build/2_1_init.odb $build/2_2_macros.odb 2>@1]
puts [exec openroad -python flow/pins.py $build/2_2_macros.odb $build/2_floorplan.odb 2>@1]

# REPORTS
set reports $build/reports
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $reports/2_floorplan_timing.rpt
report_wns > $reports/2_floorplan_wns.rpt
report_tns > $reports/2_floorplan_tns.rpt
report_design_area > $reports/2_floorplan_area.rpt
