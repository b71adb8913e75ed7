# ORFS synthesis of pqs; the stages after synthesis are our own Tcl
export DESIGN_NAME = pqs
export DESIGN_NICKNAME = pqs
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES) SCAN_CHAINS $(SCAN_CHAINS)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pqs_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Map at the slow corner. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and ABC's own pass in synth miss this clock by a
# wide margin on ASAP7; ABC still runs once, with the speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat, so every register keeps one dotted name for the SDC and the scan
# and slice scripts.
export SYNTH_HIERARCHICAL = 0
