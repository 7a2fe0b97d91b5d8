# ORFS settings for synthesis of nce

export DESIGN_NAME = nce
export DESIGN_NICKNAME = nce
export PLATFORM = asap7

export VERILOG_FILES = $(NCE_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NCE_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner, LVT first so that flops and clock cells are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Adders are left to ABC, since the kit's full-adder map gives slow carry chains
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module is kept, so that cells carry their unit's name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Registers keep their RTL names and encodings
export SYNTH_CANONICALIZE_TCL = $(NCE_ROOT)/flow/synth_names.tcl
