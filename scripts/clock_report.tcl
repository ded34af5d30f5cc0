# Usage: LEVEL=srm_tile [OUT=build/signoff/srm_tile] openroad -no_init -exit scripts/clock_report.tcl
# ODB and SPEF (with CORNER in the name) override the sign-off folder, and TILE_VIEWS holds the
# tile's Liberty for the top. PARASITICS=estimate times a database without extraction (a clock
# tree stage, for example); its figures are marked and never sign anything off.
# A placed database, whose clock is not yet a tree, fails it on every clock pin at TT:
#   LEVEL=srm_tile ODB=build/srm_tile/6_place.odb PARASITICS=estimate openroad -no_init -exit scripts/clock_report.tcl
set root [file normalize [file dirname [info script]]/..]
source $root/scripts/sta_sessions.tcl
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL srm_tile]
set build_root [setting BUILD_ROOT build]
set out [setting OUT build/signoff/$level]
set odb [file normalize [setting ODB $out/layout/final.odb]]
set spef [setting SPEF $out/parasitics/CORNER.spef]
set estimate [expr {[setting PARASITICS extracted] eq "estimate"}]
if {!$estimate} {
  set spef [file normalize $spef]
}
set tile_views [file normalize [setting TILE_VIEWS $build_root/srm_tile/abstract]]
set work [file normalize [setting CLOCK_WORK $build_root/checks/clock_report/$level]]

set modes {func shift}
set corners {SS TT FF}

# LIMITS
# Sign-off holds ASAP7 clock pins to 60 ps at the typical corner. A clock-path max transition
# in a mode's constraints binds every pin of the tree at every corner.
set typical_clock_pin_slew 60.0

# Every register clock pin lies within 5% of its clock's period of the clock's mean arrival at
# every corner, the window that sign-off holds port registers to.
set register_window {func {core_clk 53.3 ring_clk 200.0} shift {core_clk 500.0 ring_clk 500.0}}

