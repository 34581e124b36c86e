# Version ECO sources and sign-off configuration

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_CONFIG  := signoff/isopod_rss_eco.toml
ECO_PATCHES := eco/rtl_version.patch eco/model_version.patch eco/bench_version.patch
ECO_COPIED  := rtl tb model tests/unit

.PHONY: eco-source eco-config eco-config-check eco-model-test

# Copy the sources and apply the patches. A patch that does not apply
# stops the build, and the copy is left unfinished without design.json.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) eco/design_json.py design.json $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*')
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/unit $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco source: applying $$patch"; \
	  patch -p1 -d $(ECO_SOURCE) --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_json.py design.json $(ECO_SOURCE)

# Test the patched reference model
eco-model-test: eco-source
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider test_rss_model.py

# Write the version ECO's sign-off configuration from the main one, or check
# that the committed copy still follows it
eco-config:
	python3 scripts/eco_config.py

eco-config-check:
	python3 scripts/eco_config.py --check
