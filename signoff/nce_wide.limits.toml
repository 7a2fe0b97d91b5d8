# Amazonite-NCE wide-outline derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000    # ceiling: twice the planned 50,000 cells

# Corners, with the updated kit's extraction rules, since the derivative is taped out on it

[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_eco/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_eco/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_eco/asap7/rcx_patterns.rules"

[timing]
max_delay_ns = 1.176    # every crossing and reset input, one core period

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pcm_clk"
modes = ["func"]
period_ns = 40.69
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports in functional mode

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["pcm_valid", "pcm_ready", "pcm_data*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_pstrb*", "apb_pprot*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4

# Clocks, resets and scan ports in functional mode

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Ports in scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput

[[goal]]
figure = "bench_lanes"
min = 16
max = 32

[[goal]]
figure = "bench_conv_busy_pct"
min = 90

[[goal]]
figure = "rvq_stage_cycles_at_32_lanes"
value = "bench_rvq_stage_cycles * bench_lanes / 32"
max = 270

[[goal]]
figure = "bench_rvq_turnaround_cycles"
max = 14

# Outline of the wide slot: die 285.930 x 222.480 um, core 281.610 x 218.160 um at 56% utilization

[[goal]]
figure = "die_area_um2"
min = 63613
max = 63615

# Power and layers

[power]
macro_mw.fakeram7_256x256 = 3.5
macro_mw.fakeram_256x128 = 2.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"
