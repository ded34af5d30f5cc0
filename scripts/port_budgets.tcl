# Usage: [OUT=build/signoff/srm_top] openroad -no_init -exit scripts/port_budgets.tcl
# ODB and SPEF (with CORNER in the name) override the sign-off folder. TILE_VIEWS is the folder
# of tile views that the top was built against, and TILE_CONFIG the tile's sign-off
# configuration, whose [[timing.port]] entries give the budgets.
set root [file normalize [file dirname [info script]]/..]
source $root/scripts/sta_sessions.tcl
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_root [setting BUILD_ROOT build]
set out [setting OUT build/signoff/srm_top]
set odb [file normalize [setting ODB $out/layout/final.odb]]
set spef [file normalize [setting SPEF $out/parasitics/CORNER.spef]]
set tile_views [file normalize [setting TILE_VIEWS $build_root/srm_tile/abstract]]
set tile_config [file normalize [setting TILE_CONFIG signoff/srm_tile.toml]]
set work [file normalize [setting BUDGET_WORK $build_root/checks/port_budgets]]

# Setup is judged at the slow corner and hold at the fast one.
set checks {SS max FF min}
set copies 8

proc read_file {name} {
  if {![file exists $name]} {
    return ""
  }
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc report_misses {misses {figures ""}} {
  puts ""
  foreach miss $misses {
    puts "MISS $miss"
  }
  puts "FAIL port budgets: [llength $misses] misses[expr {$figures ne "" ? ", $figures" : ""}]"
  exit 1
}

proc read_parasitics_file {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_parasitics $file
  sta::set_path_divider /
}

# SESSIONS
# Each corner takes two sessions: the tile alone, for the clock arrival at the register that its
# constraints count the budgets from, and then the top with the tiles by their Liberty views.
if {![info exists ::env(BUDGET_SESSION)]} {
  if {[catch {
    foreach file [list $odb $tile_config $tile_views/srm_tile.v $tile_views/srm_tile_model.sdc \
      constraints/srm_top.func.sdc] {
      if {![file exists $file]} {
        fail "no input $file"
      }
    }
    foreach {corner side} $checks {
      foreach file [list [string map [list CORNER $corner] $spef] $tile_views/srm_tile_$corner.spef \
        $tile_views/srm_tile_[string tolower $corner].lib] {
        if {![file exists $file]} {
          fail "no input $file"
        }
      }
    }

    # BUDGETS
    # Every [[timing.port]] entry whose name matches a pin binds it. A named entry after "*"
    # can only tighten the tile's side, so the top's leg gets the largest maximum and the
    # smallest minimum of the matching entries. Sign-off reads a bracket in a name as itself.
    set script {
import sys
sys.path.insert(0, "scripts")
from tile_pins import port_entries
for entry in port_entries(sys.argv[1]):
    print("PORT", entry["name"], *entry.get("input_ns", ["-", "-"]), *entry.get("output_ns", ["-", "-"]))
}
    if {[catch {exec python3 -c $script $tile_config} text]} {
      fail "unparsed $tile_config: $text"
    }
    set budgets {}
    foreach line [split [string trim $text] \n] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^PORT (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> pattern in_min in_max out_min out_max]} {
        fail "unparsed budget line '$line' from $tile_config"
      }
      lappend budgets [concat [list $pattern] [lmap value [list $in_min $in_max $out_min $out_max] {
        expr {$value eq "-" ? "-" : 1000 * $value}
      }]]
    }
    if {![llength $budgets]} {
      fail "$tile_config holds no \[\[timing.port\]\] entry"
    }

    file mkdir $work
    mend_clock_gates [dict keys $checks] $work

    # TILE REFERENCE
    set sessions {}
    foreach {corner side} $checks {
      lappend sessions $work/tile.$corner.log [list env BUDGET_SESSION=tile BUDGET_CORNER=$corner \
        BUDGET_WORK=$work TILE_VIEWS=$tile_views sta -no_init -exit $root/scripts/port_budgets.tcl]
    }
    set started [clock seconds]
    set codes [run_sessions $sessions [setting BUDGET_JOBS 2]]
    set misses {}
    set references {}
    foreach {corner side} $checks {
      set log $work/tile.$corner.log
      if {[dict get $codes $log] != 0} {
        lappend misses "$corner: tile session exited with [dict get $codes $log], see $log"
      }
      foreach fault [lrange [log_faults $log] 0 9] {
        lappend misses "$corner tile: $fault"
      }
      set text [read_file $log]
      if {![regexp -line {^REFERENCE (\S+) early (\S+) late (\S+) mean (\S+)$} $text -> pin early late mean]} {
        lappend misses "$corner: no reference line in $log"
        continue
      }
      dict set references $corner [list $pin $early $late $mean]
    }
    if {[llength $misses]} {
      report_misses $misses
    }

    # TOP
    set sessions {}
    foreach {corner side} $checks {
      lassign [dict get $references $corner] pin early late
      lappend sessions $work/top.$corner.log [list env BUDGET_SESSION=top BUDGET_CORNER=$corner \
        BUDGET_SIDE=$side BUDGET_EARLY=$early BUDGET_LATE=$late BUDGET_WORK=$work ODB=$odb SPEF=$spef \
        TILE_VIEWS=$tile_views openroad -no_init -no_splash -threads 1 -exit $root/scripts/port_budgets.tcl]
    }
    set codes [run_sessions $sessions [setting BUDGET_JOBS 2]]
    puts "BUDGETS [expr {[dict size $checks]}] corners in [expr {[clock seconds] - $started}] s, logs in $work"

    # RESULTS
    # A leg is the top's share of the cycle that a pin used. Setup slack is the budget's maximum
    # less the leg, and hold slack the leg less its minimum.
    proc budget {pin direction side} {
      global budgets
      set index [expr {($direction eq "input" ? 1 : 3) + ($side eq "max" ? 1 : 0)}]
      set bound ""
      foreach entry $budgets {
        if {![string match [string map {[ \\[ ] \\]} [lindex $entry 0]] $pin]} {
          continue
        }
        set value [lindex $entry $index]
        if {$value eq "-"} {
          continue
        }
        if {$bound eq "" || ($side eq "max" ? $value > $bound : $value < $bound)} {
          set bound $value
        }
      }
      return $bound
    }

    set rows {}
    foreach {corner side} $checks {
      set log $work/top.$corner.log
      set code [dict get $codes $log]
      if {$code != 0} {
        lappend misses "$corner: top session exited with $code, see $log"
      }
      foreach fault [lrange [log_faults $log] 0 9] {
        lappend misses "$corner top: $fault"
      }
      set text [read_file $log]
      if {![regexp -line {^DONE copies (\d+) pins (\d+)$} $text -> found_copies pins]} {
        regexp -line {^FAIL (.*)$} $text -> reason
        lappend misses "$corner: the top session did not finish ([expr {[info exists reason] ? $reason : "no reason given"}]), see $log"
        unset -nocomplain reason
        continue
      }
      if {$found_copies != $copies} {
        lappend misses "$corner: $found_copies tile copies in the top, not $copies"
      }

      set report [open $work/pins.$corner.txt w]
      puts $report [format "%-9s %-6s %-22s %-7s %9s %8s %8s  %s" copy orient pin dir leg budget slack path]
      set worst {}
      set over 0
      set counted 0
      foreach {- copy orient pin direction leg start end} \
        [regexp -all -line -inline {^LEG (\S+) (\S+) (\S+) (input|output) (\S+) (\S+) (\S+)$} $text] {
        set bound [budget $pin $direction $side]
        if {$bound eq ""} {
          lappend misses "$corner: no budget in $tile_config for $copy/$pin"
          continue
        }
        incr counted
        set slack [expr {$side eq "max" ? $bound - $leg : $leg - $bound}]
        puts $report [format "%-9s %-6s %-22s %-7s %9.1f %8.1f %8.1f  %s -> %s" \
          $copy $orient $pin $direction $leg $bound $slack $start $end]
        if {$slack < 0} {
          incr over
          if {$over <= 10} {
            lappend misses [format "%s: %s/%s %s leg %.1f ps against %.1f ps (%s -> %s)" \
              $corner $copy $pin $direction $leg $bound $start $end]
          }
        }
        if {![dict exists $worst $copy] || $slack < [lindex [dict get $worst $copy] 5]} {
          dict set worst $copy [list $copy $orient $pin $direction $leg $slack $bound]
        }
      }
      close $report
      if {$over > 10} {
        lappend misses "$corner: [expr {$over - 10}] more pins over their budget"
      }
      set unmeasured 0
      foreach {- copy pin reason} [regexp -all -line -inline {^UNMEASURED (\S+) (\S+) (.*)$} $text] {
        lappend misses "$corner: $copy/$pin not measured, $reason"
        if {$pin ne "-"} {
          incr unmeasured
        }
      }
      set skipped [regexp -all -line -inline {^SKIP (\S+) (\S+) (clock|supply|constant|unloaded)$} $text]
      set accounted [expr {$counted + $unmeasured + [llength $skipped] / 4}]
      if {$accounted != $pins} {
        lappend misses "$corner: $accounted pins accounted for against $pins tile pins"
      }
      set kinds {}
      foreach {- copy pin kind} $skipped {
        dict incr kinds $kind
      }
      dict for {copy row} [lsort -stride 2 -dictionary $worst] {
        lappend rows [list $corner [expr {$side eq "max" ? "setup" : "hold"}] {*}$row]
      }
      set skipped_text [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "]
      set summary($corner) "$counted pins measured[expr {$skipped_text ne "" ? ", $skipped_text not timed" : ""}]"
    }

    # TABLE
    puts "\nWorst pin of each tile copy against its port budget (ps)"
    set format "%-6s %-6s %-9s %-6s %-22s %-7s %8s %8s %8s"
    puts [format $format corner check copy orient pin dir leg budget slack]
    set worst_slack {}
    foreach row $rows {
      lassign $row corner check copy orient pin direction leg slack bound
      puts [format $format $corner $check $copy $orient $pin $direction [format %.1f $leg] \
        [format %.1f $bound] [format %.1f $slack]]
      if {![dict exists $worst_slack $corner] || $slack < [lindex [dict get $worst_slack $corner] 0]} {
        dict set worst_slack $corner [list $slack $copy/$pin]
      }
    }
    foreach {corner side} $checks {
      lassign [dict get $references $corner] pin early late mean
      puts [format "%s: tile reference %s, %.1f ps early and %.1f ps late (register mean %.1f ps); %s" \
        $corner $pin $early $late $mean [expr {[info exists summary($corner)] ? $summary($corner) : "no result"}]]
    }
    puts "Every pin is listed in $work/pins.CORNER.txt."

    set figures [join [lmap {corner entry} $worst_slack {
      format "%s %s worst slack %.1f ps at %s" $corner [expr {[dict get $checks $corner] eq "max" ? "setup" : "hold"}] {*}$entry
    }] ", "]
    if {[llength $misses]} {
      report_misses $misses $figures
    }
    puts "PASS port budgets: $figures"
    exit 0
  } message]} {
    fail $message
  }
}

