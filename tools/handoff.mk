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
HANDOFF_RELEASE  ?= 1.7
HANDOFF_REVISION ?= $(HANDOFF_RELEASE)
# The configuration whose layout this revision was patched from, if any
HANDOFF_BASE_CONFIG ?=

# The metal revision of the release, whose views are built beside the release's
HANDOFF_ECO_CONFIG  ?= $(PROJECT_ROOT)/signoff/isopod_rss_eco.toml
HANDOFF_ECO_DIR     ?= $(PROJECT_ROOT)/build/handoff_eco
HANDOFF_ECO_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/handoff_eco
HANDOFF_ECO_VARS     = HANDOFF_CONFIG=$(HANDOFF_ECO_CONFIG) HANDOFF_DIR=$(HANDOFF_ECO_DIR) \
	HANDOFF_SIGNOFF=$(HANDOFF_ECO_SIGNOFF) HANDOFF_BASE_CONFIG=$(HANDOFF_CONFIG) \
	HANDOFF_REVISION="$(HANDOFF_RELEASE).1, metal revision of release $(HANDOFF_RELEASE)"

# The layout that sign-off judges, from [files] of its configuration
HANDOFF_LOOKUP    = python3 $(PROJECT_ROOT)/scripts/signoff_config.py $(HANDOFF_CONFIG)

.PHONY: handoff handoff-release handoff-eco handoff-compare handoff-layout handoff-parasitics handoff-models handoff-clock \
	handoff-integration handoff-manifest handoff-cases

# Build the release's views. The metal revision's targets below serve the
# version ECO of release 1.4, which is no longer built.
handoff:
	@+$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-release

handoff-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-manifest 2>&1 | sed -u "s/^/$(HANDOFF_RELEASE): /"; \
	status=$${PIPESTATUS[0]}; \
	echo "$(HANDOFF_RELEASE): handoff: views in $(HANDOFF_DIR), $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

handoff-eco:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-manifest $(HANDOFF_ECO_VARS) 2>&1 \
	  | sed -u "s/^/$(HANDOFF_RELEASE).1: /"; \
	status=$${PIPESTATUS[0]}; \
	echo "$(HANDOFF_RELEASE).1: handoff: views in $(HANDOFF_ECO_DIR), $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Compare the metal revision's views with the release's. Pins, outline,
# instances and the held masks must be the same.
handoff-compare:
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) python3 $(PROJECT_ROOT)/scripts/compare_handoff.py $(HANDOFF_DIR) $(HANDOFF_ECO_DIR) \
	  --config $(HANDOFF_ECO_CONFIG) --out $(HANDOFF_ECO_DIR)/COMPARISON.txt; \
	status=$$?; echo "handoff: comparison took $$(( $$(date +%s) - start )) s"; exit $$status

# Name the revision, its ID register version and its start layout, which for
# a patched revision must be the layout of the configuration it was patched
# from. Then copy the GDS, write the abstract and the netlists, and check the
# abstract.
handoff-layout:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	@def=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file def) && gds=$(PROJECT_ROOT)/$$($(HANDOFF_LOOKUP) file gds) || exit 1; \
	test -s $$def || { echo "handoff: no layout $$def"; exit 1; }; \
	test -s $$gds || { echo "handoff: no GDS $$gds"; exit 1; }; \
	start=$$(date +%s); \
	echo "handoff: revision $(HANDOFF_REVISION)"; \
	version=$$(python3 $(PROJECT_ROOT)/scripts/id_version.py $(HANDOFF_CONFIG) --root $(PROJECT_ROOT)) || exit 1; \
	echo "handoff: ID register version $${version% *} in $${version#* }"; \
	start_layout=$$($(HANDOFF_LOOKUP) frozen start 2>/dev/null || $(HANDOFF_LOOKUP) file def); \
	start_hash=$$(sha256sum < $(PROJECT_ROOT)/$$start_layout | cut -c1-64); \
	if [ -n "$(HANDOFF_BASE_CONFIG)" ]; then \
	  base=$$(python3 $(PROJECT_ROOT)/scripts/signoff_config.py $(HANDOFF_BASE_CONFIG) file def) || exit 1; \
	  base_hash=$$(sha256sum < $(PROJECT_ROOT)/$$base | cut -c1-64); \
	  [ "$$start_hash" = "$$base_hash" ] \
	    || { echo "handoff: FAIL start layout $$start_layout is not $$base ($${start_hash:0:16}, $${base_hash:0:16})"; exit 1; }; \
	  echo "handoff: start layout $$start_layout is $$base"; \
	fi; \
	{ echo "Revision $(HANDOFF_REVISION)"; \
	  echo "ID register version $${version% *}, read from $${version#* }"; \
	  echo "Start layout $$start_layout, sha256 $$start_hash"; } > $(HANDOFF_WORK)/revision.txt; \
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
	  cat work/revision.txt; \
	  echo; \
	  find . -path ./work -prune -o -type f ! -name MANIFEST.txt ! -name COMPARISON.txt -print | sort | while read -r file; do \
	    printf '%-44s %12d  %s\n' "$${file#./}" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-16)"; \
	  done; } > MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# Run the abstract check, the integration reading and the comparison of two
# abstracts on bad inputs from tests/cases, each of which they must refuse.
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
	echo "cases: comparison of the abstract with a pin moved"; \
	mkdir -p $(HANDOFF_CASES)/moved/lef; \
	sed -f $(PROJECT_ROOT)/tests/cases/lef_pin_moved.sed $$good > $(HANDOFF_CASES)/moved/lef/$(HANDOFF_TOP).lef; \
	if cmp -s $$good $(HANDOFF_CASES)/moved/lef/$(HANDOFF_TOP).lef; then echo "cases: lef_pin_moved did not apply"; exit 1; fi; \
	if python3 $(PROJECT_ROOT)/scripts/compare_handoff.py $(HANDOFF_CASES)/good $(HANDOFF_CASES)/moved --only lef \
	  --out $(HANDOFF_CASES)/moved/COMPARISON.txt | grep -E "FAULT|FAIL|PASS"; [ $${PIPESTATUS[0]} -eq 0 ]; \
	then echo "cases: the comparison passed a moved pin"; \
	elif grep -q "FAULT pin rx_tvalid moved" $(HANDOFF_CASES)/moved/COMPARISON.txt; then refused=$$((refused + 1)); \
	else echo "cases: the comparison failed the moved pin for another reason"; fi; \
	echo "cases: $$refused of 6 bad handoff inputs refused"; \
	[ $$refused -eq 6 ]
