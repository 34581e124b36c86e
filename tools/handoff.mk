# Hard macro views for chip integration

SHELL            := /bin/bash
HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef PROJECT_ROOT
PROJECT_ROOT     := $(abspath $(dir $(HANDOFF_MAKEFILE))/..)
endif
FLOW_HOME        ?= /opt/orfs/flow
LAYOUT_TOOL      ?= /usr/local/bin/laypnr
HANDOFF_CONFIG   ?= $(PROJECT_ROOT)/signoff/isopod_rss.toml
HANDOFF_DIR      ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_SIGNOFF  ?= $(PROJECT_ROOT)/build/signoff/handoff
HANDOFF_CORNERS  ?= SS FF TT
HANDOFF_MODES    ?= func shift
HANDOFF_THREADS  ?= 4
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_TOP      := isopod_rss

# The layout that sign-off judges, from [files] of its configuration
HANDOFF_LOOKUP    = python3 $(PROJECT_ROOT)/scripts/signoff_config.py $(HANDOFF_CONFIG)

.PHONY: handoff handoff-layout handoff-parasitics handoff-models handoff-clock handoff-integration handoff-manifest handoff-cases

handoff: handoff-manifest
	@echo "handoff: views in $(HANDOFF_DIR)"

# Copy the GDS, write the abstract and the netlists, and check the abstract
handoff-layout:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	@def=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file def) && gds=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file gds) || exit 1; \
	test -s $$def || { echo "handoff: no layout $$def"; exit 1; }; \
	test -s $$gds || { echo "handoff: no GDS $$gds"; exit 1; }; \
	start=$$(date +%s); \
	echo "handoff: GDS from $$gds"; \
	cp $$gds $(HANDOFF_DIR)/gds/$(HANDOFF_TOP).gds || exit 1; \
	echo "handoff: abstract and netlists from $$def, log in $(HANDOFF_WORK)/abstract.log"; \
	FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$$def \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/flow/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }; \
	grep "^handoff:" $(HANDOFF_WORK)/abstract.log; \
	python3 $(PROJECT_ROOT)/scripts/check_lef.py $(HANDOFF_DIR)/lef/$(HANDOFF_TOP).lef $$def || exit 1; \
	echo "handoff: layout views took $$(( $$(date +%s) - start )) s"

# Take the parasitics and the constraints as read from the sign-off command's
# own run on this layout. Its --only parasitics run extracts once (ASAP7 has
# one set of rules, so SS, FF and TT are the same file) and reads every mode at
# every corner. The run is kept beside a hash of the layout and is not repeated
# while the layout is unchanged.
handoff-parasitics: handoff-layout
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	@def=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file def) || exit 1; \
	start=$$(date +%s); \
	want=$$(sha256sum < $$def | cut -c1-64); \
	if [ "$$want" = "$$(cat $(HANDOFF_SIGNOFF).layout 2>/dev/null)" ]; then \
	  echo "handoff: sign-off parasitics of this layout already in $(HANDOFF_SIGNOFF)"; \
	else \
	  rm -f $(HANDOFF_SIGNOFF).layout; \
	  echo "handoff: sign-off parasitics run, log in $(HANDOFF_SIGNOFF).log (about half an hour)"; \
	  cd $(PROJECT_ROOT) && signoff run $(HANDOFF_CONFIG) --only parasitics --out $(HANDOFF_SIGNOFF) -j 2 \
	    > $(HANDOFF_SIGNOFF).log 2>&1; \
	  tail -n 3 $(HANDOFF_SIGNOFF).log; \
	  grep -qE "^PASS +parasitics" $(HANDOFF_SIGNOFF).log || { echo "handoff: FAIL the parasitics check did not pass"; exit 1; }; \
	  echo $$want > $(HANDOFF_SIGNOFF).layout; \
	fi; \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$$corner.spef || exit 1; \
	  ln -sfn ../spef/$(HANDOFF_TOP)_$$corner.spef $(HANDOFF_WORK)/$$corner.spef; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/effective.sdc $(HANDOFF_DIR)/sdc/$(HANDOFF_TOP)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done; \
	echo "handoff: parasitics and constraints took $$(( $$(date +%s) - start )) s"

# Write one timing model for each corner, each in a session of its own, from
# the functional constraints without set_driving_cell, which the model writer
# would add to every arc through the clock port
handoff-models: handoff-parasitics
	@mkdir -p $(HANDOFF_DIR)/liberty
	@def=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file def) && sdc=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) mode-sdc func) || exit 1; \
	start=$$(date +%s); \
	grep -v '^ *set_driving_cell' $$sdc > $(HANDOFF_WORK)/func_model.sdc; \
	echo "handoff: models from $$(basename $$sdc) less $$(grep -c '^ *set_driving_cell' $$sdc) set_driving_cell lines"; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner model, log in $(HANDOFF_WORK)/model_$$corner.log"; \
	  FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$$corner HANDOFF_DEF=$$def HANDOFF_SPEF=$(HANDOFF_WORK)/$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_LIBERTY=$(HANDOFF_DIR)/liberty/$(HANDOFF_TOP)_$$corner.lib \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/flow/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	done; \
	echo "handoff: models took $$(( $$(date +%s) - start )) s"

