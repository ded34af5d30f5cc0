source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set stage 10_final
set views $build/views
if {$level eq "srm_tile"} {
  set stage $::env(TILE_VIEW_STAGE)
  set views $tile_views
}
set routed [expr {$stage eq "10_final"}]
file mkdir $views
read_db $build/$stage.odb

# TIMING VIEW OF ONE CORNER
# With several corners loaded, every view gets the slow clock-to-output, which hides hold
# at the top. Each view is therefore written in a session that reads its corner alone.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)

  # The views are written without driving cells, because the model counts a port's
  # driver into each of its arcs. A sharp edge at the data inputs made a bank read 61 ps
  # faster in the view than in flat timing with the 249 ps edge of a long spine net, so the
  # inputs take the largest edge that the view allows its user.
  set input_slew 80
  set sdc [open constraints/$level.func.sdc]
  set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $sdc] ""]
  close $sdc
  set clock_ports {}
  foreach {all port} [regexp -all -inline -line {create_clock .*\[get_ports (\S+)\]} $text] {
    lappend clock_ports $port
  }
  set model_sdc $views/${level}_model.sdc
  set out [open $model_sdc w]
  puts $out $text
  puts $out "set_input_transition $input_slew \[all_inputs -no_clocks\]"
  close $out

  # The SDC picks its reference register from the extracted arrivals, and OpenSTA times the
  # port loads that it sets only from a later read of the parasitics, so they are read twice.
  set spef $build/10_final_$corner.spef
  if {$routed} { read_spef $spef }
  set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
  read_sdc $model_sdc
  if {$routed} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

  # BUDGET REFERENCE
  # The port budgets count from the register that the SDC picks for core_clk. Its arrivals in
  # this corner go with the view, so that the top's ECO can time its legs against the budgets.
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} { error "the constraints picked [llength $chosen] reference registers for core_clk" }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set out [open $views/${level}_reference_$corner.txt w]
  puts $out [format "REFERENCE %s early %.3f late %.3f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  close $out

  # Each data input carries that edge as its limit, which the top's repair and sign-off keep.
  set lib [open $views/${level}_$corner.lib]
  set text [read $lib]
  close $lib
  set limited 0
  foreach {all name} [regexp -all -inline {pin\("([^"]+)"\) \{\n\s*direction : input;\n} $text] {
    if {$name in $clock_ports} { continue }
    set text [string map [list $all "$all      max_transition : $input_slew;\n"] $text]
    incr limited
  }
  if {!$limited} { error "no data input found in $views/${level}_$corner.lib" }
  set lib [open $views/${level}_$corner.lib w]
  puts -nonewline $lib $text
  close $lib
  puts "VIEW $corner: $limited data inputs limited to $input_slew ps"

  # CLOCK PIN SLEW
  source flow/report.tcl
  set clock_pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins [get_pins [$iterm getName]] }
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "worst clock pin slew at %s: %.1f ps at %s" $corner $worst $worst_pin]
  puts "CLOCK $line"
  set out [open $build/reports/abstract_clock_slew_$corner.rpt w]
  puts $out $line
  close $out

# LEF AND ONE SESSION A CORNER
# The typical view is for sign-off at the top, the others for the top's flow.
} else {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  foreach corner {ss ff tt} {
    puts [exec env CORNERS=$corner VIEW_CORNER=$corner \
      openroad -threads $::env(THREADS) -exit -no_init flow/abstract.tcl 2>@1]
  }

  foreach mode {func shift} {
    file copy -force constraints/$level.$mode.sdc $views/$level.$mode.sdc
  }

  # NETLIST AND PARASITICS
  # Named as the flat timing of the top takes them (TILE_NETLIST, and TILE_SPEF with CORNER
  # in place of the corner's name).
  if {$routed} {
    file copy -force $build/10_final.v $views/$level.v
    foreach corner {ss ff tt} {
      file copy -force $build/10_final_$corner.spef $views/${level}_[string toupper $corner].spef
    }
  }
}
