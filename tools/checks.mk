# Project checks on the flow's results

FLOW_HOME      ?= /opt/orfs/flow
CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef PROJECT_ROOT
PROJECT_ROOT   := $(abspath $(dir $(CHECKS_MAKEFILE))/..)
endif
FLOW_BUILD     ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS   ?= $(FLOW_BUILD)/results/asap7/isopod_rss/base
CHECKS_BUILD   ?= $(PROJECT_ROOT)/build/checks
CHECK_THREADS  ?= 4
LAYOUT_TOOL    ?= /usr/local/bin/laypnr
SIMULATOR      ?= poppy
EQUIVALENCE    ?= eqcheck
SYNTHESIS      ?= gatesyn

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR  := $(CHECK_PLATFORM)/lib/NLDM
CHECK_MACROS   := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
CHECK_SS_LIBS   = $(wildcard $(foreach vt,LVT RVT SLVT,$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_RTL       = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
CHECK_MODELS    = $(wildcard $(PROJECT_ROOT)/rtl/models/*.sv)

# The newest database of the flow, and the netlist written from it. The
# newest, not the furthest, is taken, because a stage run again leaves the
# later stages' results of the run before in place.
LAST_DATABASE   = $(firstword $(shell ls -t $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final 7_eco,$(FLOW_RESULTS)/$(stage).odb)) 2>/dev/null))
CHECK_NETLIST  := $(CHECKS_BUILD)/netlist/isopod_rss.v
CELL_MODELS    := $(CHECKS_BUILD)/cells

.PHONY: check-netlist cell-models clock-report clock-path clock-slew clock-slew-cases path-report scan-sim xprop xprop-rtl xprop-netlist equivalence check-flow check-cases

# Write the netlist of the last database without taps and fillers
check-netlist:
	@test -n "$(LAST_DATABASE)" || { echo "netlist: no placed database in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(dir $(CHECK_NETLIST))
	@echo "netlist: writing $(notdir $(CHECK_NETLIST)) from $(notdir $(LAST_DATABASE))"
	NETLIST_SOURCE=$(LAST_DATABASE) NETLIST_TARGET=$(CHECK_NETLIST) \
	  $(LAYOUT_TOOL) -exit -no_splash $(PROJECT_ROOT)/tools/write_netlist.tcl > $(CHECKS_BUILD)/netlist/write.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/netlist/write.log; exit 1; }
	@echo "$(notdir $(LAST_DATABASE))" > $(CHECKS_BUILD)/netlist/source.txt

# Copy the kit's cell models once for each threshold flavour. The kit ships
# them under the RVT names only; the functions are the same.
cell-models:
	@mkdir -p $(CELL_MODELS)
	@for model in $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CELL_MODELS)/$$name.v; \
	  for flavour in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODELS)/$${name}_$$flavour.v; \
	  done; \
	done
	@ls $(CELL_MODELS)/*.v > /dev/null

# Report insertion delay, skew, hold buffers and SLVT share
clock-report:
	@mkdir -p $(CHECKS_BUILD)/clock
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash $(PROJECT_ROOT)/scripts/clock_report.tcl

# Report the worst paths by class and the hold buffers on the sign-off
# parasitics of the newest sign-off run
PATH_SIGNOFF   ?= $(patsubst %/parasitics/SS.spef,%,$(firstword $(shell ls -t $(wildcard $(PROJECT_ROOT)/build/signoff/*/parasitics/SS.spef) 2>/dev/null)))
path-report:
	@mkdir -p $(CHECKS_BUILD)/paths
	FLOW_HOME=$(FLOW_HOME) PATH_SIGNOFF=$(PATH_SIGNOFF) openroad -exit -no_splash -threads 1 $(PROJECT_ROOT)/scripts/path_report.tcl

