# Amazonite-NCE functional mode, in ps and fF

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name pcm_clk -period 40690 [get_ports pcm_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_mode is static in functional operation, with resets and SRAM enables
# under functional control.
set_case_analysis 0 [get_ports scan_mode]
# Sign-off holds scan_en at 0 too. The flow leaves it free, so that the shift
# paths are timed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # No shift in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
# The hand-off timing model is written without drivers, which it would
# otherwise count into every arc from a port.
if {![info exists ::env(NCE_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Weight stream, west edge
set core [at_mean_arrival core_clk]
set weight_in [get_ports {wgt_valid wgt_data[*]}]
set_input_delay {*}$core -max 590 $weight_in
set_input_delay {*}$core -min 0 $weight_in
set_output_delay {*}$core -max 590 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# Scan ports
# They carry no functional data. The flow times scan_en and scan_in against
# the core clock so that their nets are buffered and repaired like any other.
# scan_out is gated by scan_mode, so it is constant here and needs no delay.
set_input_delay {*}$core 0 [get_ports scan_en]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # The chip holds the scan inputs still in functional operation, and their
    # only loads are scan inputs of flops that scan_en = 0 deselects.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    set_input_delay {*}$core 0 [get_ports {scan_in[*]}]
}

# Code output, east edge
set_input_delay {*}$core -max 470 [get_ports code_ready]
set_input_delay {*}$core -min 0 [get_ports code_ready]
set code_out [get_ports {code_valid code_data[*]}]
set_output_delay {*}$core -max 470 $code_out
set_output_delay {*}$core -min 0 $code_out

# PCM input, south edge
set pcm [at_mean_arrival pcm_clk]
set pcm_in [get_ports {pcm_valid pcm_data[*]}]
set_input_delay {*}$pcm -max 16000 $pcm_in
set_input_delay {*}$pcm -min 0 $pcm_in
set_output_delay {*}$pcm -max 16000 [get_ports pcm_ready]
set_output_delay {*}$pcm -min 0 [get_ports pcm_ready]

# APB and interrupt, south edge
set apb [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets
set resets [get_ports {core_rst_n apb_presetn pcm_rst_n}]
# The resets are asynchronous inputs with no hold requirement. Their bound is
# one core period to the synchronizers, which are the only registers they reach.
set_max_delay 1176 -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# Crossings
# PCM samples cross into core_clk through a Gray-pointer FIFO, and the read
# pointer returns. Each path is bounded by one core period and has no hold requirement.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pcm_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pcm_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcm_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcm_clk]
# APB accesses cross by a request and acknowledge toggle pair, with the data
# held stable while the toggles pass. Same bound as the FIFO.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