proc clock_path_limit {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set limit ""
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {set_max_transition(?:\s+-\S+)*\s+([\d.]+)\s} "$line " -> value]} {
      fail "unparsed clock-path max transition in $sdc: $line"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# SESSIONS
if {![info exists ::env(CLOCK_MODE)]} {
  if {[catch {
    if {$level ni {srm_tile srm_top}} {
      fail "LEVEL must be srm_tile or srm_top"
    }
    if {![file exists $odb]} {
      fail "no database $odb"
    }
    foreach corner $corners {
      set file [string map [list CORNER $corner] $spef]
      if {!$estimate && ![file exists $file]} {
        fail "no parasitics $file"
      }
      if {$level eq "srm_top" && ![file exists $tile_views/srm_tile_[string tolower $corner].lib]} {
        fail "no tile view $tile_views/srm_tile_[string tolower $corner].lib"
      }
    }
    foreach mode $modes {
      if {![file exists constraints/$level.$mode.sdc]} {
        fail "no constraints constraints/$level.$mode.sdc"
      }
    }
    file mkdir $work
    mend_clock_gates $corners $work

    set sessions {}
    foreach mode $modes {
      foreach corner $corners {
        set command [list env LEVEL=$level CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_WORK=$work \
          ODB=$odb SPEF=$spef TILE_VIEWS=$tile_views PARASITICS=[expr {$estimate ? "estimate" : "extracted"}] \
          openroad -no_init -no_splash -threads 1 -exit $root/scripts/clock_report.tcl]
        lappend sessions $work/$mode.$corner.log $command
      }
    }
    set codes [run_sessions $sessions [setting CLOCK_JOBS 3]]

    # RESULTS
    set misses {}
    set clock_rows {}
    set slew_rows {}
    set macro_pins {}
    set worst_typical 0.0
    set worst_skew 0.0
    foreach mode $modes {
      set limit [clock_path_limit constraints/$level.$mode.sdc]
      if {$limit eq ""} {
        puts "NOTE constraints/$level.$mode.sdc sets no clock-path max transition"
      }
      foreach corner $corners {
        set log $work/$mode.$corner.log
        set code [dict get $codes $log]
        if {$code != 0} {
          lappend misses "$mode $corner: session exited with $code, see $log"
        }
        foreach fault [lrange [log_faults $log] 0 9] {
          lappend misses "$mode $corner: $fault"
        }
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp -line {^DONE$} $text]} {
          regexp -line {^FAIL (.*)$} $text -> reason
          lappend misses "$mode $corner: the session did not finish ([expr {[info exists reason] ? $reason : "no reason given"}]), see $log"
          unset -nocomplain reason
          continue
        }

        set pattern {^CLOCK (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+) macros (\d+) macro_min (\S+) macro_max (\S+)$}
        set found 0
        foreach {- clock registers min mean max skew macros macro_min macro_max} [regexp -all -line -inline $pattern $text] {
          incr found
          lappend clock_rows [list $mode $corner $clock $registers $min $mean $max $skew $macros $macro_min $macro_max]
          if {$registers == 0} {
            lappend misses "$mode $corner: $clock reaches no register"
            continue
          }
          if {$skew > $worst_skew} {
            set worst_skew $skew
          }
          if {![dict exists $register_window $mode $clock]} {
            lappend misses "$mode $corner: no register window for $clock"
          } else {
            set window [dict get $register_window $mode $clock]
            if {$max - $mean > $window || $mean - $min > $window} {
              lappend misses [format "%s %s: %s register clock pins from %.1f to %.1f ps around a mean of %.1f ps, outside %.1f ps of it" \
                $mode $corner $clock $min $max $mean $window]
            }
          }
        }
        if {!$found} {
          lappend misses "$mode $corner: no clock line in $log"
        }

        if {![regexp -line {^SLEW pins (\d+) clock_pins (\d+)$} $text -> pins clock_pins]} {
          lappend misses "$mode $corner: no slew line in $log"
          continue
        }
        set listed [regexp -all -line -inline {^PIN (\S+) (\S+) (tree|gate|register|macro)$} $text]
        if {[llength $listed] != 4 * $pins || $pins == 0} {
          lappend misses "$mode $corner: [expr {[llength $listed] / 4}] pin lines against $pins tree pins"
        }
        set pin_bound $limit
        if {$corner eq "TT" && ($pin_bound eq "" || $typical_clock_pin_slew < $pin_bound)} {
          set pin_bound $typical_clock_pin_slew
        }
        set over 0
        set worst 0.0
        set worst_pin -
        set worst_clock_pin 0.0
        foreach {- pin value kind} $listed {
          if {$value > $worst} {
            set worst $value
            set worst_pin $pin
          }
          set bound [expr {$kind eq "tree" ? $limit : $pin_bound}]
          if {$kind ne "tree" && $value > $worst_clock_pin} {
            set worst_clock_pin $value
          }
          if {$bound ne "" && $value > $bound} {
            incr over
            if {$over <= 10} {
              lappend misses "$mode $corner: clock slew $value ps at $kind pin $pin, over $bound ps"
            }
          }
        }
        if {$over > 10} {
          lappend misses "$mode $corner: [expr {$over - 10}] more clock tree pins over their limit"
        }
        if {$corner eq "TT" && $worst_clock_pin > $worst_typical} {
          set worst_typical $worst_clock_pin
        }
        lappend slew_rows [list $mode $corner $pins $clock_pins $worst $worst_clock_pin \
          [expr {$limit eq "" ? "-" : $limit}] [expr {$pin_bound eq "" ? "-" : $pin_bound}] $over $worst_pin]
        foreach {- pin value} [regexp -all -line -inline {^MACRO (\S+) slew (\S+) latency \S+$} $text] {
          dict set macro_pins $pin $mode,$corner [format "%.1f" $value]
        }
        foreach {- pin} [regexp -all -line -inline {^DATA (\S+)$} $text] {
          lappend misses "$mode $corner: the clock reaches the data pin $pin"
        }
      }
    }

    # TABLES
    set source [expr {$estimate ? "estimated parasitics, not for sign-off" : "extracted parasitics"}]
    puts "\nInsertion delay at register clock pins, $level, $source (ps)"
    set format "%-6s %-6s %-9s %9s %8s %8s %8s %8s %7s %9s %9s"
    puts [format $format mode corner clock registers min mean max skew macros macro_min macro_max]
    foreach row $clock_rows {
      puts [format $format {*}$row]
    }
    puts "\nClock tree slew, $level (ps)"
    set format "%-6s %-6s %7s %11s %8s %16s %11s %11s %6s  %s"
    puts [format $format mode corner pins "clock pins" worst "worst clock pin" "tree limit" "pin limit" over "worst pin"]
    foreach row $slew_rows {
      puts [format $format {*}$row]
    }
    puts "\nMacro clock pin slew, $level (ps)"
    set columns {}
    foreach mode $modes {
      foreach corner $corners {
        lappend columns $mode,$corner
      }
    }
    puts [format "%-44s %s" pin [join [lmap column $columns { format %10s $column }] ""]]
    dict for {pin values} $macro_pins {
      set cells [lmap column $columns { format %10s [expr {[dict exists $values $column] ? [dict get $values $column] : "-"}] }]
      puts [format "%-44s %s" $pin [join $cells ""]]
    }
    puts ""
    foreach miss $misses {
      puts "MISS $level $miss"
    }
    set figures [format "worst clock-pin slew at TT %.1f ps, largest register skew %.1f ps" $worst_typical $worst_skew]
    if {[llength $slew_rows] < [llength $modes] * [llength $corners]} {
      set figures "[llength $slew_rows] of [expr {[llength $modes] * [llength $corners]}] sessions measured"
    }
    if {$estimate} {
      append figures " (estimated parasitics)"
    }
    if {[llength $misses]} {
      puts "FAIL clock report $level: [llength $misses] misses, $figures"
      exit 1
    }
    puts "PASS clock report $level: $figures"
    exit 0
  } message]} {
    fail $message
  }
}