# Hold the slew at every pin of the clock tree to the constraints' limit, on
# the parasitics of the newest sign-off run, in both modes at every corner
CLOCK_SLEW_DEF    ?= $(PROJECT_ROOT)/build/flow/results/6_final.def
CLOCK_SLEW_SDC    ?= $(PROJECT_ROOT)/constraints
CLOCK_SLEW_DIR    ?= $(CHECKS_BUILD)/clock
CLOCK_SLEW_SCENES ?= func:SS func:TT func:FF shift:SS shift:TT shift:FF
CLOCK_SLEW_JOBS   ?= 3
clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)
	FLOW_HOME=$(FLOW_HOME) PATH_SIGNOFF=$(PATH_SIGNOFF) SLEW_DEF=$(CLOCK_SLEW_DEF) SLEW_SDC_DIR=$(CLOCK_SLEW_SDC) \
	  SLEW_DIR=$(CLOCK_SLEW_DIR) SLEW_SCENES="$(CLOCK_SLEW_SCENES)" SLEW_JOBS=$(CLOCK_SLEW_JOBS) \
	  openroad -exit -no_splash -threads 1 $(PROJECT_ROOT)/scripts/clock_slew.tcl

# Run the slew check on constraints with the limit lowered under the tree's
# slew and with the limit given twice; it must refuse both. Only the typical
# corner of mode func is timed.
CLOCK_SLEW_CASES ?= $(CHECKS_BUILD)/cases/slew
clock-slew-cases:
	@rm -rf $(CLOCK_SLEW_CASES)
	@for case in clock_slew_lowered clock_slew_twice; do \
	  mkdir -p $(CLOCK_SLEW_CASES)/$$case; \
	  for mode in func shift; do \
	    sed -f $(PROJECT_ROOT)/tests/cases/$$case.sed $(CLOCK_SLEW_SDC)/isopod_rss_$$mode.sdc \
	      > $(CLOCK_SLEW_CASES)/$$case/isopod_rss_$$mode.sdc; \
	    if cmp -s $(CLOCK_SLEW_SDC)/isopod_rss_$$mode.sdc $(CLOCK_SLEW_CASES)/$$case/isopod_rss_$$mode.sdc; \
	    then echo "cases: $$case.sed did not apply"; exit 1; fi; \
	  done; \
	  echo "cases: clock slew on constraints with $$case.sed applied, log in $(CLOCK_SLEW_CASES)/$$case/run.log"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) clock-slew CLOCK_SLEW_SDC=$(CLOCK_SLEW_CASES)/$$case \
	    CLOCK_SLEW_DIR=$(CLOCK_SLEW_CASES)/$$case/run CLOCK_SLEW_SCENES=func:TT > $(CLOCK_SLEW_CASES)/$$case/run.log 2>&1; \
	  then echo "cases: clock slew passed $$case"; exit 1; fi; \
	  grep "^slew: \(MISS\|FAIL\)" $(CLOCK_SLEW_CASES)/$$case/run.log; \
	  case $$case in clock_slew_lowered) expected="slew: MISS";; *) expected="not exactly one";; esac; \
	  grep -q "$$expected" $(CLOCK_SLEW_CASES)/$$case/run.log \
	    || { echo "cases: clock slew failed $$case for another reason"; exit 1; }; \
	done; \
	echo "cases: clock slew refused both"

# Break down the latency of the latest clock sinks at SS in mode func
CLOCK_PATH_DEF ?= $(FLOW_RESULTS)/6_final.def
clock-path:
	@mkdir -p $(CHECKS_BUILD)/clock
	@test -r $(CLOCK_PATH_DEF) || { echo "clock path: FAIL no layout at $(CLOCK_PATH_DEF)"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) CLOCK_DEF=$(CLOCK_PATH_DEF) CLOCK_SINKS=5 CLOCK_PATH_REPORT=$(CHECKS_BUILD)/clock/path-func-ss.txt \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) $(PROJECT_ROOT)/scripts/clock_path.tcl > $(CHECKS_BUILD)/clock/path-func-ss.log 2>&1 \
	  || { tail -3 $(CHECKS_BUILD)/clock/path-func-ss.log; exit 1; }
	@cat $(CHECKS_BUILD)/clock/path-func-ss.txt

