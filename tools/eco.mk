# Version ECO: synthesis of the patched RTL, and the spare-cell patch of the
# routed layout with its own GDS in the ORFS variant version_eco. Read after
# flow.mk and eco/eco.mk.

ECO_SYNTH          := $(ECO_BUILD)/synth.v
VERSION_ECO        := $(FLOW_BUILD)/results/asap7/isopod_rss/version_eco
VERSION_ECO_LAYER  ?= M4
VERSION_ECO_INPUTS  = $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,version_eco.tcl version_eco_route.tcl \
	version_eco_splice.py version_eco_netlist.tcl)
VERSION_ECO_ENV     = ECO_TOP_LAYER=$(VERSION_ECO_LAYER) ECO_BOTTOM_LAYER=M2 ECO_NETS=$(VERSION_ECO)/nets.txt \
	ECO_PATCHED_DEF=$(VERSION_ECO)/patched.def ECO_ROUTED_DEF=$(VERSION_ECO)/routed.def \
	ECO_FINAL_DEF=$(VERSION_ECO)/6_final.def ECO_NETLIST=$(VERSION_ECO)/6_final.v \
	ECO_SDC=$(VERSION_ECO)/6_final.sdc ECO_REPORT_DIR=$(VERSION_ECO)
VERSION_ECO_SPLICE  = python3 $(PROJECT_ROOT)/flow/version_eco_splice.py $(PROJECT_ROOT)/$(ECO_BUILD)/start.def \
	$(VERSION_ECO)/patched.def $(VERSION_ECO)/routed.def $(VERSION_ECO)/nets.txt $(VERSION_ECO)/6_final.def \
	--report $(FLOW_REPORTS)/version_eco_layers.txt
VERSION_ECO_RUN     = $(VERSION_ECO_ENV) $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
	> $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/$(1).log; exit 1; }

.PHONY: eco-synth version-eco

# Synthesize the patched RTL as the synth stage does
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SOURCE)/design.json $(PROJECT_ROOT)/tools/synth.tcl $(FLOW_SDC)
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	rm -rf $(ECO_BUILD)/synth_stages
	FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl $(ECO_SOURCE)/synthesis.json $(FLOW_SDC) \
	  $@ $(ECO_BUILD)/reports $(ECO_BUILD)/synth_stages $(NUM_CORES) > $(ECO_BUILD)/logs/synth.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/synth.log; rm -f $@; exit 1; }
	cat $(ECO_BUILD)/reports/synth_cells.txt

# Patch the routed layout with spare cells, route the patch's nets alone and
# stream the GDS. The start layout is kept for the frozen check.
version-eco: final
	$(call flow_stage,version_eco,final,$(VERSION_ECO_INPUTS),\
	  rm -rf $(VERSION_ECO) && mkdir -p $(VERSION_ECO) $(FLOW_BUILD)/logs/asap7/isopod_rss/version_eco $(PROJECT_ROOT)/$(ECO_BUILD) && \
	  cp $(FLOW_RESULTS)/6_final.def $(PROJECT_ROOT)/$(ECO_BUILD)/start.def && \
	  $(call VERSION_ECO_RUN,version_eco) && \
	  $(call VERSION_ECO_RUN,version_eco_route) && \
	  $(VERSION_ECO_SPLICE) && \
	  $(call VERSION_ECO_RUN,version_eco_netlist) && \
	  $(ORFS) FLOW_VARIANT=version_eco do-gds > $(FLOW_BUILD)/logs/version_eco_gds.log 2>&1 && \
	  for kind in def gds v sdc; do cp $(VERSION_ECO)/6_final.$$kind $(FLOW_BUILD)/results/version_eco.$$kind || exit 1; done && \
	  grep -E "^(nets rerouted|layers changed|other nets)" $(FLOW_REPORTS)/version_eco_layers.txt)
