source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set eco $::env(BUILD)
read_db $eco/11_2_freed.odb
set_thread_count $::env(THREADS)

# PIN ACCESS
# The access points are found once on the ECO's placement and stored, so that the points
# of the kept wires can be added to them before the route.
pin_access
write_db $eco/11_2_pins.odb