# Shift through every scan chain of the netlist
SCAN_BUILD     ?= $(CHECKS_BUILD)/scan
SCAN_NETLIST   ?= $(CHECK_NETLIST)
scan-sim: $(if $(filter $(CHECK_NETLIST),$(SCAN_NETLIST)),check-netlist) cell-models
	@mkdir -p $(SCAN_BUILD)
	@{ ls $(CELL_MODELS)/*.v; ls $(CHECK_MODELS); echo $(SCAN_NETLIST); \
	   echo $(PROJECT_ROOT)/tests/scan/isopod_rss_scan_tb.sv; } > $(SCAN_BUILD)/files.f
	@python3 $(PROJECT_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) \
	  --header $(SCAN_BUILD)/scan_chains.svh --report $(SCAN_BUILD)/chains.txt; traced=$$?; \
	echo "scan: simulating the shift, log in $(SCAN_BUILD)/sim.log"; \
	cd $(SCAN_BUILD) && $(SIMULATOR) sim -f files.f -nospecify +incdir+$(SCAN_BUILD) --top isopod_rss_scan_tb \
	  --threads $(CHECK_THREADS) --seed 1 > sim.log 2>&1; simulated=$$?; \
	grep -E "^scan: chain|passed|failed|rror" sim.log | head -40; \
	if [ $$traced -ne 0 ] || [ $$simulated -ne 0 ]; then echo "scan: FAIL"; exit 1; fi; \
	echo "scan: PASS"

# Run the four-state reset bench on the RTL and on the netlist
XPROP_BUILD    ?= $(CHECKS_BUILD)/xprop
XPROP_RTL      ?= $(addprefix $(PROJECT_ROOT)/,$(CHECK_RTL))
XPROP_NETLIST  ?= $(CHECK_NETLIST)
xprop: xprop-rtl xprop-netlist

xprop-rtl: cell-models
	@mkdir -p $(XPROP_BUILD)
	@{ ls $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*[0-9].v; ls $(CHECK_MODELS); printf '%s\n' $(XPROP_RTL); \
	   echo $(PROJECT_ROOT)/tests/xprop/isopod_rss_xprop_tb.sv; } > $(XPROP_BUILD)/rtl.f
	@echo "xprop: RTL, log in $(XPROP_BUILD)/rtl.log"
	@cd $(XPROP_BUILD) && $(SIMULATOR) sim -f rtl.f -nospecify --top isopod_rss_xprop_tb --threads $(CHECK_THREADS) \
	  --seed 1 > rtl.log 2>&1; status=$$?; grep -E "^xprop|passed|rror" rtl.log; \
	if [ $$status -ne 0 ]; then echo "xprop: RTL FAIL"; exit 1; fi; echo "xprop: RTL PASS"

xprop-netlist: $(if $(filter $(CHECK_NETLIST),$(XPROP_NETLIST)),check-netlist) cell-models
	@mkdir -p $(XPROP_BUILD)
	@{ ls $(CELL_MODELS)/*.v; ls $(CHECK_MODELS); echo $(XPROP_NETLIST); \
	   echo $(PROJECT_ROOT)/tests/xprop/isopod_rss_xprop_tb.sv; } > $(XPROP_BUILD)/netlist.f
	@echo "xprop: netlist $(if $(filter $(CHECK_NETLIST),$(XPROP_NETLIST)),of $$(cat $(CHECKS_BUILD)/netlist/source.txt),$(XPROP_NETLIST)), log in $(XPROP_BUILD)/netlist.log"
	@cd $(XPROP_BUILD) && $(SIMULATOR) sim -f netlist.f -nospecify --top isopod_rss_xprop_tb --threads $(CHECK_THREADS) \
	  --seed 1 > netlist.log 2>&1; status=$$?; grep -E "^xprop|passed|rror" netlist.log; \
	if [ $$status -ne 0 ]; then echo "xprop: netlist FAIL"; exit 1; fi; echo "xprop: netlist PASS"

# Prove the last netlist equal to the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the resolved build folder
# with its inputs one level down.
EQ_BUILD       ?= $(shell realpath -m $(CHECKS_BUILD))/equivalence
EQ_NETLIST     ?= $(CHECK_NETLIST)
EQ_WALL_S      ?= 3600
# Another design description, such as the version ECO's, gives its own RTL;
# its file paths count from the project root, as the sign-off command reads them
EQ_DESIGN      ?= $(PROJECT_ROOT)/design.json
EQ_STAGES      ?= $(FLOW_BUILD)/synth_stages
EQ_RTL          = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQ_DESIGN))
equivalence: $(if $(filter $(CHECK_NETLIST),$(EQ_NETLIST)),check-netlist)
	@rm -rf $(EQ_BUILD) && mkdir -p $(EQ_BUILD)/in
	@echo "equivalence: reference from the RTL of $(EQ_DESIGN)"
	cd $(EQ_BUILD) && $(SYNTHESIS) ref --top isopod_rss $(addprefix --lib ,$(CHECK_SS_LIBS)) --remove-port scan_out \
	  --findings in/ref.findings -o in/ref.v $(addprefix $(PROJECT_ROOT)/,$(EQ_RTL)) > ref.log 2>&1 \
	  || { tail -5 $(EQ_BUILD)/ref.log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/drop_output.py $(EQ_NETLIST) scan_out $(EQ_BUILD)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_BUILD)/in/stages
	@# The reference reads x where the RTL indexes past a table's end
	@# (ref.findings), so those bits are left free with golden_x: dont_care.
	@# The reset is held for four cycles, as in the four-state bench, because
	@# without it the netlist may start in states that the RTL never reaches.
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'isopod_rss'"; \
	   echo "verilog_design2_top: 'isopod_rss'"; \
	   echo "liberty_files: [$(shell printf "'%s', " $(CHECK_SS_LIBS) | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(CHECK_THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQ_BUILD)/job.yaml
	@echo "equivalence: proving $(if $(filter $(CHECK_NETLIST),$(EQ_NETLIST)),$(notdir $(EQ_NETLIST)) ($$(cat $(CHECKS_BUILD)/netlist/source.txt)),$(EQ_NETLIST)) against the RTL"
	cd $(EQ_BUILD) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict|VERIFIED|exit" run.log | tail -3; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; echo "equivalence: PASS"

# Hold the routed flow's results to the pending list
check-flow:
	python3 $(PROJECT_ROOT)/scripts/check_flow.py

# Run each check on its bad input from tests/cases, which it must refuse
CASES_BUILD    := $(CHECKS_BUILD)/cases
check-cases: check-netlist cell-models
	@rm -rf $(CASES_BUILD) && mkdir -p $(CASES_BUILD)
	@refused=0; \
	echo "cases: scan shift on a netlist with chain 5 cut at its output"; \
	sed -f $(PROJECT_ROOT)/tests/cases/scan_cut_chain.sed $(CHECK_NETLIST) > $(CASES_BUILD)/cut_chain.v; \
	if cmp -s $(CHECK_NETLIST) $(CASES_BUILD)/cut_chain.v; then echo "cases: the cut did not apply"; exit 1; fi; \
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) scan-sim SCAN_NETLIST=$(CASES_BUILD)/cut_chain.v SCAN_BUILD=$(CASES_BUILD)/scan; \
	then echo "cases: scan shift passed a cut chain"; else refused=$$((refused + 1)); fi; \
	echo "cases: four-state reset with the response valid left unreset"; \
	mkdir -p $(CASES_BUILD)/rtl; \
	for file in $(CHECK_RTL); do cp $(PROJECT_ROOT)/$$file $(CASES_BUILD)/rtl/; done; \
	sed -i -f $(PROJECT_ROOT)/tests/cases/unreset_response.sed $(CASES_BUILD)/rtl/rss_config.sv; \
	if cmp -s $(PROJECT_ROOT)/rtl/rss_config.sv $(CASES_BUILD)/rtl/rss_config.sv; then echo "cases: the patch did not apply"; exit 1; fi; \
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) xprop-rtl XPROP_BUILD=$(CASES_BUILD)/xprop \
	  XPROP_RTL="$(addprefix $(CASES_BUILD)/rtl/,$(notdir $(CHECK_RTL)))"; \
	then echo "cases: four-state run passed an unreset register"; else refused=$$((refused + 1)); fi; \
	echo "cases: flow results with router violations and negative hold slack"; \
	cp -r $(PROJECT_ROOT)/tests/cases/flow_drc $(CASES_BUILD)/flow; \
	mkdir -p $(CASES_BUILD)/flow/results/asap7/isopod_rss/base; \
	touch $(CASES_BUILD)/flow/results/asap7/isopod_rss/base/5_route.odb; \
	if python3 $(PROJECT_ROOT)/scripts/check_flow.py --flow $(CASES_BUILD)/flow --pending /dev/null; \
	then echo "cases: flow check passed router violations"; else refused=$$((refused + 1)); fi; \
	echo "cases: clock report on a layout with no clock"; \
	if CLOCK_DEF=$(PROJECT_ROOT)/tests/cases/clock_empty.def CLOCK_REPORT_DIR=$(CASES_BUILD)/clock \
	  CLOCK_REPORT=$(CASES_BUILD)/clock_report.txt $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) clock-report; \
	then echo "cases: clock report passed a layout with no clock"; else refused=$$((refused + 1)); fi; \
	echo "cases: path report on a sign-off run whose setup report has no slack"; \
	test -f "$(PATH_SIGNOFF)/report.json" || { echo "cases: no sign-off run for the path report case"; exit 1; }; \
	mkdir -p $(CASES_BUILD)/signoff_run/timing/func/SS $(CASES_BUILD)/signoff_run/timing/func/FF; \
	ln -s $(PATH_SIGNOFF)/parasitics $(CASES_BUILD)/signoff_run/parasitics; \
	cp $(PATH_SIGNOFF)/report.json $(CASES_BUILD)/signoff_run/; \
	cp $(PATH_SIGNOFF)/timing/func/FF/hold.rpt $(CASES_BUILD)/signoff_run/timing/func/FF/; \
	sed -f $(PROJECT_ROOT)/tests/cases/setup_no_slack.sed $(PATH_SIGNOFF)/timing/func/SS/setup.rpt \
	  > $(CASES_BUILD)/signoff_run/timing/func/SS/setup.rpt; \
	if cmp -s $(PATH_SIGNOFF)/timing/func/SS/setup.rpt $(CASES_BUILD)/signoff_run/timing/func/SS/setup.rpt; \
	then echo "cases: the edit did not apply"; exit 1; fi; \
	if PATH_SIGNOFF=$(CASES_BUILD)/signoff_run PATH_REPORT_DIR=$(CASES_BUILD)/paths \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) path-report; \
	then echo "cases: path report passed a setup report without slack"; else refused=$$((refused + 1)); fi; \
	echo "cases: equivalence of a netlist with one output buffer turned into an inverter"; \
	sed -f $(PROJECT_ROOT)/tests/cases/inverted_output.sed $(CHECK_NETLIST) > $(CASES_BUILD)/inverted_output.v; \
	if cmp -s $(CHECK_NETLIST) $(CASES_BUILD)/inverted_output.v; then echo "cases: the edit did not apply"; exit 1; fi; \
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) equivalence EQ_NETLIST=$(CASES_BUILD)/inverted_output.v \
	  EQ_BUILD=$(shell realpath -m $(CASES_BUILD))/equivalence; \
	then echo "cases: equivalence passed an inverted output"; else refused=$$((refused + 1)); fi; \
	echo "cases: clock slew with the limit lowered and given twice"; \
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) clock-slew-cases CLOCK_SLEW_CASES=$(CASES_BUILD)/slew; \
	then refused=$$((refused + 1)); else echo "cases: the clock slew check passed a bad input"; fi; \
	echo "cases: handoff abstract check, integration reading and comparison of abstracts"; \
	if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/handoff.mk handoff-cases HANDOFF_CASES=$(CASES_BUILD)/handoff; \
	then refused=$$((refused + 1)); else echo "cases: a handoff check passed a bad input"; fi; \
	test -r $(FLOW_BUILD)/results/early.def || { echo "cases: no placed layout at $(FLOW_BUILD)/results/early.def (make early-def)"; exit 1; }; \
	for case in staging_banks_unpaired moved_pin spares_issuer_moved; do \
	  echo "cases: floorplan check on the placement with $$case.sed applied"; \
	  sed -f $(PROJECT_ROOT)/tests/cases/$$case.sed $(FLOW_BUILD)/results/early.def > $(CASES_BUILD)/$$case.def; \
	  if cmp -s $(FLOW_BUILD)/results/early.def $(CASES_BUILD)/$$case.def; then echo "cases: the edit did not apply"; exit 1; fi; \
	  if python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(PROJECT_ROOT)/flow/config.mk $(CASES_BUILD)/$$case.def; \
	  then echo "cases: floorplan check passed $$case"; else refused=$$((refused + 1)); fi; \
	done; \
	echo "cases: $$refused of 11 bad inputs refused"; \
	[ $$refused -eq 11 ]
