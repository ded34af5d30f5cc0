source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set eco $::env(BUILD)
set reports $eco/reports
read_db $eco/11_4_spliced.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# RULES AGAINST THE HELD WIRES
# The router applies corner spacing and end-of-line rules only between its own wires, not
# against the held nets' special boxes, so the spliced layout is checked whole. The signal
# nets of each marker go to the next round.
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} { set clock_layers $clock_routing_layers }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
drt::check_drc -output_file $reports/11_check_drc.rpt
set file [open $reports/11_check_drc.rpt]
set text [read $file]
close $file
set markers [llength [regexp -all -inline {violation type:} $text]]
set names {}
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set names $name 1 }
}
set out [open $eco/11_check_nets.txt w]
foreach name [dict keys $names] {
  puts $out $name
}
close $out
puts "ECO check: $markers markers on [dict size $names] nets"
set out [open $eco/11_check_count.txt w]
puts $out $markers
close $out
