# Usage: [TILE_OUT=build/signoff/srm_tile] [TOP_OUT=build/signoff/srm_top] sta -no_init -exit scripts/flat_timing.tcl
# TILE_NETLIST, TOP_NETLIST, TILE_SPEF and TOP_SPEF (with CORNER in the name) override the sign-off folders.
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
set work [file normalize [setting FLAT_WORK $build_root/checks/flat_timing]]
set tile_out [setting TILE_OUT build/signoff/srm_tile]
set top_out [setting TOP_OUT build/signoff/srm_top]
set tile_netlist [file normalize [setting TILE_NETLIST $tile_out/layout/final.v]]
set top_netlist [file normalize [setting TOP_NETLIST $top_out/layout/final.v]]
set tile_spef [file normalize [setting TILE_SPEF $tile_out/parasitics/CORNER.spef]]
set top_spef [file normalize [setting TOP_SPEF $top_out/parasitics/CORNER.spef]]

set modes {func shift}
set corners {SS FF}
set setup_corners {SS}
set path_count 10

# SESSIONS
# One session a mode and corner, as sign-off times each level, so that the mean clock arrival
# of the port budgets is that of the corner alone. A flat session of about 300,000 cells
# takes about 4 GB and several minutes, so two run at once by default.
if {![info exists ::env(FLAT_MODE)]} {
  if {[catch {
    foreach file [list $tile_netlist $top_netlist] {
      if {![file exists $file]} {
        fail "no netlist $file"
      }
    }
    foreach corner $corners {
      foreach pattern [list $tile_spef $top_spef] {
        set spef [string map [list CORNER $corner] $pattern]
        if {![file exists $spef]} {
          fail "no parasitics $spef"
        }
      }
    }
    file mkdir $work
    mend_clock_gates $corners $work

    set sessions {}
    foreach mode $modes {
      foreach corner $corners {
        set command [list env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_WORK=$work \
          TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist TILE_SPEF=$tile_spef TOP_SPEF=$top_spef \
          sta -no_init -exit $root/scripts/flat_timing.tcl]
        lappend sessions $work/$mode.$corner.log $command
      }
    }
    set started [clock seconds]
    set codes [run_sessions $sessions [setting FLAT_JOBS 2]]
    puts "FLAT [llength $modes] modes x [llength $corners] corners in [expr {[clock seconds] - $started}] s, logs in $work"

    # RESULTS
    set misses {}
    set rows {}
    foreach mode $modes {
      foreach corner $corners {
        set log $work/$mode.$corner.log
        foreach fault [lrange [log_faults $log] 0 9] {
          lappend misses "$mode $corner: $fault"
        }
        if {![file exists $log]} {
          continue
        }
        set file [open $log]
        set text [read $file]
        close $file
        set code [dict get $codes $log]
        if {$code != 0} {
          set message "$mode $corner: session exited with $code"
          if {[regexp -line {^FAIL (.*)$} $text -> reason]} {
            append message " ($reason)"
          }
          lappend misses $message
        }
        set pattern {^RESULT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) unannotated (\d+) tiles (\d+)$}
        if {![regexp -line $pattern $text -> - - setup_wns setup_tns hold_wns hold_tns unannotated tiles]} {
          lappend misses "$mode $corner: no result line in $log"
          continue
        }
        lappend rows [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $tiles]
        if {$corner in $setup_corners && (![string is double $setup_wns] || $setup_wns < 0)} {
          lappend misses "$mode $corner: setup WNS $setup_wns ps"
        }
        if {![string is double $hold_wns] || $hold_wns < 0} {
          lappend misses "$mode $corner: worst hold $hold_wns ps"
        }
        if {$unannotated > 0} {
          lappend misses "$mode $corner: $unannotated loaded nets without parasitics"
        }
        set paths($mode,$corner) [regexp -all -line -inline {^(?:REFERENCE|CROSS|INPUT|OUTPUT|INSIDE) .*$} $text]
      }
    }

    puts [format "\n%-6s %-6s %12s %14s %12s %14s %12s %6s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated tiles]
    foreach row $rows {
      puts [format "%-6s %-6s %12s %14s %12s %14s %12s %6s" {*}$row]
    }
    puts "Slack in ps. Setup is judged at [join $setup_corners ", "], hold at [join $corners ", "]."
    foreach mode $modes {
      foreach corner $corners {
        if {[info exists paths($mode,$corner)] && [llength $paths($mode,$corner)]} {
          puts "\nPort reference, worst paths across a tile boundary and at the ports, and worst hold inside a tile, $mode $corner:"
          puts [join $paths($mode,$corner) \n]
        }
      }
    }
    puts ""
    foreach miss $misses {
      puts "MISS $miss"
    }
    if {[llength $misses]} {
      puts "FAIL flat timing: [llength $misses] misses"
      exit 1
    }
    puts "PASS flat timing"
    exit 0
  } message]} {
    fail $message
  }
}

