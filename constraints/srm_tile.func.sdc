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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SPINE PORTS
# Every port is registered just inside the tile. The top takes 693 ps of the
# cycle for its leg and the tile keeps 373 ps, apart from the long legs below.
# The chains enter and leave on the same edge, and their ports take the same
# budget.
set top_share 693

set spine_inputs [get_ports {core_rst_n \
  disp_valid disp_data[*] \
  req_credit rsp_valid rsp_data[*] \
  bank_rd_valid bank_rd_data[*] bank_wr_valid bank_wr_addr[*] bank_wr_data[*] \
  res_credit scan_in[*]}]
set spine_outputs [get_ports {disp_credit \
  req_valid req_data[*] \
  bank_rsp_valid bank_rsp_data[*] \
  res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$core -max $top_share $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max $top_share $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# LONG LEGS OF THE TOP
# Measured on the routed top in every placement, these groups need more of the
# cycle at the top, and the registers at the tile's edge keep the rest. A bank
# read passes the crossbar's arbitration, the response source bits steer the
# crossbar's response gates, and results travel to the collector at the east
# end. The top's hold legs into the dispatcher, the crossbar and the collector are
# short, so the descriptor credit must not change until 20 ps after the edge, bank
# responses until 25 ps, requests until 45 ps and results until 56 ps.
set_input_delay {*}$core -max 835 [get_ports {bank_rd_data[*]}]
set_input_delay {*}$core -max 720 [get_ports {bank_wr_valid bank_wr_addr[*] bank_wr_data[*]}]
set_output_delay {*}$core -max 885 [get_ports {bank_rsp_valid bank_rsp_data[68] bank_rsp_data[69] bank_rsp_data[70]}]
set_output_delay {*}$core -max 835 [get_ports {res_data[*]}]
set_output_delay {*}$core -min -25 [get_ports {bank_rsp_data[*]}]
set_output_delay {*}$core -min -20 [get_ports disp_credit]
set_output_delay {*}$core -min -45 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -min -56 [get_ports {res_valid res_data[*]}]
