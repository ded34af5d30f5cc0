# CLOCKS
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ACTIVATIONS
set_input_delay {*}$core -max 375 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 470 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# REFILLS
set_input_delay {*}$core -max 420 [get_ports {refill_valid refill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {refill_valid refill_data[*]}]
set_output_delay {*}$core -max 470 [get_ports refill_ready]
set_output_delay {*}$core -min 0 [get_ports refill_ready]

# RESULTS
# out_ready comes from a sink as close as the activation source, so it gets the
# activation budget.
set results [get_ports {out_valid out_data[*] out_tag[*] out_count[*] out_last out_error}]
set_output_delay {*}$core -max 470 $results
set_output_delay {*}$core -min 0 $results
set_input_delay {*}$core -max 375 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# CONFIGURATION RING
set_input_delay {*}$ring -max 1800 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 1800 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# SCAN PORTS
# Chains 0 to 32 run on core_clk and chain 33 on ring_clk. The chains carry no
# data in functional operation, and their ports get only the 100 ps that the
# longest chain leg leaves, from a west tile across the die to the east edge.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 100 [get_ports {scan_in[33]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[33]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[33]}]

# RESETS
# core_rst_n and ring_rst_n are asynchronous and reach only the first stages of
# two-flop synchronizers, core_rst_n one on core_clk and ring_rst_n one on each
# clock. Both are bounded to one core_clk period, so that an edge of either
# reset is seen by the second clock edge after it, and they have no hold check
# because their arrival is free.
set_max_delay -ignore_clock_latency 1066.7 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The only paths between the clocks are the TILE_ENABLE handshake. The request
# and the acknowledge each enter a two-flop synchronizer, and the data is held
# from the request until the acknowledge returns, so the crossing needs no
# relation between the clocks. Each path is bounded to one core_clk period
# instead, which keeps the data settled a full core cycle before the
# synchronized request can load it. The hold checks are dropped because the
# clocks have no fixed phase.
set_max_delay -ignore_clock_latency 1066.7 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1066.7 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