# Report the clock tree on the sign-off parasitics
handoff-clock: handoff-parasitics
	@def=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file def) || exit 1; \
	start=$$(date +%s); \
	CLOCK_DEF=$$def CLOCK_SPEF_DIR=$(HANDOFF_WORK) CLOCK_REPORT_DIR=$(HANDOFF_WORK)/clock \
	  CLOCK_REPORT=$(HANDOFF_DIR)/clock_report.txt \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/checks.mk clock-report > $(HANDOFF_WORK)/clock.log 2>&1; \
	status=$$?; grep "^clock:" $(HANDOFF_WORK)/clock.log | grep -v "started\|finished\|reading\|done"; \
	echo "handoff: clock report took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Read the abstract and the models as the top would
handoff-integration: handoff-layout handoff-models
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  INTEGRATION_REPORT=$(HANDOFF_DIR)/integration_figures.txt \
	  openroad -exit -no_splash -threads 1 $(PROJECT_ROOT)/scripts/integration_figures.tcl \
	  > $(HANDOFF_WORK)/integration.log 2>&1; \
	status=$$?; grep "^integration:" $(HANDOFF_WORK)/integration.log; exit $$status

# List every view with its size and hash
handoff-manifest: handoff-layout handoff-parasitics handoff-models handoff-clock handoff-integration
	@cd $(HANDOFF_DIR) && { \
	  echo "Views of $(HANDOFF_TOP) written by make handoff from commit $$(git -C $(PROJECT_ROOT) rev-parse --short HEAD)"; \
	  echo "Layout $$($(HANDOFF_LOOKUP) file def), GDS $$($(HANDOFF_LOOKUP) file gds)"; \
	  echo; \
	  find . -path ./work -prune -o -type f ! -name MANIFEST.txt -print | sort | while read -r file; do \
	    printf '%-44s %12d  %s\n' "$${file#./}" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-16)"; \
	  done; } > MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# Run the abstract check and the integration reading on bad inputs from
# tests/cases, each of which they must refuse
HANDOFF_CASES    ?= $(PROJECT_ROOT)/build/checks/cases/handoff
handoff-cases:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/good/work $(HANDOFF_CASES)/good/lef $(HANDOFF_CASES)/good/netlist
	@def=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file def) || exit 1; \
	echo "cases: abstract of $$def"; \
	FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_CASES)/good HANDOFF_DEF=$$def \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/flow/handoff_abstract.tcl \
	  > $(HANDOFF_CASES)/abstract.log 2>&1 || { tail -5 $(HANDOFF_CASES)/abstract.log; exit 1; }; \
	good=$(HANDOFF_CASES)/good/lef/$(HANDOFF_TOP).lef; \
	refused=0; \
	for case in lef_missing_pin lef_supply_on_m7 lef_open_m5; do \
	  echo "cases: abstract check on $$case"; \
	  sed -f $(PROJECT_ROOT)/tests/cases/$$case.sed $$good > $(HANDOFF_CASES)/$$case.lef; \
	  if cmp -s $$good $(HANDOFF_CASES)/$$case.lef; then echo "cases: $$case did not apply"; exit 1; fi; \
	  if python3 $(PROJECT_ROOT)/scripts/check_lef.py $(HANDOFF_CASES)/$$case.lef $$def | tail -3; \
	    [ $${PIPESTATUS[0]} -eq 0 ]; then echo "cases: the abstract check passed $$case"; \
	  else refused=$$((refused + 1)); fi; \
	done; \
	echo "cases: integration reading with the abstract missing"; \
	mkdir -p $(HANDOFF_CASES)/missing/liberty; \
	cp $(PROJECT_ROOT)/tests/cases/truncated_model.lib $(HANDOFF_CASES)/missing/liberty/$(HANDOFF_TOP)_SS.lib; \
	if FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_CASES)/missing HANDOFF_CORNERS=SS \
	  INTEGRATION_REPORT=$(HANDOFF_CASES)/missing/figures.txt \
	  openroad -exit -no_splash -threads 1 $(PROJECT_ROOT)/scripts/integration_figures.tcl 2>&1 | grep "^integration:"; \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "cases: integration reading passed without an abstract"; \
	else refused=$$((refused + 1)); fi; \
	echo "cases: integration reading with a truncated model"; \
	mkdir -p $(HANDOFF_CASES)/truncated/lef $(HANDOFF_CASES)/truncated/liberty; \
	cp $$good $(HANDOFF_CASES)/truncated/lef/; \
	cp $(PROJECT_ROOT)/tests/cases/truncated_model.lib $(HANDOFF_CASES)/truncated/liberty/$(HANDOFF_TOP)_SS.lib; \
	if FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_CASES)/truncated HANDOFF_CORNERS=SS \
	  INTEGRATION_REPORT=$(HANDOFF_CASES)/truncated/figures.txt \
	  openroad -exit -no_splash -threads 1 $(PROJECT_ROOT)/scripts/integration_figures.tcl 2>&1 | grep "^integration:"; \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "cases: integration reading passed a truncated model"; \
	else refused=$$((refused + 1)); fi; \
	echo "cases: $$refused of 5 bad handoff inputs refused"; \
	[ $$refused -eq 5 ]
