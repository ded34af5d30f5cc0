# Usage: BUILD=build/srm_top [BUILD_ROOT=build] [ODB=...] [TILE_VIEW_STAGE=10_final] \
#   [TILE_IR="r0=REPORT mx=REPORT"] openroad -no_init -exit scripts/ir_drop.tcl
# Static drop of the top's grid at TT, fed from the bump points in signoff/srm_top.bumps.toml,
# with each tile drawing its own cells' power and the specification's macro power at the
# landings of the top's via stacks, added to the tile's own drop from its sign-off reports.
set root [file normalize [file dirname [info script]]/..]
cd $root
set limit_pct 2.0
set total_limit_pct 3.0
set bumps signoff/srm_top.bumps.toml
set macro_mw {fakeram_256x64 3.0 fakeregfile_64x64 2.0}
set supply 0.7

proc fail {message} {
  puts "IR FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# The flow's dont-use list, as make exports it to the stages.
proc dont_use {level} {
  set file [open flow/$level.mk]
  set text [read $file]
  close $file
  if {![regexp -line {^DONT_USE\s*=\s*(.*)$} $text -> cells]} { fail "no DONT_USE in flow/$level.mk" }
  return $cells
}

set build_root [setting BUILD_ROOT build]
set tile_stage [setting TILE_VIEW_STAGE 10_final]

# TILE SESSION
# The tile's own cells at TT with the default activity, without the memories' Liberty
# power, which the specification replaces.
if {[setting IR_SESSION ""] eq "tile"} {
  source flow/common.tcl
  source flow/srm_tile.cfg.tcl
  read_db $::env(ODB)
  read_sdc constraints/srm_tile.func.sdc
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    fail "unparsed tile power report"
  }
  set memories 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set memories [expr {$memories + [dict get $macro_mw $master]}]
    }
  }
  puts [format "IR tile cells %.3f mW, memories %.1f mW" [expr {($total - $macro) * 1e3}] $memories]
  puts [format "IR tile_power_mw %.4f" [expr {($total - $macro) * 1e3 + $memories}]]
  exit 0
}