# ONE MODE AND CORNER
if {[catch {
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set views {}
  if {$level eq "srm_top"} {
    set views [list $tile_views/srm_tile_[string tolower $corner].lib]
  }
  read_corner_libraries $corner $work $views
  read_db $odb

  set ::clock_tree_built 1
  if {[catch {source constraints/$level.$mode.sdc} message]} {
    fail "constraints/$level.$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # PARASITICS
  # The layout's names hold slashes, so the timer reads its parasitics with their own divider.
  if {$estimate} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    set file [string map [list CORNER $corner] $spef]
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_parasitics $file
    sta::set_path_divider /
    set unannotated [unannotated_loaded]
    if {[llength $unannotated]} {
      fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
    }
  }

  # CLOCK NETWORK
  # Each clock is followed from its port through buffers, inverters and gates to the clock
  # pins of registers and macros. A clock gate is told apart by its master, and its CLK is
  # held to the clock-pin limit too.
  proc is_register_clock {pin} {
    expr {[get_property $pin is_register_clock] == 1}
  }

  proc is_clock_gate {inst} {
    string match ICG* [[[sta::sta_to_db_inst $inst] getMaster] getName]
  }

  set tree_pins {}
  set sinks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set drivers [list $source]
      while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        dict set tree_pins $driver tree
        set net [$driver net]
        if {[$driver is_top_level_port]} {
          set net [[$driver term] net]
        }
        if {$net eq "NULL"} {
          continue
        }
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          if {$pin eq $driver || ![$pin is_load] || ![$pin is_leaf]} {
            continue
          }
          if {[$pin is_top_level_port]} {
            dict set tree_pins $pin tree
            continue
          }
          set inst [$pin instance]
          set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
          if {$macro} {
            dict set tree_pins $pin macro
            dict set sinks $pin [list $name 1]
            continue
          }
          if {[is_register_clock $pin] && ![is_clock_gate $inst]} {
            dict set tree_pins $pin register
            dict set sinks $pin [list $name 0]
            continue
          }
          set kind tree
          if {[is_clock_gate $inst] && [get_property $pin lib_pin_name] eq "CLK"} {
            set kind gate
          }
          dict set tree_pins $pin $kind
          set outputs {}
          set sequential 0
          set inst_pins [$inst pin_iterator]
          while {[$inst_pins has_next]} {
            set other [$inst_pins next]
            if {[$other is_driver]} {
              lappend outputs $other
            }
            if {[is_register_clock $other] && ![is_clock_gate $inst]} {
              set sequential 1
            }
          }
          $inst_pins finish
          if {$sequential} {
            puts "DATA [get_full_name $pin]"
          } else {
            lappend drivers {*}$outputs
          }
        }
        $pins finish
      }
    }
  }

  # ARRIVALS
  # A pin's arrival is taken midway between its early and late rising edge.
  proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set register_times {}
    set macro_times {}
    dict for {pin entry} $sinks {
      lassign $entry sink_clock macro
      if {$sink_clock ne $name} {
        continue
      }
      set time [latency $pin]
      if {$macro} {
        lappend macro_times $time
        puts [format "MACRO %s slew %.1f latency %.1f" [get_full_name $pin] [get_property $pin slew_max] $time]
      } else {
        lappend register_times $time
      }
    }
    set macro_range {- -}
    if {[llength $macro_times]} {
      set macro_range [lmap value [list [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] {
        format %.1f $value
      }]
    }
    if {![llength $register_times]} {
      puts "CLOCK $name registers 0 min - mean - max - skew - macros [llength $macro_times] macro_min [lindex $macro_range 0] macro_max [lindex $macro_range 1]"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set low [tcl::mathfunc::min {*}$register_times]
    set high [tcl::mathfunc::max {*}$register_times]
    puts [format "CLOCK %s registers %d min %.1f mean %.1f max %.1f skew %.1f macros %d macro_min %s macro_max %s" \
      $name [llength $register_times] $low $mean $high [expr {$high - $low}] \
      [llength $macro_times] {*}$macro_range]
  }

  # SLEW
  set clock_pins 0
  dict for {pin kind} $tree_pins {
    if {$kind ne "tree"} {
      incr clock_pins
    }
    puts [format "PIN %s %.1f %s" [get_full_name $pin] [get_property $pin slew_max] $kind]
  }
  puts [format "SLEW pins %d clock_pins %d" [dict size $tree_pins] $clock_pins]
  puts DONE
  exit 0
} message]} {
  fail $message
}
