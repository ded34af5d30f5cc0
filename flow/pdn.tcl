source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
read_db $build/2_floorplan.odb
read_sdc constraints/$level.func.sdc

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
set rail_stack_options {}
if {[info exists rail_stack_columns]} { set rail_stack_options [list -max_columns $rail_stack_columns] }
add_pdn_connect -grid core -layers {M2 M5} {*}$rail_stack_options

if {$level eq "srm_tile"} {
  # The SRAMs and the register file have their supply stripes on M4 under the M5 straps.
  define_pdn_grid -macro -name memories -cells {fakeram_256x64 fakeregfile_64x64} \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
} else {
  # MESH
  # Each rail's straps lie half a pitch from the other rail's on both layers, so that the
  # two bump arrays interleave as a checkerboard with every pad over a crossing of its own
  # rail. M8 straps keep out of the routing band over each tile row's spine-side rim, so
  # that no via stack lands there. One strap on the spine's centre line keeps the others
  # clear of both bands, since the bands lie between one and two half pitches from it.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set south 0
  set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set south [expr {max($south, [$box yMax] / double($dbu))}]
    } else {
      set north [expr {min($north, [$box yMin] / double($dbu))}]
    }
  }
  set middle [expr {[[$block getDieArea] yCenter] / double($dbu)}]
  set half_pitch [expr {$mesh_pitch / 2}]
  set lowest [expr {$middle - floor(($middle - $core_bottom - $mesh_width / 2) / $half_pitch) * $half_pitch}]
  set mesh_spacing [expr {$half_pitch - $mesh_width}]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$lowest - $core_bottom}] -starts_with POWER
  # Each M9 column is a pair of straps at the edges of m9_width, since M9 may be at most 2 um
  # wide (M9.W.5), and pdngen drops a strap closer than about 2.4 um to the next.
  foreach side {-1 1} {
    set centre [expr {$mesh_offset + $side * ($m9_width - $m9_strap_width) / 2}]
    add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$half_pitch - $m9_strap_width}] \
      -pitch $mesh_pitch -offset $centre -starts_with POWER
  }
  puts [format "PDN spine %.2f to %.2f um, M8 straps centred from %.2f um every %.1f um" $south $north $lowest $half_pitch]

  # EDGE COLUMNS
  # The M9 columns end with one rail at each side of the die, and the other rail's current
  # then ran 30 to 40 um along M8 to the end tiles (6.6% on VSS at the west). One more
  # column of that rail at each side carries bumps of its own, whose pads
  # (scripts/bumps.py) are moved in to stay on the die. These straps keep the M8 width,
  # because pdngen wants the offset of a single strap plus its width inside the core.
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set columns [expr {int(floor(($core_right - $m9_width / 2 - $core_left - $mesh_offset) / $half_pitch + 1e-6)) + 1}]
  set edge_columns [list VSS $edge_column_inset [expr {$columns % 2 ? "VSS" : "VDD"}] [expr {$die_right - $edge_column_inset}]]
  foreach {net x} $edge_columns {
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
      -offset [expr {$x - $core_left}] -nets $net -number_of_straps 1
    puts [format "PDN edge column of %s on M9 at %.3f um" $net $x]
  }

  # TILE FEEDERS
  # The tile is fed only at the stacks under these straps, and its thin M5 straps dropped
  # 2.4% at the register file with a landing of each rail every 40 um, against its 1%.
  # tile_feeders more straps in each half pitch over both rows of tiles, alternating rails,
  # give one every 8 um (0.74%) and leave the mesh straps under the bumps where they are.
  set step [expr {$half_pitch / ($tile_feeders + 1)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set feeders 0
  for {set index [expr {int(ceil(($core_bottom - $lowest) / $step))}]} {$lowest + $index * $step < $core_top} {incr index} {
    if {$index % ($tile_feeders + 1) == 0} { continue }
    set centre [expr {round(($lowest + $index * $step) * 100) / 100.0}]
    set bottom [expr {$centre - $mesh_width / 2}]
    set top [expr {$centre + $mesh_width / 2}]
    if {$bottom < $core_bottom || $top > $core_top} { continue }
    if {$top > $south - $spine_band && $bottom < $north + $spine_band} { continue }
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
      -offset [expr {$centre - $core_bottom}] -nets [expr {$index % 2 ? "VSS" : "VDD"}] -number_of_straps 1
    incr feeders
  }
  puts [format "PDN tile feeders: %d M8 straps, every %.2f um between the mesh straps" $feeders $step]

  # SPINE FEEDERS
  # A spine cell can sit up to 20 um of M5 from an M8 strap of its rail, and 27 um for the
  # rail on the centre line, which dropped 12% at the collector. Two more straps of each rail
  # over the spine shorten those runs: the other rail's at a quarter pitch either side of the
  # centre line, the centre rail's 1.7 um inside the spine's edges. Their stacks take M6
  # tracks under them, so the spine gets no more than these four.
  set centre_rail [expr {int(round(($middle - $lowest) / $half_pitch)) % 2 ? "VSS" : "VDD"}]
  set other_rail [expr {$centre_rail eq "VDD" ? "VSS" : "VDD"}]
  foreach {net distance} [list $other_rail [expr {$half_pitch / 2}] $centre_rail [expr {$half_pitch * 1.25}]] {
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch [expr {2 * $distance}] \
      -offset [expr {$middle - $distance - $core_bottom}] -nets $net -number_of_straps 2
    puts [format "PDN spine feeders of %s at %.2f and %.2f um" $net [expr {$middle - $distance}] [expr {$middle + $distance}]]
  }
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

  # Each tile's M5 power pins join the M8 straps above them. The core grid's M5 straps stop
  # at this grid's halo, which must lie inside the rows' halo. With both at 1 um the rail at
  # the edge of the rows next to a tile got no via and dropped 9% along the spine.
  define_pdn_grid -macro -name tiles -cells $tile_master -halo [lrepeat 4 $grid_halo]
  add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
}

pdngen

# CHECKS
if {$level eq "srm_top"} {
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} { continue }
        set bottom [expr {[$box yMin] / double($dbu)}]
        set top [expr {[$box yMax] / double($dbu)}]
        if {($bottom < $south && $top > $south - $spine_band) || ($bottom < $north + $spine_band && $top > $north)} {
          error [format "PDN %s strap on M8 at %.2f to %.2f um falls in a spine band" $net $bottom $top]
        }
      }
    }
  }

  # pdngen drops a strap that breaks a spacing rule without a message.
  foreach {net x} $edge_columns {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
            [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} { set found 1 }
      }
    }
    if {!$found} { error [format "PDN no %s strap on M9 at the edge column at %.3f um" $net $x] }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb

# REPORTS
set reports $build/reports
report_design_area > $reports/3_pdn_area.rpt
