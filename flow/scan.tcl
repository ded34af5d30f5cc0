source flow/common.tcl
source flow/$::env(LEVEL).cfg.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
read_db $build/3_pdn.odb
read_sdc constraints/$level.func.sdc

# LOCATIONS
# A plain wirelength-driven placement gives the flops' positions for stitching. Global
# placement starts again from scratch afterwards.
global_placement -density $place_density -skip_io
write_db $build/4_1_located.odb

# SWAP AND STITCH
puts [exec openroad -python flow/scan.py $build/4_1_located.odb $build/4_scan.odb $reports/scan_chains.txt 2>@1]
