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
# four, eleven and fourteen threads (runs r12, r17, r18). kiln_mip's
# detailed routing takes seven (2 h 5 min and 9.3 GB in run r38), so
# that it ends before the top's routing starts.
NUM_CORES := 4
OPENROAD  := openroad -exit -no_init -threads $(NUM_CORES)
threads   = $(if $(filter kiln_rmd,$(1)),$(if $(filter route slew,$(2)),14,$(if $(filter grt final,$(2)),8,$(NUM_CORES))),$(if $(filter route slew,$(2)),7,$(NUM_CORES)))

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
# the dates of a fresh checkout. Each make writes its own temporary
# file, so that two makes in one build folder can stamp the same stage.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { echo '$(2)'; cat $(1); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

# Synthesis. The flow's two synthesis goals run one after the other,
# also under make -j, since the second reads what the first writes.
build/$(1)/hash/synth.sha: FORCE
	$$(call stamp,$$(RTL_FILES_$(1)) flow/$(1)/config.mk flow/scripts/synth_memories.tcl,$$(DONT_USE) $$(NUM_CORES))

build/$(1)/synth/$(1).v: build/$(1)/hash/synth.sha
	@mkdir -p build/$(1)/synth build/$(1)/logs
	$$(MAKE) -j1 -f $$(FLOW_HOME)/Makefile --no-print-directory \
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
	    flow/scripts/extract.tcl flow/scripts/hold_chains.tcl $$(call SDC_FILES,$(1)) $$(ECO_VIEWS_$(1)))

build/$(1)/hash/slew.sha: FORCE
	$$(call stamp,$$(STAGE_TCL) flow/scripts/slew.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl \
	    flow/scripts/extract.tcl $$(call SDC_FILES,$(1)) $$(ECO_VIEWS_$(1)))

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
	DESIGN=$(1) MIP_VIEWS=$$(call views_for,$(stage),$(1)) \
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
	DESIGN=$(1) MIP_VIEWS=$$(call views_for,$(stage),$(1)) ECO_REROUTE=$$(ECO_REROUTE_$(1)) \
	    openroad -exit -no_init -threads $$(call threads,$(1),$(stage)) flow/scripts/$(stage).tcl 2>&1 \
	    | tee build/$(1)/logs/$(stage).log
	if [ -f build/$(1)/$(stage)_unrouted.odb ]; then \
	    for attempt in 1 2 3 4; do \
	        status=0; \
	        DESIGN=$(1) ECO_STAGE=$(stage) MIP_VIEWS=$$(call views_for,$(stage),$(1)) \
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
# tree, so that it need not wait for kiln_mip's routing. CI writes them
# from kiln_mip's placement (EARLY_VIEW_SOURCE=place), which saves the
# clock tree stage: the abstract is the same, and the timing arcs take
# the plan's insertion in place of the tree's. Sign-off and the hand-off
# take the views of kiln_mip's final database.
EARLY_VIEW_SOURCE ?= cts
VIEW_NAMES  = $(call view_names,kiln_mip)
EARLY_VIEWS = $(addprefix build/kiln_mip/views_early/,$(VIEW_NAMES))
FINAL_VIEWS = $(addprefix build/kiln_mip/views/,$(VIEW_NAMES))
EARLY_VIEWS_kiln_rmd = $(EARLY_VIEWS)

# The top's ECO stages time with kiln_mip's final views, as sign-off
# does. On the early views the driver of kiln_mip's up_beat[2] read
# 288.8 ps of slew, where sign-off read 326.2 ps against 320 (run r50).
views_for = $(if $(and $(filter kiln_rmd,$(2)),$(filter eco slew,$(1))),build/kiln_mip/views,build/kiln_mip/views_early)
ECO_VIEWS_kiln_rmd = $(FINAL_VIEWS)

