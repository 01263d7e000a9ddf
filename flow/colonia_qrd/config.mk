export DESIGN_NAME = colonia_qrd
export DESIGN_NICKNAME = colonia_qrd
export PLATFORM = asap7
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/colonia_qrd.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The tiles are hardened apart and come in as their abstract.
export SYNTH_BLACKBOXES = qrd_tile

# SRAMs as macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock half and full adder map gives slow carry chains at this clock, and the synth command's
# own ABC pass is skipped because the flow maps once more for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The speed script is replaced by flow/abc_delay.script, which sizes for this target. The stock
# one ignores it and maps long adders as ripple chains. ABC aims below the period because it sees
# no wire, scan mux, uncertainty or derate.
export ABC_CLOCK_PERIOD_IN_PS = 700
