# ----------------------------------------------------------------
# config.mk  Synthesis settings of kiln_mip
# ----------------------------------------------------------------

export DESIGN_NAME            = kiln_mip
export DESIGN_NICKNAME        = kiln_mip
export PLATFORM               = asap7

# Sources
export VERILOG_FILES          = $(shell python3 -c "import json; \
                                  print(' '.join(json.load(open('designs/kiln_mip.json'))['files']))")
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_memories.tcl
export SDC_FILE               = constraints/kiln_mip_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Weight macros
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 1
export SYNTH_OPT_HIER         = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