# The top's ECO stage also repairs with new routing (eco.tcl with
# ECO_REROUTE=1): the tree stage's clock gate copies leave scan_en's
# branches unbuffered, and its hold chains can end a few ps short of
# the reg_clk margin (run r48).
ECO_REROUTE_kiln_mip := 0
ECO_REROUTE_kiln_rmd := 1

# The final stage starts from the routed database, or from its ECO.
FINAL_SOURCE_kiln_mip := eco
FINAL_SOURCE_kiln_rmd := eco

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Sessions of the views, the hand-off and its read-back, each with its
# own log, run SESSIONS at a time and share the stage's threads. The
# command sees its item (a mode, a corner or both) as $$1.
SESSIONS       ?= 1
session_threads = $(shell echo $$(( $(NUM_CORES) / $(SESSIONS) > 0 ? $(NUM_CORES) / $(SESSIONS) : 1 )))

define sessions
	printf '%s\n' $(1) | xargs -P $(SESSIONS) -I{} bash -o pipefail -c \
	    '$(2) > $(3)_$$1.log 2>&1 || { tail -20 $(3)_$$1.log; exit 1; }' session {}
endef

# A view set is rewritten only where its content changed. The top's
# stamps hold the views' content, so an equal view runs nothing again.
# Timing views are written for the functional modes, one corner a
# session. The functional mode's keep the plain names that the top's
# flow and sign-off read.
CORNERS          := SS TT FF
VIEW_MODES_kiln_mip := func
VIEW_MODES_kiln_rmd := func func_mip_off

lib_names  = $(foreach mode,$(VIEW_MODES_$(1)),\
                 $(foreach corner,$(CORNERS),$(1)_$(if $(filter func,$(mode)),,$(mode)_)$(corner).lib))
view_names = $(1).lef $(call lib_names,$(1)) $(1)_insertion.tcl

define write_views
	@mkdir -p build/$(1)/logs $(3).new
	$(call sessions,$(foreach mode,$(VIEW_MODES_$(1)),$(foreach corner,$(CORNERS),$(mode):$(corner))),\
	    DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_MODE=$${1%%:*} VIEW_CORNER=$${1##*:} VIEW_DIR=$(3).new TIMING_VIEWS=1 \
	        openroad -exit -no_init -threads $(session_threads) flow/scripts/views.tcl,build/$(1)/logs/views_$(2))
	mkdir -p $(3)
	for name in $(call view_names,$(1)); do \
	    cmp -s $(3).new/$$name $(3)/$$name || mv $(3).new/$$name $(3)/$$name; \
	done
	rm -rf $(3).new
	touch $@
endef

view_sdc = $(foreach mode,$(VIEW_MODES_$(1)),constraints/$(1)_$(mode).sdc) constraints/$(1).tcl

build/kiln_mip/hash/views.sha: FORCE
	$(call stamp,$(STAGE_TCL) flow/scripts/views.tcl $(call view_sdc,kiln_mip))

build/kiln_rmd/hash/views.sha: FORCE
	$(call stamp,$(STAGE_TCL) flow/scripts/views.tcl $(call view_sdc,kiln_rmd))

build/kiln_mip/hash/views_early.sha: FORCE
	$(call stamp,$(STAGE_TCL) flow/scripts/views.tcl $(call SDC_FILES,kiln_mip),$(EARLY_VIEW_SOURCE))

build/kiln_mip/views_early/done: build/kiln_mip/$(EARLY_VIEW_SOURCE).odb build/kiln_mip/hash/views_early.sha
	$(call write_views,kiln_mip,$(EARLY_VIEW_SOURCE),build/kiln_mip/views_early)

build/kiln_mip/views/done: build/kiln_mip/final/kiln_mip.odb build/kiln_mip/hash/views.sha
	$(call write_views,kiln_mip,final,build/kiln_mip/views)

# The top's own views for the encoder, with kiln_mip's final views inside
build/kiln_rmd/views/done: build/kiln_rmd/final/kiln_rmd.odb build/kiln_mip/views/done \
    build/kiln_rmd/hash/views.sha
	$(call write_views,kiln_rmd,final,build/kiln_rmd/views)

.PHONY: views
views: build/kiln_mip/views_early/done build/kiln_mip/views/done

build/kiln_rmd/hash/floorplan.sha build/kiln_rmd/hash/place.sha build/kiln_rmd/hash/cts.sha: \
    | build/kiln_mip/views_early/done
build/kiln_rmd/final/kiln_rmd.gds: build/kiln_mip/views/done
build/kiln_rmd/hash/eco.sha build/kiln_rmd/hash/slew.sha: | build/kiln_mip/views/done

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------

# One folder a level, from the final database, its views and the
# committed constraints and power intent. The stamp holds the content
# of every input, so a rebuilt but equal final file runs nothing again.
HANDOFF_MODES_kiln_mip := func shift
HANDOFF_MODES_kiln_rmd := func func_mip_off shift

handoff_names = $(1).gds $(1).lef $(call lib_names,$(1)) $(1).v $(1)_pg.v \
                $(foreach corner,$(CORNERS),$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES_$(1)),$(1)_$(mode).sdc) $(1).upf
