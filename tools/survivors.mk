# Proofs that mutant survivors change no unit output

SURVIVOR_BUILD ?= $(shell realpath -m $(PROJECT_ROOT)/build)/survivors
SURVIVOR_WALL_S ?= 900

.PHONY: survivor-proofs survivor-extract survivor-extract-bad \
        survivor-slice-reset survivor-slice-reset-bad survivor-slice-reset-bad-age \
        survivor-slice-reset-bad-completion survivor-staging-landing survivor-staging-landing-bad \
        survivor-staging-landing-bad-last survivor-staging-read survivor-staging-read-bad \
        survivor-staging-read-bad-head \
        survivor-slice-drain survivor-slice-drain-bad survivor-slice-drain-bad-hold \
        survivor-slice-drain-bad-final survivor-slice-mutant-model survivor-slice-mutant-model-bad \
        survivor-config-request survivor-config-request-bad

# Prove the extractor with mutant 7 equal to the original extractor, and
# see the same job refuse a mutation that changes the hash input. Prove the
# properties of the slice, the staging buffer and the configuration unit
# that cover mutants 31, 97, 102 and 106, and see each refused on a broken
# copy or without one of its assumptions.
survivor-proofs: survivor-extract survivor-extract-bad \
                 survivor-slice-reset survivor-slice-reset-bad survivor-slice-reset-bad-age \
                 survivor-slice-reset-bad-completion survivor-staging-landing survivor-staging-landing-bad \
                 survivor-staging-landing-bad-last survivor-staging-read survivor-staging-read-bad \
                 survivor-staging-read-bad-head \
                 survivor-slice-drain survivor-slice-drain-bad survivor-slice-drain-bad-hold \
                 survivor-slice-drain-bad-final survivor-slice-mutant-model survivor-slice-mutant-model-bad \
                 survivor-config-request survivor-config-request-bad

survivor-extract:
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/survivors.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	  survivor-unit PROOF=survivor_7 UNIT=rss_extract UNIT_FILE=rss_extract.sv SED=tests/cases/survivor_7.sed EXPECT=0

survivor-extract-bad:
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/survivors.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	  survivor-unit PROOF=bad_extract UNIT=rss_extract UNIT_FILE=rss_extract.sv SED=tests/cases/survivor_bad_extract.sed EXPECT=1

# Check the properties with SymbiYosys, where the checker found no relation
SURVIVOR_PROPERTY = $(PROJECT_ROOT)/scripts/survivor_property.sh

survivor-slice-reset:
	@$(SURVIVOR_PROPERTY) survivor_31 tests/proofs/slice_reset.sby pass

survivor-slice-reset-bad:
	@$(SURVIVOR_PROPERTY) survivor_31_mutant tests/proofs/slice_reset.sby fail tests/cases/survivor_31.sed rss_slice.sv

survivor-slice-reset-bad-age:
	@$(SURVIVOR_PROPERTY) bad_slice_age tests/proofs/slice_reset.sby fail tests/cases/slice_age_unreset.sed rss_slice.sv

survivor-slice-reset-bad-completion:
	@$(SURVIVOR_PROPERTY) bad_slice_completion tests/proofs/slice_reset.sby fail tests/cases/slice_completion_unreset.sed rss_slice.sv

survivor-staging-landing:
	@$(SURVIVOR_PROPERTY) survivor_97 tests/proofs/staging_landing.sby pass

survivor-staging-landing-bad:
	@$(SURVIVOR_PROPERTY) bad_staging_landing tests/proofs/staging_landing.sby fail tests/cases/staging_read_every_cycle.sed rss_staging.sv

survivor-staging-landing-bad-last:
	@$(SURVIVOR_PROPERTY) bad_staging_last tests/proofs/staging_landing.sby fail tests/cases/staging_last_in_reset.sed rss_staging.sv

survivor-staging-read:
	@$(SURVIVOR_PROPERTY) survivor_102 tests/proofs/staging_read.sby pass

survivor-staging-read-bad:
	@$(SURVIVOR_PROPERTY) bad_staging_read tests/proofs/staging_read.sby fail tests/cases/staging_no_second_read.sed rss_staging.sv

survivor-staging-read-bad-head:
	@$(SURVIVOR_PROPERTY) bad_staging_head tests/proofs/staging_read.sby fail tests/cases/staging_skip_entry.sed rss_staging.sv

# The broken copies of the drain proof fail only after an enable and a
# disable, deeper than pdr reaches in the time limit, so they take the
# bounded search of the same checks.
survivor-slice-drain:
	@$(SURVIVOR_PROPERTY) survivor_106 tests/proofs/slice_drain_error.sby pass

survivor-slice-drain-bad:
	@$(SURVIVOR_PROPERTY) bad_drain_disabled tests/proofs/slice_drain_error.sby fail tests/cases/drain_error_on_disabled.sed slice_drain_error_checks.sv

survivor-slice-drain-bad-hold:
	@$(SURVIVOR_PROPERTY) bad_drain_hold tests/proofs/slice_drain_error_trace.sby fail tests/cases/drain_request_unheld.sed slice_drain_error_checks.sv

survivor-slice-drain-bad-final:
	@$(SURVIVOR_PROPERTY) bad_drain_final tests/proofs/slice_drain_error_trace.sby fail tests/cases/slice_drain_final_skipped.sed rss_slice.sv

survivor-slice-mutant-model:
	@$(SURVIVOR_PROPERTY) survivor_106_model tests/proofs/slice_mutant_model.sby pass tests/cases/survivor_106.sed rss_slice.sv

survivor-slice-mutant-model-bad:
	@$(SURVIVOR_PROPERTY) bad_mutant_model tests/proofs/slice_mutant_model.sby fail

survivor-config-request:
	@$(SURVIVOR_PROPERTY) config_request tests/proofs/config_request.sby pass

survivor-config-request-bad:
	@$(SURVIVOR_PROPERTY) bad_config_port tests/proofs/config_request.sby fail tests/cases/config_port_open.sed rss_config.sv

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