# TOP SESSION
if {[setting IR_SESSION ""] eq "top"} {
  source flow/common.tcl
  source flow/srm_top.cfg.tcl
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # TILE LANDINGS
  # Each tile draws its current in equal shares at the landings of the top's via stacks, the
  # points that feed the tile's own analysis. The tiles' pins leave the supply nets in this
  # session, so that the figure holds the top's metal alone.
  set lef [open $::env(IR_WORK)/landings.lef w]
  foreach net {VDD VSS} {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    puts $lef "MACRO ir_landing_$net\n  CLASS BLOCK ;\n  SIZE 0.06 BY 0.06 ;\n  PIN $net\n    DIRECTION INOUT ;"
    puts $lef "    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.06 0.06 ;\n    END\n  END $net\nEND ir_landing_$net"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef $::env(IR_WORK)/landings.lef
  set landing_size [expr {round(0.06 * $dbu)}]

  set tile_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set tile [$inst getName]
    lappend tile_names $tile
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { $iterm disconnect }
    }
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { fail "$tile is placed $orient" }
    set file [open signoff/srm_tile.sources_[string tolower $orient].toml]
    set text [read $file]
    close $file
    foreach net {VDD VSS} {
      if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} {
        fail "no sources.$net in signoff/srm_tile.sources_[string tolower $orient].toml"
      }
      set points [regexp -all -inline {\["M5", ([\d.]+), ([\d.]+)\]} $list]
      set count [expr {[llength $points] / 3}]
      if {!$count} { fail "no M5 points for $net of $tile" }
      set share [expr {$::env(TILE_MW) * 1e-3 / $count}]
      set index 0
      foreach {match x y} $points {
        set px [expr {$origin_x + round($x * $dbu)}]
        set py [expr {$orient eq "R0" ? $origin_y + round($y * $dbu) : $origin_y - round($y * $dbu)}]
        set landing [odb::dbInst_create $block [[ord::get_db] findMaster ir_landing_$net] ir_landing_${tile}_${net}_$index]
        $landing setOrigin [expr {$px - $landing_size / 2}] [expr {$py - $landing_size / 2}]
        $landing setPlacementStatus FIRM
        [$landing findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst [$landing getName] -power $share
        incr index
      }
      puts "IR $tile $orient $net: $count landings of [format %.4f [expr {$share * 1e3}]] mW"
    }
  }

  # The landings' masters come from a LEF and are placed ahead of parasitics, since the timer
  # crashed on an instance of a master made in the database, or added after its graph.
  read_sdc constraints/srm_top.func.sdc
  estimate_parasitics -placement

  # The platform gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um for both.
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01

  # FEED POINTS
  # Every point must lie on an M9 strap of its rail, and every pad centre over a crossing
  # with an M8 strap of that rail.
  set file [open $bumps]
  set text [read $file]
  close $file
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} {
      fail "no sources.$net in $bumps"
    }
    set points [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $list]
    if {![llength $points]} { fail "no M9 points for $net in $bumps" }
    set vsrc $::env(IR_WORK)/$net.vsrc
    set out [open $vsrc w]
    set count 0
    set crossings 0
    foreach {match x y} $points {
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on {}
      foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { lappend on $layer }
      }
      if {"M9" ni $on} { fail "point ($x, $y) um of $net is on no M9 strap of $net" }
      if {"M8" in $on} { incr crossings }
      puts $out [format "%.3f,%.3f,4.0,%.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr count
    }
    close $out
    puts "IR $net: $count feed points on M9 straps, $crossings over an M8 strap of $net"

    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set voltages $::env(IR_WORK)/$net.voltage.csv
    analyze_power_grid -net $net -corner tt -vsrc $vsrc -error_file $::env(IR_WORK)/$net.errors \
      -voltage_file $voltages

    set file [open $voltages]
    gets $file
    set worst_cell 0.0
    set landing_drops {}
    while {[gets $file line] >= 0} {
      lassign [split $line ,] name terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {[regexp {^ir_landing_(.*)_(VDD|VSS)_\d+$} $name -> tile]} {
        dict lappend landing_drops $tile [list $drop $x $y]
      } elseif {$drop > $worst_cell} {
        set worst_cell $drop
      }
    }
    close $file
    puts [format "IR %s worst drop: top cells %.2f mV" $net [expr {$worst_cell * 1e3}]]
    foreach tile $tile_names {
      if {![dict exists $landing_drops $tile]} { fail "no landing of $tile in $voltages" }
      set drops [lsort -real -index 0 -decreasing [dict get $landing_drops $tile]]
      lassign [lindex $drops 0] worst x y
      set sum 0.0
      foreach drop $drops { set sum [expr {$sum + [lindex $drop 0]}] }
      puts [format "IR landings %s %s: %d, worst %.2f mV at (%.3f, %.3f) um, mean %.2f mV" $tile $net \
        [llength $drops] [expr {$worst * 1e3}] $x $y [expr {$sum / [llength $drops] * 1e3}]]
    }
  }
  exit 0
}

# SESSIONS
set top_odb [file normalize [setting ODB [setting BUILD build/srm_top]/6_place.odb]]
set tile_odb [file normalize $build_root/srm_tile/$tile_stage.odb]
set work [file normalize [setting IR_WORK $build_root/checks/ir_drop]]
set threads [setting THREADS 4]
set tile_reports [setting TILE_IR "r0=$build_root/signoff/srm_tile/report.json mx=$build_root/signoff/srm_tile_mx/report.json"]
foreach file [list $top_odb $tile_odb $bumps] {
  if {![file exists $file]} { fail "no $file" }
}
file mkdir $work

