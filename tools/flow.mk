# Layout flow targets

FLOW_HOME     ?= /opt/orfs/flow
PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD    ?= $(PROJECT_ROOT)/build/flow
FLOW_CONFIG   := $(PROJECT_ROOT)/flow/config.mk
DESIGN_JSON   ?= $(PROJECT_ROOT)/design.json
NUM_CORES     ?= 8
SYNTHESIS     ?= gatesyn
LAYOUT_TOOL   ?= /usr/local/bin/laypnr

FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/isopod_rss/base
FLOW_LOGS     := $(FLOW_BUILD)/logs/asap7/isopod_rss/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
SYNTH_NETLIST := $(FLOW_BUILD)/synth.v
FLOW_SDC      := $(PROJECT_ROOT)/constraints/isopod_rss_flow.sdc

# ORFS runs its stages with the layout tool; the netlist comes from synthesis,
# so make is told never to rebuild it.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) BUILD_DIR=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

RTL_FILES = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); r = os.path.dirname(os.path.abspath(sys.argv[1])); print(" ".join(os.path.join(r, f) for f in d["files"]))' $(DESIGN_JSON) 2>/dev/null)

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/flow/,pins.tcl macros.tcl tapcell.tcl pdn.tcl scan_swap.tcl)
PLACE_INPUTS     = $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,layer_rc.tcl post_global_place.tcl scan_stitch.tcl spare_cells.tcl spare_topup.tcl place_repair.tcl)
CTS_INPUTS       = $(FLOW_CONFIG) $(PROJECT_ROOT)/flow/clock_tree.tcl $(PROJECT_ROOT)/flow/clock_drivers.tcl $(PROJECT_ROOT)/flow/scan_order.tcl $(PROJECT_ROOT)/flow/post_cts.tcl
ROUTE_INPUTS     = $(FLOW_CONFIG) $(PROJECT_ROOT)/flow/clock_drivers.tcl $(PROJECT_ROOT)/flow/global_route.tcl $(PROJECT_ROOT)/flow/post_global_route.tcl $(PROJECT_ROOT)/flow/post_detail_route.tcl
FINAL_INPUTS     = $(FLOW_CONFIG) $(PROJECT_ROOT)/flow/final_report.tcl

# Run a stage when the content of its inputs or of the stage before it has
# changed. $(1) stage, $(2) stage before, $(3) inputs, $(4) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS) $(FLOW_REPORTS) $(FLOW_BUILD)/logs
	@want=$$( { cat $(FLOW_STAMPS)/$(2) 2>/dev/null; sha256sum $(3); } | sha256sum | cut -c1-16 ); \
	if [ "$$want" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_REPORTS)/runtimes.txt; \
	  echo $$want > $(FLOW_STAMPS)/$(1); \
	fi
endef

# Write a stage's database as DEF beside it
define save_def
DEF_SOURCE=$(FLOW_RESULTS)/$(1).odb DEF_TARGET=$(FLOW_RESULTS)/$(1).def \
	$(LAYOUT_TOOL) -exit -no_splash $(PROJECT_ROOT)/flow/save_def.tcl > $(FLOW_BUILD)/logs/$(1)_def.log 2>&1
endef

.PHONY: synth floorplan place cts route final eco picture congestion-picture early-def check-floorplan timing-report correlation

synth:
	$(call flow_stage,synth,,$(SYNTH_INPUTS),\
	  mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/synth_stages && \
	  FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl $(DESIGN_JSON) $(FLOW_SDC) \
	    $(SYNTH_NETLIST) $(FLOW_REPORTS) $(FLOW_BUILD)/synth_stages $(NUM_CORES) > $(FLOW_BUILD)/logs/synth.log 2>&1 && \
	  cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  cat $(FLOW_REPORTS)/synth_cells.txt)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),\
	  $(ORFS) do-1_synth do-floorplan && $(call save_def,2_floorplan))

place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),\
	  $(ORFS) do-place && $(call save_def,3_place))

cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),\
	  $(ORFS) do-cts && $(call save_def,4_cts))

route: cts
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),\
	  $(ORFS) do-route && $(call save_def,5_route))

final: route
	$(call flow_stage,final,route,$(FINAL_INPUTS),\
	  $(ORFS) do-finish do-gds && \
	  cp $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/results/)

