# ----------------------------------------------------------------
# Makefile  Build of kiln-rmd from RTL to layout
# ----------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

# One thread count for each stage, so that runs repeat exactly. The
# top's global routing and final stage take eight, and its detailed
# routing (and the slew stage's) fourteen: its memory, about 38 GB at 80% of the first pass, was
# the same at four and eight threads, at four the first pass alone took
# over an hour (runs r09, r12), and its violation counts were the same at
# four, eleven and fourteen threads (runs r12, r17, r18).
NUM_CORES := 4
OPENROAD  := openroad -exit -no_init -threads $(NUM_CORES)
threads   = $(if $(filter kiln_rmd,$(1)),$(if $(filter route slew,$(2)),14,$(if $(filter grt final,$(2)),8,$(NUM_CORES))),$(NUM_CORES))

LEVELS := kiln_mip kiln_rmd
STAGES := floorplan scan pdn place cts grt route eco slew
ECO_STAGES := eco slew

# The platform bars DONT_USE_CELLS from a design's config.mk, so they
# go on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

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
	$$(call stamp,$$(RTL_FILES_$(1)) flow/$(1)/config.mk flow/scripts/synth_memories.tcl,$$(DONT_USE) $$(NUM_CORES))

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

# Stages after synthesis, each from the database of the one before.
# A stage's stamp holds its scripts and constraints.
# The floorplan takes the synthesized netlist by content, so that a
# synthesis run that gives the same netlist starts nothing again.
build/$(1)/hash/floorplan.sha: FORCE | build/$(1)/synth/$(1).v
	$$(call stamp,build/$(1)/synth/$(1).v $$(STAGE_TCL) flow/scripts/floorplan.tcl \
	    $$(call SDC_FILES,$(1)) $$(EARLY_VIEWS_$(1)))

build/$(1)/hash/scan.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/scan.tcl)

build/$(1)/hash/pdn.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/pdn.tcl)

build/$(1)/hash/place.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/place.tcl $$(call SDC_FILES,$(1)) $$(EARLY_VIEWS_$(1)))

build/$(1)/hash/cts.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/cts.tcl flow/scripts/tree_$(1).tcl $$(call SDC_FILES,$(1)) \
	    $$(EARLY_VIEWS_$(1)))

build/$(1)/hash/grt.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/grt.tcl flow/scripts/hold_chains.tcl $$(call SDC_FILES,$(1)))

build/$(1)/hash/route.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/route.tcl)

build/$(1)/hash/eco.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl \
	    flow/scripts/extract.tcl flow/scripts/hold_chains.tcl $$(call SDC_FILES,$(1)))

build/$(1)/hash/slew.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/slew.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl \
	    flow/scripts/extract.tcl $$(call SDC_FILES,$(1)))

build/$(1)/hash/final.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/final.tcl $$(call SDC_FILES,$(1)),$$(FINAL_SOURCE_$(1)))

build/$(1)/floorplan.odb: build/$(1)/hash/floorplan.sha
build/$(1)/scan.odb:      build/$(1)/floorplan.odb build/$(1)/hash/scan.sha
build/$(1)/pdn.odb:       build/$(1)/scan.odb build/$(1)/hash/pdn.sha
build/$(1)/place.odb:     build/$(1)/pdn.odb build/$(1)/hash/place.sha
build/$(1)/cts.odb:       build/$(1)/place.odb build/$(1)/hash/cts.sha
build/$(1)/grt.odb:       build/$(1)/cts.odb build/$(1)/hash/grt.sha
build/$(1)/route.odb:     build/$(1)/grt.odb build/$(1)/hash/route.sha
build/$(1)/eco.odb:       build/$(1)/route.odb build/$(1)/hash/eco.sha
build/$(1)/slew.odb:      build/$(1)/eco.odb build/$(1)/hash/slew.sha

$(foreach stage,$(filter-out $(ECO_STAGES),$(STAGES)),
build/$(1)/$(stage).odb:
	@mkdir -p build/$(1)/logs
	DESIGN=$(1) MIP_VIEWS=$$(call views_for,$(stage)) \
	    openroad -exit -no_init -threads $$(call threads,$(1),$(stage)) flow/scripts/$(stage).tcl 2>&1 \
	    | tee build/$(1)/logs/$(stage).log
)

