yosys -import

set netlist $::env(ECO_NETLIST)
set json $::env(ECO_JSON)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs $platform/lib/NLDM

# CELLS AND BLOCKS
foreach lib [glob $kit_libs/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] {
  read_liberty -lib -overwrite $lib
}
foreach lib [glob build/lib/asap7sc7p5t_*_SS_nldm_*.lib] {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $kit_libs/fakeram_256x64.lib
read_liberty -lib -overwrite $kit_libs/fakeregfile_64x64.lib
read_liberty -lib -overwrite $::env(TILE_VIEWS)/srm_tile_ss.lib

# FLAT NETLIST
# The units' instances take the database's names, with a slash after the unit.
read_verilog $netlist
hierarchy -check -top srm_top
flatten -separator /
write_json $json