# TILE DROPS
# The tile's own sign-off drop for each rail, from a run fed at the landings of its row.
foreach entry $tile_reports {
  if {![regexp {^(r0|mx)=(.+)$} $entry -> orient report]} { fail "TILE_IR entry $entry is not r0=FILE or mx=FILE" }
  if {![file exists $report]} { fail "no tile sign-off report $report for $orient" }
  set file [open $report]
  set text [read $file]
  close $file
  foreach net {VDD VSS} {
    if {![regexp "\"name\": \"drop/$net\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"(\[\\d.\]+) % \[^,\]*, (\[\\d.\]+) mV" $text -> pct mv]} {
      fail "no drop/$net item in $report"
    }
    if {![regexp "$net at the (\\d+) points of power.sources" $text -> points]} {
      fail "$report was not fed at power.sources on $net"
    }
    dict set tile_drop $orient,$net [list $mv $points $report]
  }
}
foreach orient {r0 mx} {
  if {![dict exists $tile_drop $orient,VDD]} { fail "no tile sign-off report for $orient in TILE_IR" }
}

if {[catch {exec env DONT_USE=[dont_use srm_tile] LEVEL=srm_tile BUILD=$build_root/srm_tile BUILD_ROOT=$build_root CORNERS=tt IR_SESSION=tile \
      ODB=$tile_odb openroad -no_init -no_splash -threads $threads -exit scripts/ir_drop.tcl 2>@1} tile_log]} {
  puts $tile_log
  fail "tile power session"
}
set file [open $work/tile.log w]
puts $file $tile_log
close $file
if {![regexp {IR tile_power_mw ([\d.]+)} $tile_log -> tile_mw]} {
  puts $tile_log
  fail "no tile power in the tile session"
}
regexp -line {IR tile cells.*} $tile_log line
puts $line

if {[catch {exec env DONT_USE=[dont_use srm_top] LEVEL=srm_top BUILD=[file dirname $top_odb] BUILD_ROOT=$build_root CORNERS=tt IR_SESSION=top \
      ODB=$top_odb TILE_MW=$tile_mw IR_WORK=$work \
      openroad -no_init -no_splash -threads $threads -exit scripts/ir_drop.tcl 2>@1} top_log]} {
  puts $top_log
  fail "top session"
}
set file [open $work/top.log w]
puts $file $top_log
close $file

# VERDICT
set misses {}
foreach net {VDD VSS} {
  if {![regexp "IR $net: \[^\\n\]*" $top_log line]} { fail "no feed points read for $net" }
  puts $line
  if {![regexp "Net\\s*:\\s*$net\\s.*?Total power\\s*:\\s*(\\S+) W" $top_log -> power] ||
      ![regexp "IR $net worst drop: top cells (\\S+) mV" $top_log -> cells]} {
    fail "no IR report for $net in $work/top.log"
  }
  set pct [expr {100.0 * $cells / 1e3 / $supply}]
  puts [format "IR %s: total power %.1f mW, worst drop at a top cell %.2f mV (%.2f%%)" \
    $net [expr {$power * 1e3}] $cells $pct]
  if {$pct > $limit_pct} { lappend misses [format "%s drops %.2f%% at a top cell, over %.1f%%" $net $pct $limit_pct] }

  # Each tile copy: the top's worst landing and the tile's own drop fed at those landings.
  set landing_sets [regexp -all -inline -line "^IR (u_tile_\\d+) (R0|MX) $net: (\\d+) landings" $top_log]
  if {[llength $landing_sets] != 32} { fail "[expr {[llength $landing_sets] / 4}] tiles with $net landings in $work/top.log, expected 8" }
  foreach {match tile orient count} $landing_sets {
    if {![regexp -line "^IR landings $tile $net: $count, worst (\\S+) mV at \\((\\S+), (\\S+)\\) um, mean (\\S+) mV$" \
          $top_log -> top_mv x y mean]} {
      fail "no $net landing drops of $tile in $work/top.log"
    }
    lassign [dict get $tile_drop [string tolower $orient],$net] tile_mv points report
    if {$points != $count} { fail "$report fed $net at $points points, and $tile has $count landings" }
    set top_pct [expr {100.0 * $top_mv / 1e3 / $supply}]
    set total_pct [expr {100.0 * ($top_mv + $tile_mv) / 1e3 / $supply}]
    puts [format "IR %s %s %s: top %.2f mV at (%s, %s) um (mean %.2f) + tile %.2f mV = %.2f mV (%.2f%%)" \
      $tile $orient $net $top_mv $x $y $mean $tile_mv [expr {$top_mv + $tile_mv}] $total_pct]
    if {$top_pct > $limit_pct} {
      lappend misses [format "%s drops %.2f%% at a landing of %s, over %.1f%%" $net $top_pct $tile $limit_pct]
    }
    if {$total_pct > $total_limit_pct} {
      lappend misses [format "%s drops %.2f%% in all at %s, over %.1f%%" $net $total_pct $tile $total_limit_pct]
    }
  }
}
foreach miss $misses { puts "IR FAIL: $miss" }
if {[llength $misses]} { exit 1 }
puts "IR PASS"