handoff_inputs = $(addprefix build/$(1)/final/$(1).,odb spef v gds) \
                 $(addprefix build/$(1)/views/,$(call view_names,$(1))) \
                 $(foreach mode,$(HANDOFF_MODES_$(1)),constraints/$(1)_$(mode).sdc) constraints/$(1).tcl \
                 upf/$(1).upf $(STAGE_TCL) flow/scripts/handoff.tcl

define handoff_rules

build/$(1)/hash/handoff.sha: FORCE | build/$(1)/final/$(1).gds build/$(1)/views/done
	$$(call stamp,$$(call handoff_inputs,$(1)))

# The kit has one set of RC rules, so the SPEF of each corner is the
# same extraction under the corner's name.
build/handoff/$(1)/done: build/$(1)/hash/handoff.sha
	@mkdir -p build/$(1)/logs build/handoff/$(1).new
	$$(call sessions,$$(HANDOFF_MODES_$(1)),\
	    DESIGN=$(1) HANDOFF_MODE=$$$$1 HANDOFF_DIR=build/handoff/$(1).new \
	        openroad -exit -no_init -threads $$(session_threads) flow/scripts/handoff.tcl,build/$(1)/logs/handoff)
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).v upf/$(1).upf build/handoff/$(1).new/
	cp build/$(1)/views/$(1).lef $$(addprefix build/$(1)/views/,$$(call lib_names,$(1))) build/handoff/$(1).new/
	for corner in $$(CORNERS); do \
	    cp build/$(1)/final/$(1).spef build/handoff/$(1).new/$(1)_$$$$corner.spef; \
	done
	mkdir -p build/handoff/$(1)
	for name in $$(call handoff_names,$(1)); do \
	    cmp -s build/handoff/$(1).new/$$$$name build/handoff/$(1)/$$$$name \
	        || mv build/handoff/$(1).new/$$$$name build/handoff/$(1)/$$$$name; \
	done
	rm -rf build/handoff/$(1).new
	cd build/handoff/$(1) && sha256sum $$(call handoff_names,$(1)) > SHA256SUMS
	touch $$@

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The top's power netlist and constraints read kiln_mip's final views.
build/kiln_rmd/hash/handoff.sha: | build/kiln_mip/views/done

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),build/handoff/$(level)/done)

