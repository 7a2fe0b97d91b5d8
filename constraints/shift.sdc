# Amazonite-NCE scan shift mode, in ps and fF

# Tester clock
# One 100 MHz tester clock drives every clock port, so the three clocks are
# synchronous and paths between them, lockup latches included, are timed.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name pcm_clk -period 10000 [get_ports pcm_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Chains shift on every edge, and scan_en holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Reset ports drive every reset directly, and the SRAMs are disabled
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports
# Every port has 4.5 ns outside, against the clock of the registers behind it.
set core [at_mean_arrival core_clk]
set core_in [get_ports {core_rst_n wgt_valid wgt_data[*] code_ready scan_in[*]}]
set core_out [get_ports {wgt_ready code_valid code_data[*] scan_out[*]}]
set_input_delay {*}$core -max 4500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4500 $core_out
set_output_delay {*}$core -min 0 $core_out

set pcm [at_mean_arrival pcm_clk]
set pcm_in [get_ports {pcm_rst_n pcm_valid pcm_data[*]}]
set_input_delay {*}$pcm -max 4500 $pcm_in
set_input_delay {*}$pcm -min 0 $pcm_in
set_output_delay {*}$pcm -max 4500 [get_ports pcm_ready]
set_output_delay {*}$pcm -min 0 [get_ports pcm_ready]

set apb [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