# Repair the routed layout, route the changes and stream the ECO's own GDS
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/isopod_rss/eco
eco: final
	$(call flow_stage,eco,final,$(FLOW_CONFIG) $(PROJECT_ROOT)/flow/eco.tcl,\
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco > $(FLOW_BUILD)/logs/7_eco.log 2>&1 && \
	  mkdir -p $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/isopod_rss/eco && \
	  cp $(FLOW_RESULTS)/7_eco.def $(ECO_RESULTS)/6_final.def && \
	  $(ORFS) FLOW_VARIANT=eco do-gds > $(FLOW_BUILD)/logs/7_eco_gds.log 2>&1 && \
	  cp $(ECO_RESULTS)/6_final.gds $(FLOW_RESULTS)/7_eco.gds && \
	  cp $(FLOW_RESULTS)/7_eco.def $(FLOW_RESULTS)/7_eco.gds $(FLOW_RESULTS)/7_eco.v $(FLOW_BUILD)/results/)

early-def: place
	cp $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/results/early.def

# Hold the placed design to the floorplan and scan targets
check-floorplan: early-def
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(FLOW_CONFIG) $(FLOW_BUILD)/results/early.def

# Draw the furthest layout that exists
PICTURE_DEF = $(lastword $(wildcard $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_route.def $(FLOW_RESULTS)/6_final.def))
PICTURE_PYTHON ?= python3
picture:
	test -n "$(PICTURE_DEF)"
	FLOW_HOME=$(FLOW_HOME) $(PICTURE_PYTHON) $(PROJECT_ROOT)/flow/picture.py $(PICTURE_DEF) $(PROJECT_ROOT)/doc/layout.png 1000 \
	  > $(FLOW_BUILD)/logs/picture.log 2>&1

# Report setup slack by unit at a stage, such as REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place
timing-report:
	REPORT_STAGE=$(REPORT_STAGE) REPORT_FILE=$(FLOW_REPORTS)/timing_$(REPORT_STAGE).txt \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) > /dev/null
	cat $(FLOW_REPORTS)/timing_$(REPORT_STAGE).txt

# Draw the global route's overflow over the routed layout
congestion-picture:
	FLOW_HOME=$(FLOW_HOME) $(PICTURE_PYTHON) $(PROJECT_ROOT)/flow/congestion_picture.py $(FLOW_RESULTS)/5_route.def \
	  $(FLOW_REPORTS)/asap7/isopod_rss/base/congestion.rpt $(PROJECT_ROOT)/doc/congestion.png 1000 > $(FLOW_BUILD)/logs/congestion_picture.log 2>&1

# Compare the flow's estimates at each stage with sign-off's extraction and
# figures, on the worst endpoints of a sign-off run on this layout
CORRELATION_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/slack
CORRELATION_DIR     := $(FLOW_REPORTS)/correlation
CORRELATION_RUN = REPORT_FUNCTIONAL=1 REPORT_ENDPOINTS=$(CORRELATION_DIR)/endpoints.txt \
	REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) REPORT_FILE=$(CORRELATION_DIR)/$(3)_$(4).tsv \
	$(ORFS) CORNERS=$(4) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/correlation.tcl RUN_LOG_NAME_STEM=correlation_$(3)_$(4) \
	> $(CORRELATION_DIR)/$(3)_$(4).log 2>&1 || { tail -5 $(CORRELATION_DIR)/$(3)_$(4).log; exit 1; }
correlation:
	@mkdir -p $(CORRELATION_DIR)
	python3 $(PROJECT_ROOT)/scripts/correlation.py endpoints $(CORRELATION_SIGNOFF) $(CORRELATION_DIR)/endpoints.txt
	@for corner in slow fast; do \
	  echo "correlation: stages at the $$corner corner"; \
	  $(call CORRELATION_RUN,3_place,placement,place,$$corner); \
	  $(call CORRELATION_RUN,4_cts,placement,cts,$$corner); \
	  $(call CORRELATION_RUN,5_1_grt,global_routing,grt,$$corner); \
	  $(call CORRELATION_RUN,6_final,$(FLOW_RESULTS)/6_final.spef,final,$$corner); \
	done
	@$(call CORRELATION_RUN,6_final,$(CORRELATION_SIGNOFF)/parasitics/SS.spef,spef,slow)
	@$(call CORRELATION_RUN,6_final,$(CORRELATION_SIGNOFF)/parasitics/FF.spef,spef,fast)
	python3 $(PROJECT_ROOT)/scripts/correlation.py table $(CORRELATION_SIGNOFF) $(CORRELATION_DIR)/endpoints.txt \
	  $(CORRELATION_DIR) $(CORRELATION_DIR)/table.txt