# Each view read back by the tool that consumes it: OpenSTA times each
# netlist with its SPEF and constraints at the slow and fast corners,
# OpenROAD places each LEF abstract in a harness that OpenSTA times with
# its Liberty, and KLayout opens each GDS. Any failure fails the whole.
.PHONY: handoff-check
handoff-check: handoff
	rm -rf build/handoff/check
	mkdir -p build/handoff/check
	status=0; \
	$(foreach level,$(LEVELS),\
	    $(call sessions,$(foreach mode,$(HANDOFF_MODES_$(level)),$(mode):SS $(mode):FF),\
	        HANDOFF_LEVEL=$(level) HANDOFF_MODE=$${1%%:*} HANDOFF_CORNER=$${1##*:} \
	            sta -no_init -no_splash -exit scripts/handoff_timing.tcl,build/handoff/check/timing_$(level)) \
	        || status=1; \
	    HANDOFF_LEVEL=$(level) $(OPENROAD) scripts/handoff_harness.tcl > build/handoff/check/harness_$(level).log 2>&1 \
	        || status=1; \
	    $(PYTHON_EXE) scripts/handoff_gds.py $(level) > build/handoff/check/gds_$(level).log 2>&1 || status=1;) \
	grep -h "^handoff_[a-z]* level=" build/handoff/check/*.log; \
	exit $$status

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

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# CI takes the flow through placement, which stops on an unmatched
# constraint, an unconstrained endpoint, an illegal macro or an open
# supply pin: kiln_mip's placement, which gives the top its early views,
# and the top's placement without repair, legalized.
CI_PLACED_kiln_mip := place
CI_PLACED_kiln_rmd := place_norepair

build/kiln_rmd/place_norepair.odb: build/kiln_rmd/pdn.odb build/kiln_rmd/hash/place.sha
	@mkdir -p build/kiln_rmd/logs
	DESIGN=kiln_rmd PLACE_REPAIR=0 MIP_VIEWS=$(views_for) \
	    openroad -exit -no_init -threads $(call threads,kiln_rmd,place) flow/scripts/place.tcl 2>&1 \
	    | tee build/kiln_rmd/logs/place_norepair.log

.PHONY: ci-flow
ci-flow: $(foreach level,$(LEVELS),build/$(level)/$(CI_PLACED_$(level)).odb)

# The early run of the top judges kiln_mip's paths on the views that the
# top was placed with.
CI_EARLY_VARS_kiln_rmd := -D mip_views=views_early

# Each level has three steps: the function checks, the early constraint
# check of its placed database and the floorplan check. The function
# checks may take every core, at low priority, so that the flow, whose
# stages set the total time, keeps the cores that it uses.
CI_CORES := $(shell nproc)

define ci_rules
.PHONY: ci-function-$(1) ci-early-$(1) ci-floorplan-$(1)
ci-function-$(1):
	nice -n 10 signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage \
	    -j $(CI_CORES) --out build/ci/$(1)

ci-early-$(1): build/$(1)/$(CI_PLACED_$(1)).odb
	signoff run signoff/$(1).toml --early $$< $(CI_EARLY_VARS_$(1)) --out build/ci/early_$(1)

ci-floorplan-$(1): build/$(1)/$(CI_PLACED_$(1)).odb
	DESIGN=$(1) CHECK_SOURCE=$(CI_PLACED_$(1)) MIP_VIEWS=$(views_for) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/$(1)/logs/check_floorplan_ci.log
endef

$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))

CI_STEPS := $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level) ci-floorplan-$(level))

# The steps run side by side, each sign-off run in a folder of its own,
# since a run empties its folder. Every step that can run does, and any
# failure fails the whole.
.PHONY: ci
ci:
	$(MAKE) --keep-going --jobs=8 --output-sync=target EARLY_VIEW_SOURCE=place $(CI_STEPS)

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# Every level to GDS, the sign-off command on each, then the project's
# own checks. Each runs whatever failed before it, and any failure fails
# the whole. kiln_mip is judged first, since the top's levels check reads
# kiln_mip's result. SIGNOFF_FLAGS passes flags to the sign-off command,
# for example --record, which writes the run's figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_FILES = build/kiln_mip/final/kiln_mip.gds build/kiln_rmd/final/kiln_rmd.gds \
                build/kiln_mip/views/done

.PHONY: signoff
signoff: $(SIGNOFF_FILES)
	status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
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
