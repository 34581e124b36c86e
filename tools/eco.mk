# Version ECO: synthesis of the patched RTL, and the spare-cell patch of the
# routed layout with its own GDS in the ORFS variant version_eco. Read after
# flow.mk and eco/eco.mk.

ECO_SYNTH          := $(ECO_BUILD)/synth.v
VERSION_ECO        := $(FLOW_BUILD)/results/asap7/isopod_rss/version_eco
VERSION_ECO_LAYER  ?= M4
VERSION_ECO_INPUTS  = $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,version_eco.tcl version_eco_route.tcl \
	version_eco_splice.py version_eco_netlist.tcl) $(PROJECT_ROOT)/rtl/rss_config.sv $(PROJECT_ROOT)/$(ECO_SOURCE)/rtl/rss_config.sv

# ID versions of the release RTL and of the patched copy. These expand when
# a recipe runs, after eco-source has made the copy.
ECO_ID_VERSION      = $(firstword $(shell python3 $(PROJECT_ROOT)/scripts/id_version.py $(1) --root $(PROJECT_ROOT)))
ECO_VERSIONS        = ECO_BASE_VERSION=$(call ECO_ID_VERSION,$(PROJECT_ROOT)/$(CONFIG)) \
	ECO_VERSION=$(call ECO_ID_VERSION,$(PROJECT_ROOT)/$(ECO_CONFIG))

VERSION_ECO_ENV     = $(ECO_VERSIONS) ECO_TOP_LAYER=$(VERSION_ECO_LAYER) ECO_BOTTOM_LAYER=M2 ECO_NETS=$(VERSION_ECO)/nets.txt \
	ECO_PATCHED_DEF=$(VERSION_ECO)/patched.def ECO_ROUTED_DEF=$(VERSION_ECO)/routed.def \
	ECO_FINAL_DEF=$(VERSION_ECO)/6_final.def ECO_NETLIST=$(VERSION_ECO)/6_final.v \
	ECO_SDC=$(VERSION_ECO)/6_final.sdc ECO_REPORT_DIR=$(VERSION_ECO)
VERSION_ECO_SPLICE  = python3 $(PROJECT_ROOT)/flow/version_eco_splice.py $(PROJECT_ROOT)/$(ECO_BUILD)/start.def \
	$(VERSION_ECO)/patched.def $(VERSION_ECO)/routed.def $(VERSION_ECO)/nets.txt $(VERSION_ECO)/6_final.def \
	--report $(FLOW_REPORTS)/version_eco_layers.txt
VERSION_ECO_RUN     = $(VERSION_ECO_ENV) $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
	> $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/$(1).log; exit 1; }

.PHONY: eco-synth version-eco version-eco-case eco-unit-test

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
version-eco: final eco-source
	$(call flow_stage,version_eco,final,$(VERSION_ECO_INPUTS),\
	  rm -rf $(VERSION_ECO) && mkdir -p $(VERSION_ECO) $(FLOW_BUILD)/logs/asap7/isopod_rss/version_eco $(PROJECT_ROOT)/$(ECO_BUILD) && \
	  cp $(FLOW_RESULTS)/6_final.def $(PROJECT_ROOT)/$(ECO_BUILD)/start.def && \
	  $(call VERSION_ECO_RUN,version_eco) && \
	  $(call VERSION_ECO_RUN,version_eco_route) && \
	  $(VERSION_ECO_SPLICE) && \
	  $(call VERSION_ECO_RUN,version_eco_netlist) && \
	  $(ORFS) FLOW_VARIANT=version_eco do-gds > $(FLOW_BUILD)/logs/version_eco_gds.log 2>&1 && \
	  for kind in def gds v sdc; do cp $(VERSION_ECO)/6_final.$$kind $(FLOW_BUILD)/results/version_eco.$$kind || exit 1; done && \
	  grep -E "^(Version|Register|Hold enable|Gate|Patch)" $(FLOW_BUILD)/logs/version_eco.log && \
	  grep -E "^(nets rerouted|layers changed|other nets)" $(FLOW_REPORTS)/version_eco_layers.txt)

