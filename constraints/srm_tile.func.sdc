# CLOCK
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit has only a typical view of its memories, so their cells are derated by
# 10% instead of 5% to stand in for the missing slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# MODE
# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The clock port is left undriven, because the tile's timing views would
# otherwise count the driver's delay into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SPINE PORTS
# Every port is registered just inside the tile. The top takes 693 ps of the
# cycle for its leg and the tile keeps 373 ps, which holds for all eight
# placements and both orientations.
set top_share 693

set spine_inputs [get_ports {core_rst_n \
  disp_valid disp_data[*] \
  req_credit rsp_valid rsp_data[*] \
  bank_rd_valid bank_rd_data[*] bank_wr_valid bank_wr_addr[*] bank_wr_data[*] \
  res_credit}]
set spine_outputs [get_ports {disp_credit \
  req_valid req_data[*] \
  bank_rsp_valid bank_rsp_data[*] \
  res_valid res_data[*]}]
set_input_delay {*}$core -max $top_share $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max $top_share $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# SCAN PORTS
# The chains carry no data in functional operation. Their ports get no outside
# delay here, and the shift mode holds them to the spine budget.
set_input_delay {*}$core 0 [get_ports scan_in[*]]
set_output_delay {*}$core 0 [get_ports scan_out[*]]
