# ORFS synthesis settings for tenerife_seg

export TENERIFE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = tenerife_seg
export DESIGN_NICKNAME = tenerife_seg
export PLATFORM        = asap7
export LANES          ?= 2

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(TENERIFE_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE          ?= $(TENERIFE_ROOT)/constraints/func.sdc

# Slow corner, LVT first
# The first flavour gives the flops, tie cells and clock buffers. SLVT is left
# to the mapper for the multipliers and is counted against its cap after placement.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping
# The stock adder map (FAx1, HAxp5) and ABC inside synth leave the 16-bit
# products well short of 1.25 ns at SS, so both are turned off.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Units stay as modules, so the netlist shows each one's size and the
# multipliers keep their structure.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SKIP_REPORT_METRICS = 1
export NUM_CORES           = 8
