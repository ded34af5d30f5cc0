source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/report.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/9_route.odb

# SWAPS ON THE ROUTED DATABASE
# Extraction drops the router's patches (its minimum-area and corner fixes) from the wires,
# so the swaps chosen below are applied in a session of their own to the database as routed.
proc apply_swaps {swap_file} {
  set block [ord::get_db_block]
  set file [open $swap_file]
  foreach {name master} [read $file] {
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} { error "ECO no instance $name or master $master" }
    $inst swapMaster $new_master
  }
  close $file
}
if {[info exists ::env(ECO_SWAPS)]} {
  apply_swaps $::env(ECO_SWAPS)
  check_placement -verbose
  write_db $build/9_eco.odb
  exit
}

set routed_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# NETS NAMED AFTER INSTANCES
# As in the final stage, a clock net that shares its buffer's name loses its parasitics in
# the SPEF reader. This left the top's trunk without wire load here, and its swaps were
# chosen on a setup slack 17 ps better than the final stage's. The names change only in
# this session, and the final stage renames the nets of the written database.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  $net rename ${name}_net
}

proc write_swaps {swap_file} {
  set file [open $swap_file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $::routed_masters [$inst getName]]} {
      puts $file "[list [$inst getName]] $master"
    }
  }
  close $file
}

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
# The last misses after routing are mended without touching a wire. A cell takes its twin
# in another threshold voltage, which has the same outline and pins and differs only in its
# implant layers, so the routing and the extracted parasitics stay valid. A path's points
# begin at its launching register, so clock buffers are never taken. Each round times the
# design again and takes the paths that still fail.
proc twin {cell vt} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell all stem old]} { return "" }
  if {$old eq $vt} { return "" }
  set lib_cells [get_lib_cells -quiet */${stem}$vt]
  if {![llength $lib_cells]} { return "" }
  lindex $lib_cells 0
}

proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} { continue }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell]} { continue }
      dict set cells [get_full_name $inst] $cell
    }
  }
  return $cells
}

proc setup_wns {} {
  ps [sta::worst_slack_scene [sta::find_scene ss] max]
}

proc hold_wns {} {
  set worst {}
  foreach scene $::corners {
    lappend worst [ps [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  tcl::mathfunc::min {*}$worst
}

# REGISTER WINDOW
# Sign-off holds the registers on port paths, and the project's clock report every register,
# to 5% of the clock's period around the clock's mean arrival at every corner. A register's
# arrival there is the midpoint of its early and late rising edge at the corner, and the mean
# is the one that the SDC's at_mean_arrival takes. A register outside the window less
# window_margin_ps moves by its nearest clock buffer that has a slower twin (an early
# register) or a faster one (a late register). Above a clock gate a buffer is taken only on a
# net of one sink, so that no other branch moves with it. This runs before the data swaps, so
# that they time the clock that stays. On the rebuilt top of aef7c3b, the registers behind the
# collector's output gate and some crossbar response gates were up to 17 ps under the window
# at SS, three output registers 0.9 ps under sign-off's.
set window_pct 5.0
set window_margin_ps 2.0
proc rise_arrival {pin scene clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  set pattern "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) "
  if {![regexp -line $pattern $text -> early late]} {
    error "ECO unparsed arrival of [get_full_name $pin] at $scene: $text"
  }
  expr {($early + $late) / 2.0}
}
proc window_buffer {pin later} {
  set above_gate 0
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} { return "" }
    if {$above_gate && [llength [get_pins -of_objects $net -filter "direction == input"]] > 1} { return "" }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      set above_gate 1
      set pin [get_pins [get_full_name $inst]/CLK]
      continue
    }
    if {![regexp {_(SL|L|R)$} $cell -> vt]} { return "" }
    set next [dict get [expr {$later ? {SL L L R R {}} : {R L L SL SL {}}}] $vt]
    if {$next ne ""} {
      set lib_cell [twin $cell $next]
      if {$lib_cell ne ""} { return [list [get_full_name $inst] $lib_cell] }
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return ""
}
set window_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || ![string match *_ASAP7_75t_* $cell]} { continue }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { continue }
  lappend window_pins [list $pin [get_name $clocks]]
}
if {![llength $window_pins]} { error "ECO no register clock pin" }
set window_swaps {}
for {set round 1} {$round <= 6} {incr round} {
  set swaps {}
  set outside 0
  set worst 0.0
  foreach scene $corners {
    set means {}
    set halves {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      dict set means $name [mean_clock_arrival $name $scene]
      dict set halves $name [expr {[get_property $clock period] * $window_pct / 100.0 - $window_margin_ps}]
    }
    foreach entry $window_pins {
      lassign $entry pin clock
      set offset [expr {[rise_arrival $pin $scene $clock] - [dict get $means $clock]}]
      set over [expr {abs($offset) - [dict get $halves $clock]}]
      if {$over <= 0} { continue }
      incr outside
      if {$over > $worst} { set worst $over }
      set choice [window_buffer $pin [expr {$offset < 0}]]
      if {$choice ne ""} { dict set swaps {*}$choice }
    }
  }
  puts [format "ECO window round %d: %d register pins outside, worst by %.1f ps, %d clock buffers to swap" \
    $round $outside $worst [dict size $swaps]]
  if {![dict size $swaps]} { break }
  dict for {name lib_cell} $swaps {
    replace_cell [get_cells $name] $lib_cell
    dict set window_swaps $name $lib_cell
  }
}
puts [format "ECO window: %d register clock pins, %d clock buffers swapped" \
  [llength $window_pins] [dict size $window_swaps]]

