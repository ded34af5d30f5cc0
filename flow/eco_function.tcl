source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set release $::env(RELEASE_BUILD)
set eco $::env(BUILD)
set reports $eco/reports
file mkdir $reports

# PLAN
# The patched netlist's new and changed registers, with their fan-in cones, are copied onto
# the released routed top. The plan names every edit, and this session makes them and places
# the new cells. The route stage follows in sessions of its own.
foreach {netlist json} [list $release/1_synth.v $eco/release.json $eco/1_synth.v $eco/eco.json] {
  exec env ECO_NETLIST=$netlist ECO_JSON=$json yosys -q -c flow/eco_netlist.tcl >@stdout 2>@stderr
}
puts [exec openroad -python -exit flow/eco_cones.py $eco/release.json $eco/eco.json $release/10_final.odb \
  $eco/11_plan.tcl $eco/11_summary.json 2>@1]

read_db $release/10_final.odb
set_thread_count $::env(THREADS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DENSITY OF THE COLLECTOR'S PART
# Cell area in 10 um bins over the spine east of the crossbar, fill left out, as the new
# cells find it.
proc is_fill {inst} {
  string match FILL_* [$inst getName]
}

proc density_map {file title} {
  set bin [expr {10 * $::dbu}]
  set used [dict create]
  foreach inst [$::block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] getName] eq "srm_tile"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $::spine_west || $y < $::spine_south || $y >= $::spine_north} { continue }
    set key [list [expr {$x / $bin}] [expr {($y - $::spine_south) / $bin}]]
    dict incr used $key [expr {[$box getDX] * [$box getDY]}]
  }
  set out [open $file w]
  puts $out "$title: cell area in % of each 10 um bin, east of x = [expr {$::spine_west / $::dbu}] um"
  for {set row [expr {($::spine_north - $::spine_south) / $bin}]} {$row >= 0} {incr row -1} {
    set line [format "y %6.1f" [expr {($::spine_south + $row * $bin) / double($::dbu)}]]
    for {set column [expr {$::spine_west / $bin}]} {$column * $bin < [[$::block getDieArea] xMax]} {incr column} {
      set area 0
      if {[dict exists $used [list $column $row]]} { set area [dict get $used [list $column $row]] }
      append line [format " %3.0f" [expr {100.0 * $area / ($bin * $bin)}]]
    }
    puts $out $line
  }
  close $out
}

set spine_south 0
set spine_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srm_tile"} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  } elseif {$spine_north == 0 || [$box yMin] < $spine_north} {
    set spine_north [expr {[$box yMin]}]
  }
}
set spine_west [expr {300 * $dbu}]
density_map $reports/eco_density_before.rpt "before the ECO"

# FILL
# The fill is taken out so that the new cells can be placed. It stays out until the route is
# done, because the released route found its pin access without fill, and decap cells beside
# a pin changed its access points here. The router then stopped on released wires that no
# longer met an access point of their pin (DRT-1231).
set fill {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} { continue }
  set location [$inst getLocation]
  lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "ECO fill removed: [llength $fill] cells"

# EDITS
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { error "ECO no master $master" }
  odb::dbInst_create $::block $lib_master $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "ECO no instance $inst_name or net $net_name" }
  [$inst findITerm $pin] connect $net
}

proc eco_disconnect {inst_name pin} {
  [[$::block findInst $inst_name] findITerm $pin] disconnect
}

proc eco_remove_cell {name} {
  odb::dbInst_destroy [$::block findInst $name]
}

proc eco_remove_net {name} {
  odb::dbNet_destroy [$::block findNet $name]
}

proc eco_place {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set touched {}
set new_cells {}
set file [open $eco/11_plan.tcl]
foreach line [split [read $file] \n] {
  if {$line eq ""} { continue }
  {*}$line
  switch [lindex $line 0] {
    eco_connect { dict set touched [lindex $line 3] 1 }
    eco_cell { lappend new_cells [lindex $line 1] }
  }
}
close $file
global_connect

# PLACEMENT
# Only the new cells move: every other cell is locked while they are legalized.
set locked {}
set new_cells [lsort $new_cells]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
density_map $reports/eco_density_after.rpt "after the ECO's placement"

# Distance of each new cell from the place that the plan gave it
set file [open $eco/11_plan.tcl]
set moves {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] ne "eco_place"} { continue }
  set location [[$block findInst [lindex $line 1]] getLocation]
  lappend moves [expr {(abs([lindex $location 0] - [lindex $line 2]) + abs([lindex $location 1] - [lindex $line 3])) / double($dbu)}]
}
close $file
set moves [lsort -real $moves]
puts [format "ECO placement: %d new cells, legalized %.1f um from their targets at the median, %.1f um at most" \
  [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# Fill that no new cell covers goes back after the route
set covered {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [dict create]
foreach box $covered {
  dict lappend rows [lindex $box 1] $box
}
set kept 0
set out [open $eco/11_fill.txt w]
foreach piece $fill {
  lassign $piece name master x y orient
  set x_max [expr {$x + [[$db findMaster $master] getWidth]}]
  set hit 0
  if {[dict exists $rows $y]} {
    foreach box [dict get $rows $y] {
      if {[lindex $box 0] < $x_max && [lindex $box 2] > $x} { set hit 1; break }
    }
  }
  if {$hit} { continue }
  puts $out $piece
  incr kept
}
close $out
puts "ECO fill to restore: $kept of [llength $fill] cells"

# NETS TO ROUTE
# Every net whose pins changed loses its wires.
set out [open $eco/11_route_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "ECO touched net $net_name is missing" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $out $net_name
}
close $out
puts "ECO nets to route: [dict size $touched]"
set out [open $eco/11_new_cells.txt w]
puts $out [join $new_cells \n]
close $out
write_db $eco/11_1_placed.odb
