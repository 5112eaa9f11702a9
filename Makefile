# Oilfish-SCE flow

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

# layout pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

BUILD ?= build/oilfish_sce
export BUILD
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
VIEWS = $(BUILD)/views

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/func.sdc constraints/shift.sdc constraints/oilfish_sce.sdc
# the stages read the functional constraints only
FLOW_SDC = constraints/func.sdc constraints/oilfish_sce.sdc
FLOW_TCL = flow/scripts/flow.tcl

# The platform sets DONT_USE_CELLS itself, so the list is given here. Yosys
# would map every flop to DFFHQx4, which has no scan twin.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	REPORTS_DIR=$(CURDIR)/$(REPORTS) \
	LOG_DIR=$(CURDIR)/$(LOGS) \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

# one OpenROAD session a stage, on a pinned thread count, logged under build/
THREADS ?= 8
export THREADS
# global placement weights nets by slack unless this is 0 (CI)
GPL_TIMING_DRIVEN ?= 1
export GPL_TIMING_DRIVEN
RUN_STAGE = mkdir -p $(LOGS) $(REPORTS) && \
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/$(1).tcl > $(LOGS)/$(2).log 2>&1 || \
	{ tail -20 $(LOGS)/$(2).log; exit 1; }

CHECK_DB ?= $(RESULTS)/3_1_global_place.odb

.PHONY: test synth floorplan place cts route eco final views ci-flow check-floorplan signoff clean-flow FORCE
.DELETE_ON_ERROR:

