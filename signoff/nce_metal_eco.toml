# Amazonite-NCE, metal-only functional ECO on the kit-update ECO's database
include = "signoff/nce.limits.toml"
design = "build/patched/design.json"
patience = 4

[vars]
eco = "build/eco"
metal = "build/metal_eco"
patched = "build/patched"

# The patched RTL is synthesised again, so equiv and rtl compare with the change.
[files]
synth = "$metal/synth.v"
odb = "$metal/final.odb"
gds = "$metal/final.gds"

# Updated kit, as in the kit-update ECO

[[corner]]
name = "SS"
rcx = "build/kit_eco/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_eco/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_eco/asap7/rcx_patterns.rules"

# Frozen
# The change is made in metal and via layers alone, on spare cells that the
# base already holds, so every cell keeps its master and place.
[frozen]
start = "$eco/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

# The entries below follow signoff/nce.toml and must be kept equal to it:
# modes, macros, scan, retimed registers, allowed cells and inputs,
# crossings, the extra bench, power and coverage exclusions. The second extra
# bench is this design's own.

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan
# Scan flops, chains and lockup latches are added by the layout flow. The
# scan ports stand in the RTL with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement, so functional comparison holds scan_en low"

# A chain that passes from one clock to another does so through a latch on
# the earlier clock, open while that clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain changes clock domain"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["pcm_data[18]", "pcm_data[19]", "pcm_data[20]", "pcm_data[21]", "pcm_data[22]", "pcm_data[23]", "pcm_data[24]", "pcm_data[25]", "pcm_data[26]", "pcm_data[27]", "pcm_data[28]", "pcm_data[29]", "pcm_data[30]", "pcm_data[31]"]
reason = "bits 31:18 of a PCM beat are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are addressed by word, so the bridge ignores the byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register file has no protection levels, so the interface ignores apb_pprot"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on the sampled apb_psel of its setup phase and tracks the access phase itself, so it never needs apb_penable"

# Crossings
# PCM samples through the Gray-pointer FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_framer.u_fifo.write_gray", "u_framer.u_fifo.read_gray"]
stages = 4
reason = "FIFO pointers in Gray code through four-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_framer.u_fifo.g_word[*].value"]
to = ["u_framer.held_sample", "u_framer.held_tag"]
reason = "FIFO words stay in write-side registers and are read only below the synchronized write pointer"

# APB accesses through the request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
stages = 4
reason = "request toggle into core_clk, four stages so that a foreign reset blocks the core side before a cleared toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge"]
reason = "acknowledge toggle back into apb_pclk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_wdata", "u_apb_bridge.held_strobe"]
to = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_wdata", "u_apb_bridge.request_strobe"]
reason = "the access is held on apb_pclk from the toggle until the acknowledge, and the core captures it under the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_rdata", "u_regs.answer_error", "u_regs.answer_irq"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr", "u_apb_bridge.irq"]
reason = "the answer is held on core_clk until the next request and is taken on apb_pclk under the synchronized acknowledge toggle"

# Interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "irq level from core_clk, a slow level through a two-stage synchronizer on apb_pclk"

# Resets
# In shift the reset ports drive their domains directly through the scan_mode
# bypass, so these reset entries hold in func alone.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "apb_presetn", "pcm_rst_n"]
reason = "in shift scan_mode bypasses the reset synchronizers and one tester clock drives all three domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_presetn", "pcm_rst_n"]
to = ["u_resets.u_core_stop.stage", "u_resets.u_apb_reset.stage", "u_resets.u_pcm_reset.stage"]
reason = "each reset port asserts its own domain's reset asynchronously and is released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_presetn", "pcm_rst_n"]
to = ["u_resets.u_core_request.stage", "u_resets.u_pcm_core_request.stage", "u_resets.u_apb_core_request.stage", "u_resets.u_core_apb_request.stage", "u_resets.u_core_pcm_request.stage"]
reason = "reset requests into every domain that holds state of a crossing that the reset touches, where both assertion and release pass a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_resets.u_pcm_core_request.stage", "u_resets.u_apb_core_request.stage"]
reason = "closing reports of the core reset from pcm_clk and apb_pclk back into core_clk, each through a two-stage synchronizer"

# Extra bench
# Descriptor 0's codebook load and RUN written at once after a core reset,
# with weight beats offered from the release, after power-on and after a
# core reset in traffic.
[[extra_bench]]
top = "nce_reset_load_tb"
files = ["$patched/tb/nce_tb_apb_master.sv", "$patched/tb/nce_tb_pcm_source.sv", "$patched/tb/nce_tb_weight_dma.sv", "$patched/tb/nce_tb_packetizer.sv", "$patched/tb/extra/nce_reset_load_tb.sv"]
plusargs = ["+case=workload +seed=1", "+case=edge +seed=2"]

# ERROR_CTRL at the ports: the register, a stop on a PCM tag error with the
# frames held and resumed, the bit clear, and RUN written across an error
[[extra_bench]]
top = "nce_error_ctrl_tb"
files = ["$patched/tb/nce_tb_apb_master.sv", "$patched/tb/nce_tb_pcm_source.sv", "$patched/tb/nce_tb_weight_dma.sv", "$patched/tb/nce_tb_packetizer.sv", "$patched/tb/extra/nce_error_ctrl_tb.sv"]
plusargs = ["+test=regs", "+test=stop", "+test=clear", "+test=sweep +seed=1"]

# Power
# The whole workload run gives the activity, reset, memory clearing and weight
# loads included. No sources are named, so the drop is fed over the block's M9
# pins. The M8 and M9 mesh is the block's supply pin set and the chip's grid
# joins it over its whole area, so the drop above those pins is the chip's
# share of the budget.
[power]
workload = "test=workload"

# Coverage exclusions

[[coverage.exclude]]
module = "nce_reset_sync"
text = ["scan_mode ? !reset_n"]
reason = "scan_mode is low in function, and the reset bypass that it selects belongs to shift mode, which the function bench does not run"

[[coverage.exclude]]
module = "nce_resets"
text = ["scan_mode ? !core_rst_n : core_reset_q", "scan_mode ? !core_rst_n : core_request"]
reason = "scan_mode is low in function, and the reset bypass that it selects belongs to shift mode, which the function bench does not run"
