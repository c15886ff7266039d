NUM_CORES   ?= 10
FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= $(CURDIR)/design.json
WORK_HOME   ?= $(CURDIR)/build/flow
STAMPS      := $(WORK_HOME)/stamps
RESULTS     := $(WORK_HOME)/results/asap7/iqc/base
LOGS        := $(WORK_HOME)/logs/asap7/iqc/base
REPORTS     := $(WORK_HOME)/reports/asap7/iqc/base

export FLOW_HOME

include flow/config.mk

ifeq ($(strip $(VERILOG_FILES)),)
$(error no RTL files read from $(DESIGN_JSON))
endif

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# The platform's settings overwrite DONT_USE_CELLS and MAKE_TRACKS, so both
# are given on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
       DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(strip $(IQC_DONT_USE))' \
       MAKE_TRACKS=$(CURDIR)/flow/tracks.tcl

# STAGE INPUTS
# A stage reruns when the hash of its inputs changes: file contents, the
# sections of flow/config.mk that the stage reads, and the upstream stage's
# hash. Dates and paths play no part, because the checkout is laid anew.
# The thread count is part of the hash from global placement on, since the
# placer and router results may depend on it.

TOOL_VERSIONS = $(shell yosys -V 2>&1 | head -1; openroad -version 2>&1 | tail -1)

NETLIST_INPUTS   = $(DESIGN_JSON) $(VERILOG_FILES) flow/synth.tcl flow/abc.script scripts/design_files.py
SYNTH_INPUTS     = $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/tracks.tcl flow/pins.tcl flow/channels.tcl flow/scan.tcl flow/icg_bypass.tcl flow/pdn.tcl \
                   flow/vss_bridge.tcl flow/macro_straps.tcl flow/pdn_post.tcl flow/region.tcl flow/bumps.tcl
