set build $::env(BUILD)
set views build/srm_tile/abstract
file mkdir $views

# TIMING VIEW OF ONE CORNER
# With both corners loaded, every view gets the slow clock-to-output, which hides hold
# at the top. Each view is therefore written in a session of its own, and common.tcl is
# made to define and read only that corner.
if {[info exists ::env(ABSTRACT_CORNER)]} {
  rename define_corners define_all_corners
  proc define_corners {args} { define_all_corners $::env(ABSTRACT_CORNER) }
  rename read_liberty read_any_liberty
  proc read_liberty {option library_corner file} {
    if {$library_corner eq $::env(ABSTRACT_CORNER)} { read_any_liberty $option $library_corner $file }
  }
  source flow/common.tcl
  set corner $::env(ABSTRACT_CORNER)
  read_db $build/6_place.odb

  # The views are written without driving cells, because the model counts a port's
  # driver into each of its arcs.
  set sdc [open constraints/srm_tile.func.sdc]
  set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $sdc] ""]
  close $sdc
  set model_sdc $views/srm_tile_model.sdc
  set out [open $model_sdc w]
  puts $out $text
  close $out
  read_sdc $model_sdc

  estimate_parasitics -placement
  write_timing_model -library_name srm_tile_$corner -cell_name srm_tile $views/srm_tile_$corner.lib

# LEF AND ONE SESSION A CORNER
} else {
  source flow/common.tcl
  read_db $build/6_place.odb
  write_abstract_lef -bloat_occupied_layers $views/srm_tile.lef
  foreach corner {ss ff} {
    puts [exec env ABSTRACT_CORNER=$corner openroad -threads $::env(THREADS) -exit -no_init flow/abstract.tcl 2>@1]
  }
}
