# Proofs that mutant survivors change no unit output

SURVIVOR_BUILD ?= $(shell realpath -m $(PROJECT_ROOT)/build)/survivors
SURVIVOR_WALL_S ?= 900

.PHONY: survivor-proofs survivor-extract survivor-extract-bad

# Prove the extractor with mutant 7 equal to the original extractor, and
# see the same job refuse a mutation that changes the hash input
survivor-proofs: survivor-extract survivor-extract-bad

survivor-extract:
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/survivors.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	  survivor-unit PROOF=survivor_7 UNIT=rss_extract UNIT_FILE=rss_extract.sv SED=tests/cases/survivor_7.sed EXPECT=0

survivor-extract-bad:
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/survivors.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	  survivor-unit PROOF=bad_extract UNIT=rss_extract UNIT_FILE=rss_extract.sv SED=tests/cases/survivor_bad_extract.sed EXPECT=1

# Reference of the original unit from gatesyn ref; the mutated unit elaborated
# to Yosys gates, since the checker takes no word cells in the candidate.
# The checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down.
survivor-unit:
	@command -v gatesyn > /dev/null && command -v eqcheck > /dev/null && command -v yosys > /dev/null \
	  || { echo "$(PROOF): FAIL (a tool is missing)"; exit 1; }
	@rm -rf $(SURVIVOR_BUILD)/$(PROOF) && mkdir -p $(SURVIVOR_BUILD)/$(PROOF)/in
	@sed -f $(PROJECT_ROOT)/$(SED) $(PROJECT_ROOT)/rtl/$(UNIT_FILE) > $(SURVIVOR_BUILD)/$(PROOF)/in/mutated.sv
	@if cmp -s $(PROJECT_ROOT)/rtl/$(UNIT_FILE) $(SURVIVOR_BUILD)/$(PROOF)/in/mutated.sv; then \
	  echo "$(PROOF): FAIL (the mutation did not apply)"; exit 1; fi
	@echo "$(PROOF): $(UNIT) against its copy with $(SED)"
	cd $(SURVIVOR_BUILD)/$(PROOF) && gatesyn ref --top $(UNIT) --findings in/original.findings -o in/original.v \
	  $(PROJECT_ROOT)/rtl/$(UNIT_FILE) > ref.log 2>&1 || { tail -5 ref.log; echo "$(PROOF): FAIL (reference)"; exit 1; }
	cd $(SURVIVOR_BUILD)/$(PROOF) && yosys -q -l elab.log -p 'read_slang in/mutated.sv --top $(UNIT); hierarchy -top $(UNIT); proc; flatten; opt; memory; opt; techmap; opt; opt_clean; write_verilog -noattr -noexpr in/mutated_gates.v' > /dev/null 2>&1 \
	  || { tail -5 elab.log; echo "$(PROOF): FAIL (elaboration)"; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/original.v', 'in/original.v.boxes']"; \
	   echo "  - ['in/mutated_gates.v', 'in/original.v.boxes']"; \
	   echo "verilog_design1_top: '$(UNIT)'"; \
	   echo "verilog_design2_top: '$(UNIT)'"; \
	   echo "mode: reset"; \
	   echo "coarse_cells: true"; \
	   echo "fine_cells: both"; \
	   echo "clock: ['clk']"; \
	   echo "reset: {reset: 1}"; \
	   echo "reset_cycles: 4"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: $(SURVIVOR_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(SURVIVOR_BUILD)/$(PROOF)/job.yaml
	@cd $(SURVIVOR_BUILD)/$(PROOF) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict" run.log | sed 's/^.*Verdict/$(PROOF): Verdict/' | cut -c1-160; \
	echo "$(PROOF): exit $$status in $$(( $$(date +%s) - start )) s, expected $(EXPECT)"; \
	[ $$status -eq $(EXPECT) ] || { echo "$(PROOF): FAIL"; exit 1; }; echo "$(PROOF): PASS"