# SETUP
# Cells on failing paths at SS take their SLVT twin.
proc setup_rounds {label} {
  set count 0
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 \
      -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} { break }
    set swaps {}
    dict for {name cell} [path_cells $paths] {
      set faster [twin $cell SL]
      if {$faster ne ""} { dict set swaps $name $faster }
    }
    if {![dict size $swaps]} { break }
    dict for {name lib_cell} $swaps {
      replace_cell [get_cells $name] $lib_cell
    }
    incr count [dict size $swaps]
    puts [format "ECO %s round %d: %d failing endpoints, %d cells to SLVT, setup WNS %s ps" \
      $label $round [llength $paths] [dict size $swaps] [setup_wns]]
  }
  return $count
}
set setup_swaps [setup_rounds setup]

# PORT BUDGETS
# The top times the tile copies by their Liberty views, which give each output the tile's
# real clock-to-output and each input its real setup. Where the tile is faster than its
# share, the top's own timing lets a leg run past the budget that sign-off holds it to
# (one response source bit was 6.9 ps over with 53 ps of slack). For the rounds below,
# the copies' arcs at SS are set to what the budgets leave the tile: an output appears at
# the reference register's late arrival plus the cycle less its budget, and an input must
# arrive by its budget after that register's clock. The cells of paths that then fail
# take their SLVT twins, with a margin of budget_margin_ps, and the real arcs come back.
# The reference comes from the view's own session, which can pick another register near the
# mean than the budget check does (0.6 ps later on the tile of 2007fae); the margin covers it.
set budget_swaps 0
if {$level eq "srm_top"} {
  set budget_margin_ps 5.0
  set file [open $tile_views/srm_tile_reference_ss.txt]
  set text [read $file]
  close $file
  if {![regexp {^REFERENCE \S+ early \S+ late (\S+)} $text -> reference_late]} {
    error "ECO unparsed reference in $tile_views/srm_tile_reference_ss.txt"
  }
  set file [open constraints/$level.func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -setup (\S+) } $text -> uncertainty] ||
      ![regexp -line {^set_timing_derate -late (\S+) -cell_delay$} $text -> derate]} {
    error "ECO no setup uncertainty or late cell derate in constraints/$level.func.sdc"
  }
  set period [get_property [get_clocks core_clk] period]

  # The widest window of the entries that match a pin, as sign-off reads them.
  set script {
import sys
sys.path.insert(0, "scripts")
from tile_pins import port_entries
for entry in port_entries(sys.argv[1]):
    print("PORT", entry["name"], entry.get("input_ns", ["-", "-"])[1], entry.get("output_ns", ["-", "-"])[1])
}
  set budgets {}
  foreach line [split [string trim [exec python3 -c $script signoff/srm_tile.toml]] \n] {
    if {![regexp {^PORT (\S+) (\S+) (\S+)$} $line -> pattern in_max out_max]} {
      error "ECO unparsed budget line '$line'"
    }
    lappend budgets [list [string map {[ \\[ ] \\]} $pattern] $in_max $out_max]
  }
  proc budget_max {budgets name index} {
    set bound ""
    foreach entry $budgets {
      set value [lindex $entry $index]
      if {$value eq "-" || ![string match [lindex $entry 0] $name]} { continue }
      if {$bound eq "" || $value > $bound} { set bound $value }
    }
    return $bound
  }

  set assigned 0
  foreach copy [get_cells -filter "ref_name == srm_tile" *] {
    set copy [get_full_name $copy]
    foreach pin [get_pins $copy/*] {
      set name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [get_property $pin is_register_clock]} { continue }
      set budget [budget_max $budgets $name [expr {$direction eq "input" ? 1 : 2}]]
      if {$budget eq ""} { continue }
      set budget [expr {1000 * $budget}]
      # Supply pins, which the view lists as inputs, and pins of the ring clock have no arc.
      if {[catch {get_timing_edges -from $copy/core_clk -to $copy/$name} edges] || ![llength $edges]} { continue }
      if {$direction eq "output"} {
        set delay [expr {($reference_late + $period - $budget - $uncertainty + $budget_margin_ps) / $derate}]
        set_assigned_delay -cell -scene ss -max -from $copy/core_clk -to $copy/$name $delay
      } else {
        set check [expr {$period - $uncertainty - $reference_late - $budget + $budget_margin_ps}]
        set_assigned_check -setup -scene ss -max -from $copy/core_clk -to $copy/$name $check
      }
      incr assigned
    }
  }
  if {!$assigned} { error "ECO no tile arc took a budget" }
  puts [format "ECO budgets: %d tile arcs at SS set from the budgets, reference late arrival %.1f ps, setup WNS %s ps" \
    $assigned $reference_late [setup_wns]]
  set budget_swaps [setup_rounds budgets]
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 20 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "ECO budget miss left: %s, %.1f ps" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  sta::remove_delay_slew_annotations
  puts [format "ECO %d cells to SLVT for the port budgets, setup WNS %s ps with the real arcs" $budget_swaps [setup_wns]]
}

# HOLD
# Cells on failing hold paths take their RVT twin, the slowest, where their own setup slack
# at SS keeps the margin below. The capturing register is left as it is, because its hold
# requirement grows with its threshold voltage.
set hold_margin_ps 30.0
# Paths under hold_target_ps at SS or FF are taken. The session does not load TT, where
# sign-off holds hold too, and on the rebuilt top of aef7c3b one scan path read +0.6 ps at SS,
# +0.08 ps at FF and -0.25 ps at TT, so the top keeps 2 ps at SS and FF. The tile's sign-off
# reads its worst hold at TT between those at SS and FF, and the tile keeps 0.
set hold_target_ps [expr {$level eq "srm_top" ? 2.0 : 0.0}]
set hold_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  # A search ends the paths of the search before it, so each scene's paths are read at once.
  set count 0
  set endpoints {}
  set cells {}
  foreach scene $corners {
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target_ps \
      -group_path_count 200 -endpoint_path_count 1]
    incr count [llength $paths]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      if {![get_property $endpoint is_port]} {
        lappend endpoints [get_full_name [get_cells -of_objects $endpoint]]
      }
    }
    set cells [dict merge $cells [path_cells $paths]]
  }
  if {!$count} { break }
  set swaps {}
  dict for {name cell} $cells {
    if {[lsearch -exact $endpoints $name] >= 0} { continue }
    set slower [twin $cell R]
    if {$slower eq ""} { continue }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set slack [get_property [lindex $outputs 0] slack_max]
    if {[string is double -strict $slack] && $slack > $hold_margin_ps} { dict set swaps $name $slower }
  }
  if {![dict size $swaps]} { break }
  dict for {name lib_cell} $swaps {
    replace_cell [get_cells $name] $lib_cell
  }
  incr hold_swaps [dict size $swaps]
  puts [format "ECO hold round %d: %d paths under %.1f ps, %d cells to RVT, hold WNS %s ps, setup WNS %s ps" \
    $round $count $hold_target_ps [dict size $swaps] [hold_wns] [setup_wns]]
}

# SLEW
# The driver of a net whose pins see more than their slew limit takes its SLVT twin.
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swaps {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set faster [twin [get_property $inst ref_name] SL]
      if {$faster ne "" && ![string match ICG* [get_property $inst ref_name]]} {
        dict set swaps [get_full_name $inst] $faster
      }
    }
  }
  if {![dict size $swaps]} { break }
  dict for {name lib_cell} $swaps {
    replace_cell [get_cells $name] $lib_cell
  }
  incr slew_swaps [dict size $swaps]
  puts [format "ECO slew round %d: %d drivers to SLVT, %d slew misses left" \
    $round [dict size $swaps] [sta::max_slew_violation_count]]
}

# CLOCK PIN SLEW
# Sign-off holds register and gate clock pins to 60 ps at TT, a corner that this session does
# not load. FF reads about 4% under TT on these trees, so the clock buffer that drives a clock
# pin over 55 ps at FF takes its SLVT twin. Two port registers of the routed tile were at
# 63.5 and 62.1 ps at TT.
set clock_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_pins [get_pins [$inst getName]/CLK] }
}
set swaps {}
foreach pin $clock_pins {
  if {[pin_slew $pin ff] <= 55.0} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { continue }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set faster [twin [get_property $inst ref_name] SL]
    if {$faster ne "" && ![string match ICG* [get_property $inst ref_name]] &&
        ![dict exists $window_swaps [get_full_name $inst]]} {
      dict set swaps [get_full_name $inst] $faster
    }
  }
}
dict for {name lib_cell} $swaps {
  replace_cell [get_cells $name] $lib_cell
}
set clock_swaps [dict size $swaps]
puts "ECO $setup_swaps cells to SLVT for setup, $budget_swaps for the port budgets, [dict size $window_swaps] clock buffers for the register window, $hold_swaps to RVT for hold, $slew_swaps to SLVT for slew, $clock_swaps clock buffers to SLVT for clock pin slew"

# A swap must not move a cell. It is checked here, since the router does not run again.
check_placement -verbose
set swap_file $build/9_eco_swaps.txt
write_swaps $swap_file
puts [exec env ECO_SWAPS=$swap_file openroad -threads $::env(THREADS) -exit -no_init flow/eco.tcl 2>@1]
report_stage 9_eco