# A stage on the routed database edits it in one session and, where it
# wrote an unrouted database, routes that in another with the route
# stage's threads. The routing session ends with status 3 when a pin of
# an untouched net had no access point; it has then listed that net,
# whose wires the next session clears before it routes again.
$(foreach stage,$(ECO_STAGES),
build/$(1)/$(stage).odb:
	@mkdir -p build/$(1)/logs
	rm -f build/$(1)/$(stage)_unrouted.odb build/$(1)/$(stage)_access_nets.txt
	DESIGN=$(1) MIP_VIEWS=$$(call views_for,$(stage)) \
	    openroad -exit -no_init -threads $$(call threads,$(1),$(stage)) flow/scripts/$(stage).tcl 2>&1 \
	    | tee build/$(1)/logs/$(stage).log
	if [ -f build/$(1)/$(stage)_unrouted.odb ]; then \
	    for attempt in 1 2 3 4; do \
	        status=0; \
	        DESIGN=$(1) ECO_STAGE=$(stage) MIP_VIEWS=$$(call views_for,$(stage)) \
	            openroad -exit -no_init -threads $$(call threads,$(1),route) flow/scripts/eco_route.tcl 2>&1 \
	            | tee -a build/$(1)/logs/$(stage).log || status=$$$$?; \
	        if [ $$$$status -ne 3 ]; then exit $$$$status; fi; \
	    done; \
	    exit 1; \
	fi
)

$(foreach stage,$(STAGES),
.PHONY: $(1)-$(stage)
$(1)-$(stage): build/$(1)/$(stage).odb
)

# Fill, parasitics, netlist and DEF
build/$(1)/final/$(1).odb: build/$(1)/$$(FINAL_SOURCE_$(1)).odb build/$(1)/hash/final.sha
	@mkdir -p build/$(1)/logs
	DESIGN=$(1) FINAL_SOURCE=$$(FINAL_SOURCE_$(1)) \
	    openroad -exit -no_init -threads $$(call threads,$(1),final) flow/scripts/final.tcl 2>&1 \
	    | tee build/$(1)/logs/final.log

.PHONY: $(1)-final
$(1)-final: build/$(1)/final/$(1).odb

# GDS, from the DEF and the cells' layouts
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).odb $$(GDS_INPUTS_$(1))
	@mkdir -p build/$(1)/objects
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output build/$(1)/objects/klayout.lyt \
	    --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) $$(MACRO_LEFS_$(1)) \
	    --reference-dir build/$(1)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	    -rd in_def=build/$(1)/final/$(1).def -rd in_files="$$(CELL_GDS) $$(GDS_INPUTS_$(1))" \
	    -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/objects/klayout.lyt \
	    -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log

.PHONY: $(1)-gds
$(1)-gds: build/$(1)/final/$(1).gds

# Layout pictures
build/$(1)/place.png: build/$(1)/place.odb flow/scripts/image.tcl
	DESIGN=$(1) IMAGE_SOURCE=place QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/scripts/image.tcl 2>&1 \
	    | tee build/$(1)/logs/image.log

build/$(1)/final.png: build/$(1)/final/$(1).odb flow/scripts/image.tcl
	DESIGN=$(1) IMAGE_SOURCE=final QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/scripts/image.tcl 2>&1 \
	    | tee build/$(1)/logs/image.log

endef

# ----------------------------------------------------------------
# Views and files of the levels
# ----------------------------------------------------------------

PYTHON_EXE  ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

MACRO_LEFS_kiln_mip = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LEFS_kiln_rmd = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                      build/kiln_mip/views/kiln_mip.lef
GDS_INPUTS_kiln_mip =
GDS_INPUTS_kiln_rmd = build/kiln_mip/final/kiln_mip.gds

# The top's flow runs on kiln_mip's early views, written from its clock
# tree, so that it need not wait for kiln_mip's routing. Sign-off and the
# hand-off take the views of kiln_mip's final database.
VIEW_NAMES  = $(call view_names,kiln_mip)
EARLY_VIEWS = $(addprefix build/kiln_mip/views_early/,$(VIEW_NAMES))
FINAL_VIEWS = $(addprefix build/kiln_mip/views/,$(VIEW_NAMES))
EARLY_VIEWS_kiln_rmd = $(EARLY_VIEWS)

views_for = build/kiln_mip/views_early

# The final stage starts from the routed database, or from its ECO.
FINAL_SOURCE_kiln_mip := eco
FINAL_SOURCE_kiln_rmd := eco

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# A view set is rewritten only where its content changed. The top's
# stamps hold the views' content, so an equal view runs nothing again.
view_names = $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1)_insertion.tcl

define write_views
	@mkdir -p build/$(1)/logs $(3).new
	for corner in SS TT FF; do \
	    DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_CORNER=$$corner VIEW_DIR=$(3).new TIMING_VIEWS=1 \
	        $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee build/$(1)/logs/views_$(2)_$$corner.log; \
	done
	mkdir -p $(3)
	for name in $(call view_names,$(1)); do \
	    cmp -s $(3).new/$$name $(3)/$$name || mv $(3).new/$$name $(3)/$$name; \
	done
	rm -rf $(3).new
	touch $@
endef

build/kiln_mip/hash/views.sha: FORCE
	$(call stamp,$(STAGE_TCL) flow/scripts/views.tcl $(call SDC_FILES,kiln_mip))