# TILE REFERENCE OF ONE CORNER
# The tile's constraints count every port budget from the register that at_mean_arrival picks,
# and the timer takes that register's late clock arrival on the setup side and its early one on
# the hold side. Its arrivals are measured here with the constraints that the tile's Liberty was
# written with.
if {$::env(BUDGET_SESSION) eq "tile"} {
  if {[catch {
    set corner $::env(BUDGET_CORNER)
    read_corner_libraries $corner $work
    read_verilog $tile_views/srm_tile.v
    link_design srm_tile
    set tile_spef $tile_views/srm_tile_$corner.spef
    read_parasitics_file $tile_spef
    set ::clock_tree_built 1
    source $tile_views/srm_tile_model.sdc
    read_parasitics_file $tile_spef
    set unannotated [unannotated_loaded]
    if {[llength $unannotated]} {
      fail "[llength $unannotated] loaded nets of the tile without parasitics, first [lindex $unannotated 0]"
    }
    set chosen [array names ::clock_arrival::chosen core_clk,*]
    if {[llength $chosen] != 1} {
      fail "the tile's constraints picked [llength $chosen] reference registers for core_clk"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    puts [format "REFERENCE %s early %.3f late %.3f mean %.3f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [mean_clock_arrival core_clk]]
    exit 0
  } message]} {
    fail $message
  }
}

# TOP OF ONE CORNER
if {[catch {
  set corner $::env(BUDGET_CORNER)
  set side $::env(BUDGET_SIDE)
  set early $::env(BUDGET_EARLY)
  set late $::env(BUDGET_LATE)
  read_corner_libraries $corner $work [list $tile_views/srm_tile_[string tolower $corner].lib]
  read_db $odb
  set top_spef [string map [list CORNER $corner] $spef]
  read_parasitics_file $top_spef
  set ::clock_tree_built 1
  if {[catch {source constraints/srm_top.func.sdc} message]} {
    fail "constraints/srm_top.func.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # The budgets are exact figures, because the tile's own checks carry the clock uncertainty on
  # both sides of a port, so the legs are timed without it.
  set_clock_uncertainty 0 [all_clocks]
  read_parasitics_file $top_spef
  set unannotated [unannotated_loaded]
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  }

  # TILE COPIES
  set block [ord::get_db_block]
  set found 0
  set pin_count 0
  for {set index 0} {$index < $copies} {incr index} {
    set copy u_tile_$index
    set inst [$block findInst $copy]
    if {$inst eq "NULL"} {
      puts "UNMEASURED $copy - no such instance in $odb"
      continue
    }
    incr found
    set orient [$inst getOrient]
    set clock_pin [get_pins $copy/core_clk]
    set clock_early [get_property $clock_pin arrival_min_rise]
    set clock_late [get_property $clock_pin arrival_max_rise]
    puts [format "COPY %s %s clock pin %.1f ps early, %.1f ps late" $copy $orient $clock_early $clock_late]

    foreach pin [get_pins $copy/*] {
      incr pin_count
      set name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]

      # The tile's Liberty view lists its supply pins as inputs, so the layout tells them apart.
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        puts "SKIP $copy $name supply"
        continue
      }
      if {$direction ni {input output}} {
        puts "UNMEASURED $copy $name direction $direction"
        continue
      }
      if {[get_property $pin is_register_clock]} {
        puts "SKIP $copy $name clock"
        continue
      }
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        puts "SKIP $copy $name constant"
        continue
      }

      # INPUT PIN
      # The tile captures from its clock pin's early arrival for setup and late arrival for hold,
      # with the timer's credit for the clock path shared with the launch. Both come out of the
      # check at the pin, whose margin is the tile's own setup or hold arc.
      set legs {}
      if {$direction eq "input"} {
        set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 4 -endpoint_path_count 2]
        foreach end $ends {
          if {![$end is_check] || [get_name [$end target_clk]] ne "core_clk"} {
            continue
          }
          set period [get_property [$end target_clk] period]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set required [sta::time_sta_ui [$end data_required_time]]
          set margin [sta::time_sta_ui [$end margin]]
          if {$side eq "max"} {
            set reference [expr {$required + $margin - $period + $late}]
          } else {
            set reference [expr {$required - $margin + $early}]
          }
          lappend legs [list [expr {$arrival - $reference}] [get_full_name [[[$end path] start_path] pin]] $name]
        }

      # OUTPUT PIN
      # The tile launches from its clock pin's late arrival for setup and early arrival for hold.
      # The top needs the pin by the end's required time less the delay from the pin to the end.
      } else {
        set loaded 0
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
          set others [$net connected_pin_iterator]
          while {[$others has_next]} {
            set other [$others next]
            if {[$other is_load]} {
              set loaded 1
            }
          }
          $others finish
        }
        if {!$loaded} {
          puts "SKIP $copy $name unloaded"
          continue
        }
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 4 -endpoint_path_count 2]
        foreach end $ends {
          if {[$end is_unconstrained] || [$end is_path_delay] || [get_name [$end target_clk]] ne "core_clk"} {
            continue
          }
          set period [get_property [$end target_clk] period]
          set points [get_property $end points]
          if {[get_full_name [get_property [lindex $points 0] pin]] ne "$copy/$name"} {
            continue
          }
          set at_pin [get_property [lindex $points 0] arrival]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set required [expr {[sta::time_sta_ui [$end data_required_time]] - ($arrival - $at_pin)}]
          if {$side eq "max"} {
            set leg [expr {$clock_late + $late + $period - $required}]
          } else {
            set leg [expr {$clock_early + $early - $required}]
          }
          lappend legs [list $leg $name [get_full_name [$end pin]]]
        }
      }

      if {![llength $legs]} {
        puts "UNMEASURED $copy $name no timed path through the pin"
        continue
      }
      set legs [lsort -real -index 0 $legs]
      set worst [lindex $legs [expr {$side eq "max" ? "end" : 0}]]
      puts [format "LEG %s %s %s %s %.2f %s %s" $copy $orient $name $direction [lindex $worst 0] \
        [lindex $worst 1] [lindex $worst 2]]
    }
  }
  puts "DONE copies $found pins $pin_count"
  exit 0
} message]} {
  fail $message
}
