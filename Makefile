# ----------------------------------------------------------------
# Makefile  Build of kiln-rmd from RTL to layout
# ----------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

# One thread count for every tool, so that runs repeat exactly
NUM_CORES := 4
OPENROAD  := openroad -exit -no_init -threads $(NUM_CORES)

LEVELS := kiln_mip kiln_rmd
STAGES := floorplan scan pdn place

# The platform bars DONT_USE_CELLS from a design's config.mk, so they
# go on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# kiln_mip's views for the top come from this stage's database.
MIP_VIEW_SOURCE := cts

.PHONY: all
all: $(foreach level,$(LEVELS),$(level)-place)

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------

# A stamp holds the hash of a stage's committed inputs and settings, and
# is rewritten only when that changes. Stages depend on stamps, not on
# the dates of a fresh checkout.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# kiln_mip reads only its own sources, as its design file lists them.
# The top reads every source, kiln_mip's for its black box.
RTL_FILES_kiln_mip := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/kiln_mip.json'))['files']))")
RTL_FILES_kiln_rmd := $(sort $(wildcard rtl/*.sv))
STAGE_TCL   = flow/scripts/settings.tcl
SDC_FILES   = constraints/$(1)_func.sdc constraints/$(1).tcl

# ----------------------------------------------------------------
# Rules of a level
# ----------------------------------------------------------------

define level_rules

# Synthesis
build/$(1)/hash/synth.sha: FORCE
	$$(call stamp,$$(RTL_FILES_$(1)) flow/$(1)/config.mk,$$(DONT_USE) $$(NUM_CORES))

build/$(1)/synth/$(1).v: build/$(1)/hash/synth.sha
	@mkdir -p build/$(1)/synth build/$(1)/logs
	$$(MAKE) -f $$(FLOW_HOME)/Makefile --no-print-directory \
	    DESIGN_CONFIG=flow/$(1)/config.mk FLOW_VARIANT=base WORK_HOME=build/$(1)/synth \
	    RESULTS_DIR=build/$(1)/synth LOG_DIR=build/$(1)/synth/logs \
	    REPORTS_DIR=build/$(1)/synth/reports OBJECTS_DIR=build/$(1)/synth/objects \
	    NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS="$$(DONT_USE)" \
	    do-yosys-canonicalize do-yosys 2>&1 | tee build/$(1)/logs/synth.log
	cp build/$(1)/synth/1_2_yosys.v $$@

.PHONY: $(1)-synth
$(1)-synth: build/$(1)/synth/$(1).v

# Stages after synthesis, each from the database of the one before
build/$(1)/hash/floorplan.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/floorplan.tcl $$(call SDC_FILES,$(1)))

build/$(1)/hash/scan.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/scan.tcl)

build/$(1)/hash/pdn.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/pdn.tcl)

build/$(1)/hash/place.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/place.tcl $$(call SDC_FILES,$(1)))

build/$(1)/floorplan.odb: build/$(1)/synth/$(1).v build/$(1)/hash/floorplan.sha
build/$(1)/scan.odb:      build/$(1)/floorplan.odb build/$(1)/hash/scan.sha
build/$(1)/pdn.odb:       build/$(1)/scan.odb build/$(1)/hash/pdn.sha
build/$(1)/place.odb:     build/$(1)/pdn.odb build/$(1)/hash/place.sha

$(foreach stage,$(STAGES),
build/$(1)/$(stage).odb:
	@mkdir -p build/$(1)/logs
	DESIGN=$(1) $$(OPENROAD) flow/scripts/$(stage).tcl 2>&1 | tee build/$(1)/logs/$(stage).log

.PHONY: $(1)-$(stage)
$(1)-$(stage): build/$(1)/$(stage).odb
)

# Layout picture
build/$(1)/place.png: build/$(1)/place.odb flow/scripts/image.tcl
	DESIGN=$(1) IMAGE_SOURCE=place QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/scripts/image.tcl 2>&1 \
	    | tee build/$(1)/logs/image.log

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# kiln_mip's clock tree, from which its views are written
build/kiln_mip/hash/cts.sha: FORCE
	$(call stamp,$(STAGE_TCL) flow/scripts/cts.tcl $(call SDC_FILES,kiln_mip))

build/kiln_mip/cts.odb: build/kiln_mip/place.odb build/kiln_mip/hash/cts.sha
	@mkdir -p build/kiln_mip/logs
	DESIGN=kiln_mip $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee build/kiln_mip/logs/cts.log

.PHONY: kiln_mip-cts
kiln_mip-cts: build/kiln_mip/cts.odb

# The top places kiln_mip from its abstract and times it by its models.
MIP_VIEWS := $(addprefix build/kiln_mip/views/,kiln_mip.lef kiln_mip_SS.lib kiln_mip_TT.lib kiln_mip_FF.lib)

build/kiln_mip/hash/views.sha: FORCE
	$(call stamp,$(STAGE_TCL) flow/scripts/views.tcl $(call SDC_FILES,kiln_mip),$(MIP_VIEW_SOURCE))

$(MIP_VIEWS) &: build/kiln_mip/$(MIP_VIEW_SOURCE).odb build/kiln_mip/hash/views.sha
	@mkdir -p build/kiln_mip/logs
	for corner in SS TT FF; do \
	    DESIGN=kiln_mip VIEW_SOURCE=$(MIP_VIEW_SOURCE) VIEW_CORNER=$$corner TIMING_VIEWS=1 \
	        $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee build/kiln_mip/logs/views_$$corner.log; \
	done

.PHONY: views
views: $(MIP_VIEWS)

build/kiln_rmd/floorplan.odb: $(MIP_VIEWS)
build/kiln_rmd/place.odb: $(MIP_VIEWS)

# ----------------------------------------------------------------
# Stage groups
# ----------------------------------------------------------------

.PHONY: synth $(STAGES) images
synth: $(foreach level,$(LEVELS),$(level)-synth)
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(level)-$(stage))))
images: $(foreach level,$(LEVELS),build/$(level)/place.png)

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: build/kiln_mip/place.odb build/kiln_rmd/place.odb
	for level in $(LEVELS); do \
	    DESIGN=$$level $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	        | tee build/$$level/logs/check_floorplan.log; \
	done

# The flow through placement of the top, which stops on an unmatched
# constraint, an unconstrained endpoint, an illegal macro or an open
# supply pin.
.PHONY: ci-flow
ci-flow: build/kiln_rmd/place.odb

# Every step runs, and any failure fails the whole.
.PHONY: ci
ci:
	status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench,mutants || status=1; \
	done; \
	$(MAKE) ci-flow || status=1; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --early build/$$level/place.odb || status=1; \
	done; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS))