# Run the stage's search on the release layout with the data mux's hold
# enable and hold term swapped (tests/cases). It must stop at the hold check.
VERSION_ECO_CASE := $(FLOW_BUILD)/results/asap7/isopod_rss/version_eco_case
version-eco-case: eco-source
	@test -s $(FLOW_RESULTS)/6_final.def || { echo "eco case: no routed layout $(FLOW_RESULTS)/6_final.def"; exit 1; }
	@rm -rf $(VERSION_ECO_CASE) && mkdir -p $(VERSION_ECO_CASE) $(FLOW_BUILD)/logs
	@sed -f $(PROJECT_ROOT)/tests/cases/eco_hold_enable_swapped.sed $(FLOW_RESULTS)/6_final.def > $(VERSION_ECO_CASE)/case.def
	@if cmp -s $(FLOW_RESULTS)/6_final.def $(VERSION_ECO_CASE)/case.def; then echo "eco case: the edit did not apply"; exit 1; fi
	@echo "eco case: search on the layout with the hold enable swapped, log in $(FLOW_BUILD)/logs/version_eco_case.log"
	@$(ECO_VERSIONS) ECO_CASE_DEF=$(VERSION_ECO_CASE)/case.def ECO_CASE_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_TOP_LAYER=$(VERSION_ECO_LAYER) \
	  ECO_NETS=$(VERSION_ECO_CASE)/nets.txt ECO_PATCHED_DEF=$(VERSION_ECO_CASE)/patched.def ECO_SDC=$(VERSION_ECO_CASE)/patched.sdc \
	  $(ORFS) FLOW_VARIANT=version_eco_case run RUN_SCRIPT=$(PROJECT_ROOT)/flow/version_eco_case.tcl \
	  RUN_LOG_NAME_STEM=version_eco_case > $(FLOW_BUILD)/logs/version_eco_case.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "eco case: FAIL the search passed a register that does not hold"; exit 1; fi; \
	grep -E "FLW-0058" $(FLOW_BUILD)/logs/version_eco_case.log \
	  || { echo "eco case: FAIL the search stopped for another reason"; tail -5 $(FLOW_BUILD)/logs/version_eco_case.log; exit 1; }; \
	echo "eco case: refused"

# Run the configuration unit's patched bench on the patched RTL, where it
# must pass, and on the release RTL, where it must fail on the ID reads alone
ECO_UNIT_BUILD := $(ECO_BUILD)/unit
ECO_SIMULATOR  ?= poppy
ECO_UNIT_FILES  = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))'
eco-unit-test: eco-source
	@rm -rf $(ECO_UNIT_BUILD) && mkdir -p $(ECO_UNIT_BUILD)
	@$(ECO_UNIT_FILES) $(ECO_SOURCE)/design.json > $(ECO_UNIT_BUILD)/patched.f
	@$(ECO_UNIT_FILES) design.json > $(ECO_UNIT_BUILD)/release.f
	@for list in patched release; do echo $(ECO_SOURCE)/tests/unit/rss_config_tb.sv >> $(ECO_UNIT_BUILD)/$$list.f; done
	@echo "eco unit: patched bench on the patched RTL, log in $(ECO_UNIT_BUILD)/patched.log"
	@$(ECO_SIMULATOR) sim -f $(ECO_UNIT_BUILD)/patched.f --top rss_config_tb --seed 1 > $(ECO_UNIT_BUILD)/patched.log 2>&1; \
	status=$$?; tail -n 2 $(ECO_UNIT_BUILD)/patched.log; \
	if [ $$status -ne 0 ] || ! grep -q "^[0-9]* checks, 0 errors" $(ECO_UNIT_BUILD)/patched.log \
	  || [ "$$(tail -n 1 $(ECO_UNIT_BUILD)/patched.log)" != PASS ]; then echo "eco unit: FAIL on the patched RTL"; exit 1; fi
	@echo "eco unit: patched bench on the release RTL, log in $(ECO_UNIT_BUILD)/release.log"
	@$(ECO_SIMULATOR) sim -f $(ECO_UNIT_BUILD)/release.f --top rss_config_tb --seed 1 > $(ECO_UNIT_BUILD)/release.log 2>&1; \
	grep "^FAIL at" $(ECO_UNIT_BUILD)/release.log | head -n 3; \
	$(ECO_VERSIONS); \
	id_value() { printf '00000000%08x' $$(( ($$1 << 20) | (4 << 16) | 0x1550 )); }; \
	[ -n "$$ECO_BASE_VERSION" ] && [ -n "$$ECO_VERSION" ] || { echo "eco unit: FAIL no ID version read"; exit 1; }; \
	failures=$$(grep -c "^FAIL at" $(ECO_UNIT_BUILD)/release.log); \
	id_failures=$$(grep -c "^FAIL at cycle [0-9]*: ID.* value: $$(id_value $$ECO_BASE_VERSION), expected $$(id_value $$ECO_VERSION)" \
	  $(ECO_UNIT_BUILD)/release.log); \
	if [ "$$failures" -eq 0 ] || [ "$$failures" -ne "$$id_failures" ]; then \
	  echo "eco unit: FAIL the release RTL gave $$failures failures, $$id_failures of them on the ID reads"; exit 1; fi; \
	echo "eco unit: the release RTL failed the ID reads alone ($$failures), as it must"; \
	echo "eco unit: PASS"