# ONE MODE AND CORNER
if {[catch {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  read_corner_libraries $corner $work
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design srm_top
  set tiles [get_cells -filter "ref_name == srm_tile" *]
  if {![llength $tiles]} {
    fail "no srm_tile instance in $top_netlist"
  }

  # A netlist from a layout holds names with slashes, so its parasitics give '|' as the
  # divider and are read with the timer's own '/'.
  proc read_flat_parasitics {} {
    global corner tiles tile_spef top_spef
    read_parasitics [string map [list CORNER $corner] $top_spef]
    foreach tile $tiles {
      read_parasitics [string map [list CORNER $corner] $tile_spef] [get_full_name $tile]
    }
  }
  read_flat_parasitics

  # CONSTRAINTS
  # The port budgets count from the mean clock arrival of the top's own registers, as in the
  # top's sign-off run, where each tile is a macro. The constraints would take the mean over
  # every register of the flat design, so the tiles' clock inputs are disabled while they
  # pick their reference register.
  set ::clock_tree_built 1
  set tile_clock_loads {}
  foreach tile $tiles {
    set net [get_nets -quiet [get_full_name $tile]/core_clk]
    if {$net eq ""} {
      fail "no core_clk net inside [get_full_name $tile]"
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend tile_clock_loads $pin
      }
    }
  }
  set_disable_timing $tile_clock_loads
  if {[catch {source constraints/srm_top.$mode.sdc} message]} {
    fail "constraints/srm_top.$mode.sdc: $message"
  }
  set top_mean [mean_clock_arrival core_clk]
  unset_disable_timing $tile_clock_loads

  # The tiles' nets went untimed while their clock was off, and a net first timed after the
  # second read of the parasitics below gets its wire capacitance twice. The whole design is
  # therefore timed once here.
  sta::worst_slack_cmd max

  # Every port delay must have its reference register in the top.
  set written $work/$mode.$corner.sdc
  write_sdc -digits 4 $written
  set file [open $written]
  set port_delays [regexp -all -line -inline {^set_(?:input|output)_delay .*$} [read $file]]
  close $file
  if {![llength $port_delays]} {
    fail "no port delay in $written"
  }
  set references {}
  foreach line $port_delays {
    if {![regexp -- {-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      fail "port delay without a reference register in $written: $line"
    }
    dict set references $clock $pin 1
  }
  set tile_names [lmap tile $tiles { get_full_name $tile }]
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      if {[lindex [split $pin /] 0] in $tile_names} {
        fail "$clock port delays count from $pin, a tile register"
      }
      puts [format "REFERENCE %-8s %s" $clock $pin]
    }
  }
  puts [format "REFERENCE core_clk mean of the top's registers %.1f ps" $top_mean]

  # The top's constraints hold no memory, so the tiles' 10% derate of the memories' one
  # (typical) view is applied here as the tile's constraints apply it.
  set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories

  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The timer keeps each net's reduced model from the arrivals that the constraints asked for,
  # so the parasitics are read again after the loads are set.
  read_flat_parasitics
  set unannotated [unannotated_loaded]
  foreach name [lrange $unannotated 0 19] {
    puts "UNANNOTATED $name"
  }

  # SLACK
  proc figure {command} {
    sta::redirect_string_begin
    {*}$command
    set text [sta::redirect_string_end]
    if {![regexp {^(?:worst slack|tns) (?:max|min) (\S+)\s*$} $text -> value]} {
      fail "unparsed '$command': $text"
    }
    return $value
  }
  set setup_wns [figure {report_worst_slack -max -digits 1}]
  set setup_tns [figure {report_tns -max -digits 1}]
  set hold_wns [figure {report_worst_slack -min -digits 1}]
  set hold_tns [figure {report_tns -min -digits 1}]

  # PATHS ACROSS TILE BOUNDARIES
  proc path_line {label end} {
    set start [get_full_name [[[$end path] start_path] pin]]
    format "%-6s %-5s %9s  %s -> %s" $label [string map {max setup min hold} [$end min_max]] \
      [sta::format_time [$end slack] 1] $start [get_full_name [$end pin]]
  }

  set tile_pins [get_pins -of_objects $tiles]
  set checks {min}
  if {$corner in $setup_corners} {
    set checks {max min}
  }
  foreach check $checks {
    set ends [find_timing_paths -path_delay $check -through $tile_pins -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      puts [path_line CROSS $end]
    }
  }

  # PORT PATHS
  foreach check $checks {
    foreach {label ports} [list INPUT [list -from [all_inputs]] OUTPUT [list -to [all_outputs]]] {
      set ends [find_timing_paths -path_delay $check {*}$ports -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {[llength $ends]} {
        puts [path_line $label [lindex $ends 0]]
      }
    }
  }

  # HOLD INSIDE A TILE
  # For comparison with the tile's own sign-off: the worst hold path whose every pin lies in
  # one tile, among the worst of each path group.
  set inside ""
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set names [lmap pin [[$end path] pins] { get_full_name $pin }]
    if {![regexp {^(u_tile_\d+)/} [lindex $names 0] -> tile]} {
      continue
    }
    if {[llength [lsearch -all -not -glob $names $tile/*]] == 0} {
      set inside $end
      break
    }
  }
  if {$inside ne ""} {
    puts [path_line INSIDE $inside]
  } else {
    puts "INSIDE hold  none among the 500 worst paths of each group"
  }

  puts "RESULT $mode $corner setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns unannotated [llength $unannotated] tiles [llength $tiles]"
  exit 0
} message]} {
  fail $message
}