# content stamps
# Stages depend on a stamp of each committed input rather than on the input,
# and a stamp is rewritten only when the input's sha256 changes, so a fresh
# checkout reuses a kept build. Stamp recipes carry + to run under make -n,
# which otherwise takes every stamp as new.
STAMPS = $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))
STAMPED = $(RTL) $(SDC) flow/config.mk $(wildcard flow/scripts/*.tcl) scripts/layout_png.py

$(call stamp,$(STAMPED)): $(STAMPS)/%.sha256: % FORCE
	+@scripts/stamp.sh $@ $<

# The file list has a stamp of its own, since a file taken out of the list
# changes no file's content.
$(STAMPS)/rtl_files.txt: FORCE
	+@scripts/stamp.sh $@ design.json '$(RTL)'

# model tests, four-state check, and signoff's function checks
test:
	scripts/run_tests.sh

synth: $(RESULTS)/1_synth.v

floorplan: $(RESULTS)/2_3_scan.odb

place: $(RESULTS)/3_4_place.odb

cts: $(RESULTS)/4_1_cts.odb

route: $(RESULTS)/5_2_route.odb

eco: $(RESULTS)/5_3_eco.odb

final: $(RESULTS)/6_final.gds

VIEW_FILES = $(addprefix $(VIEWS)/oilfish_sce,.lef .v _sim.v _ss.lib _ss_min.lib _ff.lib _ff_min.lib _func.sdc \
	_shift.sdc _ss.spef _ff.spef .gds)

views: $(VIEW_FILES) $(REPORTS)/6_views_check.txt
	@cat $(REPORTS)/6_views_check.txt

# CI's placement is made without the placer's timing-driven weighting, in a
# build folder of its own, so that the flow never takes it for its own.
CI_BUILD = build/ci/oilfish_sce
ci-flow:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0 $(CI_BUILD)/results/3_1_global_place.odb
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) check-floorplan CHECK_DB=$(CI_BUILD)/results/3_1_global_place.odb
	signoff run signoff/oilfish_sce.toml --early $(CI_BUILD)/results/3_1_global_place.odb

check-floorplan:
	DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

$(RESULTS)/1_synth.v: $(call stamp,$(RTL) $(FLOW_SDC) flow/config.mk) $(STAMPS)/rtl_files.txt
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v $(call stamp,flow/scripts/floorplan.tcl $(FLOW_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,floorplan,2_1_floorplan)

$(RESULTS)/2_2_pdn.odb: $(RESULTS)/2_1_floorplan.odb $(call stamp,flow/scripts/pdn.tcl $(FLOW_TCL))
	$(call RUN_STAGE,pdn,2_2_pdn)

$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_2_pdn.odb $(call stamp,flow/scripts/scan_replace.tcl $(FLOW_TCL))
	$(call RUN_STAGE,scan_replace,2_3_scan)

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_scan.odb \
		$(call stamp,flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(FLOW_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,global_place,3_1_global_place)

$(RESULTS)/3_2_repair_design.odb: $(RESULTS)/3_1_global_place.odb \
		$(call stamp,flow/scripts/repair_design.tcl $(FLOW_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,repair_design,3_2_repair_design)

$(RESULTS)/3_3_repair_timing.odb: $(RESULTS)/3_2_repair_design.odb \
		$(call stamp,flow/scripts/repair_timing.tcl $(FLOW_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,repair_timing,3_3_repair_timing)

$(RESULTS)/3_4_place.odb: $(RESULTS)/3_3_repair_timing.odb \
		$(call stamp,flow/scripts/detail_place.tcl $(FLOW_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,detail_place,3_4_place)

# stages after placement, with both corners loaded
POST_PLACE_TCL = $(FLOW_TCL) flow/scripts/corners.tcl

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_4_place.odb \
		$(call stamp,flow/scripts/cts.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_restitch.tcl $(POST_PLACE_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,cts,4_1_cts)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_1_cts.odb $(call stamp,flow/scripts/global_route.tcl $(POST_PLACE_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,global_route,5_1_grt)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(call stamp,flow/scripts/detail_route.tcl $(POST_PLACE_TCL))
	$(call RUN_STAGE,detail_route,5_2_route)

# the routed ECO, a stage of its own between routing and the final database
$(RESULTS)/5_2_route.spef: $(RESULTS)/5_2_route.odb $(call stamp,flow/scripts/extract.tcl $(POST_PLACE_TCL) $(FLOW_SDC))
	export EXTRACT_STAGE=5_2_route; $(call RUN_STAGE,extract,5_2_route_extract)

$(RESULTS)/5_3_eco.odb: $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef \
		$(call stamp,flow/scripts/eco.tcl $(POST_PLACE_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,eco,5_3_eco)

$(RESULTS)/6_final.odb: $(RESULTS)/5_3_eco.odb $(call stamp,flow/scripts/final.tcl $(POST_PLACE_TCL) $(FLOW_SDC))
	$(call RUN_STAGE,final,6_final)

# The other files of the final stage follow its database. They are not made
# a grouped target with it, because make -n then leaves out GDS and views.
FINAL_FILES = $(addprefix $(RESULTS)/6_final,.def .v .spef)

$(FINAL_FILES): $(RESULTS)/6_final.odb
	@test -f $@ || { echo "$@ is missing; delete $< to redo the final stage"; exit 1; }

# hand-off constraints, read afresh without the flow's own settings
$(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb $(call stamp,flow/scripts/sdc.tcl $(FLOW_TCL) $(SDC))
	$(call RUN_STAGE,sdc,6_final_sdc)

# GDS
# KLayout reads the LEFs that the technology file names relative to the
# DEF's folder, so the file is generated for that folder. A DEF streamed
# with wrong paths loses its signal vias with only a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)
KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
PYTHON_EXE ?= python3

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(call stamp,scripts/layout_png.py)
	mkdir -p $(BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/objects/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=oilfish_sce -rd in_def=$(RESULTS)/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(BUILD)/objects/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || \
		{ tail -20 $(LOGS)/6_gds.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_png.py $(RESULTS)/6_final.def $(REPORTS)/6_final.png 800

# hand-off views
# Each timing model is written in a session of its own corner, after a
# session that reads its inputs' slews, with a second library for min
# analysis, and each mode's constraints in a session of their own. ASAP7 has one set of extraction rules, so both corners hand off
# the same parasitics.
VIEW_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(call stamp,flow/scripts/views.tcl $(POST_PLACE_TCL) $(SDC))

$(addprefix $(VIEWS)/oilfish_sce,_ss.lib _ss_min.lib .lef .v _sim.v) &: $(VIEW_INPUTS)
	export VIEW_CORNER=ss VIEW_PORT_SLEWS=1; $(call RUN_STAGE,views,6_views_ss_slews)
	export VIEW_CORNER=ss; $(call RUN_STAGE,views,6_views_ss)

$(addprefix $(VIEWS)/oilfish_sce,_ff.lib _ff_min.lib) &: $(VIEW_INPUTS)
	export VIEW_CORNER=ff VIEW_PORT_SLEWS=1; $(call RUN_STAGE,views,6_views_ff_slews)
	export VIEW_CORNER=ff; $(call RUN_STAGE,views,6_views_ff)

$(VIEWS)/oilfish_sce_%.sdc: $(RESULTS)/6_final.odb $(call stamp,flow/scripts/views.tcl $(POST_PLACE_TCL) $(SDC))
	export VIEW_MODE=$*; $(call RUN_STAGE,views,6_views_$*)

$(VIEWS)/oilfish_sce_ss.spef $(VIEWS)/oilfish_sce_ff.spef: $(RESULTS)/6_final.spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/oilfish_sce.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# timing models against flat timing of the routed block
VIEW_CHECK_SCRIPTS = scripts/check_views.sh scripts/view_timing.tcl scripts/check_abstract.tcl

$(call stamp,$(VIEW_CHECK_SCRIPTS)): $(STAMPS)/%.sha256: % FORCE
	+@scripts/stamp.sh $@ $<

$(REPORTS)/6_views_check.txt: $(addprefix $(VIEWS)/oilfish_sce,.lef _func.sdc _ss.lib _ss_min.lib _ff.lib _ff_min.lib) \
		$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(call stamp,$(VIEW_CHECK_SCRIPTS) $(POST_PLACE_TCL))
	mkdir -p $(REPORTS)
	VIEWS_WORK=$(BUILD)/check_views scripts/check_views.sh $(VIEWS) $(RESULTS) > $@ || { cat $@; exit 1; }

clean-flow:
	rm -rf $(BUILD)

# own sign-off scripts, on the final database or else the placed one
OWN_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_4_place.odb)
OWN_LOGS = build/signoff-own

.PHONY: signoff-own
signoff-own:
	@mkdir -p $(OWN_LOGS); status=0; \
	for check in check_floorplan check_targets regfile_report; do \
		echo "== $$check on $(OWN_DB)"; \
		DB=$(OWN_DB) $(OPENROAD) -no_init -no_splash -exit scripts/$$check.tcl > $(OWN_LOGS)/$$check.log 2>&1 || status=1; \
		grep -v -e '^\[INFO' -e '^\[WARNING STA-1212' $(OWN_LOGS)/$$check.log; \
	done; \
	echo "== scan_shift"; scripts/scan_shift.sh $(OWN_DB) || status=1; \
	echo "== xcheck"; tests/xcheck/run.sh || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-own: FAIL"; exit 1; fi; \
	echo "signoff-own: PASS"

# each own check on a broken copy of a database after the clock tree
SELFTEST_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/4_1_cts.odb)

.PHONY: selftest-own
selftest-own:
	scripts/own_checks_selftest.sh $(SELFTEST_DB)

# whole sign-off from a clean checkout
# The command and the own checks each run whatever the other gives, and a
# failure of either is noted in a file, since the recursive make needs a
# recipe line of its own. The verdict is repeated at the end.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_LOG = $(SIGNOFF_OUT).log
SIGNOFF_FAILED = $(SIGNOFF_OUT).failed
SIGNOFF_ARGS ?=

signoff: $(RESULTS)/1_synth.v $(RESULTS)/6_final.odb $(FINAL_FILES) $(RESULTS)/6_final.sdc $(RESULTS)/6_final.gds $(VIEW_FILES)
	@mkdir -p $(dir $(SIGNOFF_OUT)); rm -f $(SIGNOFF_LOG) $(SIGNOFF_FAILED)
	signoff run signoff/oilfish_sce.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || \
		echo "signoff run" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-own OWN_DB=$(RESULTS)/6_final.odb || echo "signoff-own" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory views || echo "views" >> $(SIGNOFF_FAILED)
	@echo "== signoff"; \
	grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -1 | grep . || \
		{ echo "no verdict line in $(SIGNOFF_LOG)"; echo "signoff run" >> $(SIGNOFF_FAILED); }; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in $$(sort -u $(SIGNOFF_FAILED) | paste -sd,)"; exit 1; fi; \
	echo "signoff: signoff run and signoff-own passed, log in $(SIGNOFF_LOG)"
