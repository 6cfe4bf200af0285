# ----------------------------------------------------------------
# config.mk  Synthesis settings of kiln_rmd
# ----------------------------------------------------------------

export DESIGN_NAME            = kiln_rmd
export DESIGN_NICKNAME        = kiln_rmd
export PLATFORM               = asap7

# Sources
# kiln_mip is hardened on its own, so it stays a black box here.
export VERILOG_FILES          = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_memories.tcl
export SYNTH_BLACKBOXES       = kiln_mip
export SDC_FILE               = constraints/kiln_rmd_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Source and neighbor macros. The weight macro's model only makes
# kiln_mip's unused wrapper readable, since kiln_mip is a black box.
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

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