build/kiln_mip/views_early/done: build/kiln_mip/cts.odb build/kiln_mip/hash/views.sha
	$(call write_views,kiln_mip,cts,build/kiln_mip/views_early)

build/kiln_mip/views/done: build/kiln_mip/final/kiln_mip.odb build/kiln_mip/hash/views.sha
	$(call write_views,kiln_mip,final,build/kiln_mip/views)

# The top's own views for the encoder, with kiln_mip's final views inside
build/kiln_rmd/views/done: build/kiln_rmd/final/kiln_rmd.odb build/kiln_mip/views/done \
    build/kiln_mip/hash/views.sha
	$(call write_views,kiln_rmd,final,build/kiln_rmd/views)

# Every hand-off file: GDS, LEF, Liberty, netlist, SPEF and SDC of both
# levels, and the power intent
.PHONY: handoff
handoff: build/kiln_rmd/final/kiln_rmd.gds build/kiln_mip/final/kiln_mip.gds build/kiln_rmd/views/done

.PHONY: views
views: build/kiln_mip/views_early/done build/kiln_mip/views/done

build/kiln_rmd/hash/floorplan.sha build/kiln_rmd/hash/place.sha build/kiln_rmd/hash/cts.sha: \
    | build/kiln_mip/views_early/done
build/kiln_rmd/final/kiln_rmd.gds: build/kiln_mip/views/done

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
	    DESIGN=$$level MIP_VIEWS=build/kiln_mip/views_early \
	        $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	        | tee build/$$level/logs/check_floorplan.log; \
	done

# The flow through placement of the top, which stops on an unmatched
# constraint, an unconstrained endpoint, an illegal macro or an open
# supply pin.
.PHONY: ci-flow
ci-flow: build/kiln_rmd/place.odb

# Every step runs, and any failure fails the whole. Each sign-off run has
# a folder of its own, since a run empties its folder and a level's run
# may leave files in the other level's default one.
.PHONY: ci
ci:
	status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage \
	        --out build/ci/$$level || status=1; \
	done; \
	$(MAKE) ci-flow || status=1; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --early build/$$level/place.odb \
	        --out build/ci/early_$$level || status=1; \
	done; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# Every level to GDS, the sign-off command on each, then the project's
# own checks. Each runs whatever failed before it, and any failure fails
# the whole.
SIGNOFF_FILES = build/kiln_mip/final/kiln_mip.gds build/kiln_rmd/final/kiln_rmd.gds \
                build/kiln_mip/views/done

.PHONY: signoff
signoff: $(SIGNOFF_FILES)
	status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks, each a script that exits non-zero on a miss
.PHONY: own-checks
own-checks: $(SIGNOFF_FILES)
	$(MAKE) final-checks

# The same checks on final files that stand elsewhere, for example
#   make final-checks CHECK_TOP=/path/kiln_rmd/final CHECK_MIP=/path/kiln_mip/final CHECK_WORK=build/checks_r33
# Nothing is written beside those files.
CHECK_TOP  ?= build/kiln_rmd/final
CHECK_MIP  ?= build/kiln_mip/final
CHECK_WORK ?= build/checks

.PHONY: final-checks
final-checks:
	status=0; \
	python3 scripts/scan_shift.py $(CHECK_TOP)/kiln_rmd.v $(CHECK_MIP)/kiln_mip.v \
	    --work $(CHECK_WORK)/scan || status=1; \
	python3 scripts/reset_xcheck.py $(CHECK_TOP)/kiln_rmd.v $(CHECK_MIP)/kiln_mip.v \
	    --work $(CHECK_WORK)/reset || status=1; \
	python3 scripts/xprop_check.py $(CHECK_TOP)/kiln_rmd.v --work $(CHECK_WORK)/xprop || status=1; \
	python3 scripts/power_cycle.py $(CHECK_TOP)/kiln_rmd.v $(CHECK_MIP)/kiln_mip.v \
	    --work $(CHECK_WORK)/power_cycle || status=1; \
	scripts/check_clamps.sh $(CHECK_TOP)/kiln_rmd.odb || status=1; \
	export KILN_RMD_NETLIST=$(CHECK_TOP)/kiln_rmd.v KILN_MIP_NETLIST=$(CHECK_MIP)/kiln_mip.v \
	    KILN_RMD_SPEF=$(CHECK_TOP)/kiln_rmd.spef KILN_MIP_SPEF=$(CHECK_MIP)/kiln_mip.spef \
	    KILN_RMD_ODB=$(CHECK_TOP)/kiln_rmd.odb KILN_MIP_ODB=$(CHECK_MIP)/kiln_mip.odb \
	    KILN_RMD_PLACED_ODB=$(CHECK_TOP)/../place.odb CHECK_REPORTS=$(CHECK_WORK)/sta; \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	sta -no_init -no_splash -exit scripts/clock_skew.tcl || status=1; \
	$(OPENROAD) scripts/cell_share.tcl || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS))
