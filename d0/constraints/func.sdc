# Nannygai-ACQ revision D0, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 813.802 [get_ports clk_core]
create_clock -name clk_reg -period 7812.5 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# scan_en and test_mode are tied low by the chip in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

# Samples and time counter, west
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 440 [get_ports {sample_strobe sample_data[*] time_count[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sample_strobe sample_data[*] time_count[*]}]

# Forwarded samples, east
set_output_delay {*}$core_outside -max 390 [get_ports {fwd_strobe fwd_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fwd_strobe fwd_data[*]}]

# Result stream, east
set_input_delay {*}$core_outside -max 490 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 490 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid result_data[*]}]

# Register port, south
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 3500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 3500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan data
# The chains are idle in functional mode, but their ends still get budgets so that no path is left open.
# Chains 0 to 14 hold clk_core flops and chain 15 the clk_reg flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 200 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 200 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Scan inputs of the flops
# scan_en is held at 0 in this mode, so the scan flop's multiplexer never selects SI and no value crosses a
# stitching wire. The library's SI checks carry no condition on SE, so they are cut here.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]

# Register port crossings
# The request and acknowledge levels pass two-flop synchronizers, and address, data and read data are held while
# their level is up, so a bound of 976.5625 ps covers every path between the clocks and hold does not apply.
# The bound stays at the released revisions' value in ns, since the held values wait for the synchronizers
# whatever the core period, and a bound of one D0 period would only tighten the held-address read paths.
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets
# Each reset port reaches only the first stage of its reset synchronizer while test_mode is low. The zero
# input delays name the clock of each synchronizer, and the maximum delay bounds the path, in ns as before.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