GLOBAL_INPUTS    = flow/region.tcl flow/global_place_post.tcl flow/scan_stitch.tcl
DETAIL_INPUTS    = flow/region.tcl flow/legalize.tcl flow/resize_pre.tcl flow/constants.tcl flow/scan_enable_tree.tcl
CTS_INPUTS       = flow/cts.tcl flow/clock_reach.tcl flow/cts_balance.tcl flow/region.tcl flow/legalize.tcl $(wildcard constraints/*.sdc)
ROUTE_INPUTS     = flow/route_pre.tcl flow/region.tcl flow/legalize.tcl
# Detailed routing reads no project file, only its settings.
DETAIL_ROUTE_INPUTS = /dev/null
ECO_INPUTS       = flow/eco.tcl flow/eco_hold.tcl flow/extract.tcl flow/region.tcl flow/legalize.tcl \
                   $(wildcard constraints/*.sdc)
FINISH_INPUTS    = flow/final_pre.tcl

NETLIST_SETTINGS   = DESIGN|MACROS|CORNERS|VT PLAN|SYNTHESIS
FLOORPLAN_SETTINGS = FLOORPLAN|REPAIR
PLACE_SETTINGS     = PLACEMENT|ROUTING LAYERS|REPORTS
DETAIL_SETTINGS    = PLACEMENT|RESIZE|ROUTING LAYERS|REPORTS
CTS_SETTINGS       = CLOCK TREE
ROUTE_SETTINGS     = ROUTING
DETAIL_ROUTE_SETTINGS = DETAILED ROUTING
ECO_SETTINGS       = ECO
FINISH_SETTINGS    = FINISH

settings = awk -v want='|$(1)|' '/^\# [A-Z ]+$$$$/ { keep = index(want, "|" substr($$$$0, 3) "|") > 0 } keep' flow/config.mk

# $(1) stage, $(2) upstream stage or empty, $(3) input files, $(4) config sections, $(5) other text
define stage_hash
$(STAMPS)/$(1).hash: FORCE $(if $(2),$(STAMPS)/$(2).hash)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(3) | cut -c1-64; $(call settings,$(4)); echo '$(5)'; \
	   cat $(if $(2),$(STAMPS)/$(2).hash,/dev/null); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,netlist,,$(NETLIST_INPUTS),$(NETLIST_SETTINGS),$(TOOL_VERSIONS) $(IQC_DONT_USE)))
$(eval $(call stage_hash,synth,netlist,$(SYNTH_INPUTS)))
$(eval $(call stage_hash,floorplan,synth,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_hash,global_place,floorplan,$(GLOBAL_INPUTS),$(PLACE_SETTINGS),threads $(NUM_CORES)))
$(eval $(call stage_hash,detail_place,global_place,$(DETAIL_INPUTS),$(DETAIL_SETTINGS)))
$(eval $(call stage_hash,cts,detail_place,$(CTS_INPUTS),$(CTS_SETTINGS)))
$(eval $(call stage_hash,global_route,cts,$(ROUTE_INPUTS),$(ROUTE_SETTINGS)))
$(eval $(call stage_hash,route,global_route,$(DETAIL_ROUTE_INPUTS),$(DETAIL_ROUTE_SETTINGS)))
$(eval $(call stage_hash,eco,route,$(ECO_INPUTS),$(ECO_SETTINGS)))
$(eval $(call stage_hash,finish,eco,$(FINISH_INPUTS),$(FINISH_SETTINGS)))

# STAGES

.PHONY: all synth floorplan global_place place cts global_route route eco finish views clean FORCE
FORCE:

all: finish views

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global_place: $(STAMPS)/global_place.done
place: $(STAMPS)/detail_place.done
cts: $(STAMPS)/cts.done
global_route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done

$(STAMPS)/netlist.done: $(STAMPS)/netlist.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/netlist.done
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	IQC_ODB=$(RESULTS)/2_floorplan.odb IQC_BUMPS=$(WORK_HOME)/bumps.toml \
	  openroad -no_splash -exit flow/bumps.tcl 2>&1 | tee $(LOGS)/2_5_bumps.log
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/detail_place.done: $(STAMPS)/detail_place.hash $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The clock tree stage is the project's own script, run in place of the
# flow's, so that new buffers join their power domain before legalization.
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/detail_place.done
	$(ORFS) clean_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
	touch $@

# Global and detailed routing are stages of their own, so that a detailed
# route that was cut off starts again from the saved global route.
$(STAMPS)/global_route.done: $(STAMPS)/global_route.hash $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/global_route.done
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	@test -f $(IQC_ROUTE_MALLOC) || { echo "route: no $(IQC_ROUTE_MALLOC) (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(IQC_ROUTE_MALLOC) MALLOC_CONF='$(IQC_ROUTE_MALLOC_CONF)' $(ORFS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO stage reads the routed and filled database, makes its Vt swaps
# (5_4_eco.odb) and hold buffers (5_4_eco_hold.odb), and puts the result in
# place of 5_route.odb, which the finish stage reads.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  IQC_EXTRACT_ODB=5_3_fillcell.odb IQC_EXTRACT_SPEF=5_4_eco_before.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/eco.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# VIEWS
# The integrator's views of the final database, in build/views. Each timing
# model is written in a session of its own, with only its corner in CORNERS,
# and compared with the block's own timing in a second session.

VIEWS        = $(CURDIR)/build/views
VIEWS_WORK   = $(WORK_HOME)/views
VIEW_MODELS  = func:slow func:typical func:fast func_estoff:slow func_estoff:fast shift:slow shift:fast
VIEW_INPUTS  = flow/view_lef.tcl flow/view_sdc.tcl flow/view_model.tcl flow/view_compare.tcl \
               flow/view_pins.tcl flow/view_check.tcl flow/pd_est.tcl \
               $(wildcard constraints/*.sdc) constraints/iqc.upf
VIEW_FILES   = iqc.lef iqc.spef iqc.v iqc.def iqc.gds iqc.upf iqc_pins.csv \
               $(foreach model,$(VIEW_MODELS),iqc_$(subst :,_,$(model)).lib) \
               $(foreach mode,$(MODES),iqc_$(mode).sdc)

# $(1) mode:corner, $(2) model (writes the model) or compare (compares it with the block)
view_model = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/view_$(2).tcl RUN_LOG_NAME_STEM=7_view_$(2)_$(subst :,_,$(1)) \
  IQC_VIEW_MODE=$(firstword $(subst :, ,$(1))) IQC_VIEW_SDC=$(VIEWS_WORK)/$(2)/iqc_$(firstword $(subst :, ,$(1))).sdc \
  IQC_VIEW_LIB=$(VIEWS)/iqc_$(subst :,_,$(1)).lib CORNERS=$(lastword $(subst :, ,$(1))) $(TYPICAL_LIBS)

# The typical corner, which the flow does not time: the platform's TT
# libraries, with the SRAM libraries, which are typical already.
TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

$(eval $(call stage_hash,views,finish,$(VIEW_INPUTS)))

views: $(STAMPS)/views.done

# Only the files of this target are removed, because build/views also holds
# the IR maps of another stage (build/views/ir).
$(STAMPS)/views.done: $(STAMPS)/views.hash $(STAMPS)/finish.done
	rm -f $@ $(addprefix $(VIEWS)/,$(VIEW_FILES))
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(RESULTS)/6_final.spef $(VIEWS)/iqc.spef
	cp $(RESULTS)/6_final.v $(VIEWS)/iqc.v
	cp $(RESULTS)/6_final.def $(VIEWS)/iqc.def
	cp $(RESULTS)/6_final.gds $(VIEWS)/iqc.gds
	cp constraints/iqc.upf $(VIEWS)/iqc.upf
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/view_lef.tcl RUN_LOG_NAME_STEM=7_view_lef \
	  IQC_VIEW_LEF=$(VIEWS)/iqc.lef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/view_pins.tcl RUN_LOG_NAME_STEM=7_view_pins \
	  IQC_VIEW_PINS=$(VIEWS)/iqc_pins.csv
	$(foreach mode,$(MODES),$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/view_sdc.tcl \
	  RUN_LOG_NAME_STEM=7_view_sdc_$(mode) IQC_VIEW_SDC=constraints/iqc_$(mode).sdc \
	  IQC_VIEW_SDC_OUT=$(VIEWS)/iqc_$(mode).sdc;)

# write_timing_model counts the set_driving_cell buffer into every arc, and adds the output load to every
# point of the output tables, so every mode's model is written from a copy without either (model/). The
# comparison with the block keeps the loads (compare/). A set_load 0 in the session does not help, because
# a port load changed in a session leaves the routed port net stale.
	grep -q '^set_driving_cell ' constraints/iqc_common.sdc
	grep -q '^set_load ' constraints/iqc_common.sdc
	mkdir -p $(VIEWS_WORK)/model $(VIEWS_WORK)/compare
	sed '/^set_driving_cell /d; /^set_load /d' constraints/iqc_common.sdc > $(VIEWS_WORK)/model/iqc_common.sdc
	sed '/^set_driving_cell /d' constraints/iqc_common.sdc > $(VIEWS_WORK)/compare/iqc_common.sdc
	$(foreach use,model compare,$(foreach mode,$(MODES),sed 's|constraints/iqc_common.sdc|$(VIEWS_WORK)/$(use)/iqc_common.sdc|' \
	  constraints/iqc_$(mode).sdc > $(VIEWS_WORK)/$(use)/iqc_$(mode).sdc; \
	  grep -q '$(VIEWS_WORK)/$(use)/iqc_common.sdc' $(VIEWS_WORK)/$(use)/iqc_$(mode).sdc;))
	$(foreach model,$(VIEW_MODELS),$(call view_model,$(model),model); $(call view_model,$(model),compare);)

	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/view_check.tcl RUN_LOG_NAME_STEM=7_view_check \
	  IQC_VIEWS=$(VIEWS) IQC_VIEW_MODELS='$(subst :,_,$(VIEW_MODELS))'
	cd $(VIEWS) && for file in $(VIEW_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	touch $@

# IR MAPS
# Drop map, node table and bump sources of each rail, read from the ir folder
# of a whole sign-off run and its layout/final.def.

IQC_IR_DIR ?= $(SIGNOFF_OUT)/ir

.PHONY: views-ir
views-ir:
	rm -rf $(VIEWS)/ir
	python3 scripts/ir_maps.py $(IQC_IR_DIR) --views $(VIEWS)/ir

# CHECKS
# CI runs the flow through global placement, then the flow checks in each
# mode and the floorplan check on that database.

CHECKED_ODB ?= $(RESULTS)/3_3_place_gp.odb
MODES = func func_estoff shift

.PHONY: ci-place check-place check-floorplan timing-place
ci-place: $(STAMPS)/global_place.done
	$(MAKE) --no-print-directory check-place check-floorplan CHECKED_ODB=$(RESULTS)/3_3_place_gp.odb

check-place:
	$(foreach mode,$(MODES),$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl \
	  IQC_MODE=$(mode) IQC_ODB=$(CHECKED_ODB) RUN_LOG_NAME_STEM=check_place_$(mode);)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py IQC_ODB=$(CHECKED_ODB) \
	  RUN_LOG_NAME_STEM=check_floorplan

# Slow-corner timing by unit after global and after detailed placement.
timing-place: $(STAMPS)/detail_place.done
	$(foreach stage,3_3_place_gp 3_5_place_dp,$(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/report_place_timing.tcl IQC_ODB=$(RESULTS)/$(stage).odb \
	  RUN_LOG_NAME_STEM=timing_$(stage);)

clean:
	rm -rf $(WORK_HOME)

# LAYOUT PICTURE
# Instances coloured by unit, from the latest placed database.

PICTURE_ODB ?= $(RESULTS)/3_3_place_gp.odb
.PHONY: picture
picture:
	mkdir -p $(WORK_HOME)
	IQC_ODB=$(PICTURE_ODB) IQC_LISTING=$(WORK_HOME)/layout_instances.txt \
	  openroad -no_splash -exit flow/layout_instances.tcl
	python3 flow/layout_picture.py $(WORK_HOME)/layout_instances.txt $(WORK_HOME)/layout.png

# SIGN-OFF
# Rebuilds every result, runs the sign-off command whole, then the project's
# own checks on the final netlist and database. Every check runs even when
# one before it fails, and the target fails if any did.

FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_V   = $(RESULTS)/6_final.v
SIGNOFF_OUT = $(CURDIR)/build/signoff/iqc

.PHONY: signoff own-checks
signoff: finish
	status=0; \
	signoff run signoff/iqc.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	bash scripts/scan_shift_sim.sh $(FINAL_V) $(REPORTS)/scan_chains.txt || status=1; \
	IQC_ODB=$(FINAL_ODB) IQC_LISTING=$(WORK_HOME)/estimator_cells.txt \
	  openroad -no_splash -exit scripts/estimator_cells.tcl || status=1; \
	bash scripts/clamp_sim.sh $(FINAL_V) $(WORK_HOME)/estimator_cells.txt || status=1; \
	NUM_CORES=$(NUM_CORES) bash scripts/est_off_sim.sh $(FINAL_V) || status=1; \
	bash scripts/xprop_reset.sh $(FINAL_V) || status=1; \
	python3 scripts/slvt_share.py $(FINAL_ODB) || status=1; \
	IQC_ODB=$(FINAL_ODB) openroad -no_splash -exit scripts/reset_loads.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECKED_ODB=$(FINAL_ODB) || status=1; \
	bash scripts/branch_skew.sh $(FINAL_ODB) $(SIGNOFF_OUT)/parasitics || status=1; \
	python3 scripts/ir_maps.py $(SIGNOFF_OUT)/ir || status=1; \
	exit $$status

# CI
# The landing checks: model and unit tests, the flow through global
# placement with its checks, early sign-off, own netlist checks, and the
# sign-off function group. The last line counts passes and failures.

.PHONY: ci
ci:
	bash scripts/ci.sh

# Any target of the flow's own Makefile, with this design's settings, for
# work on one step (for example make orfs-gui_4_cts).
orfs-%:
	$(ORFS) $*
