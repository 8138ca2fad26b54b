OPENROAD ?= openroad -no_init -exit -threads 4

# FOUR-STATE RESET SIMULATION
four-state:
	@tclsh scripts/four_state_reset.tcl

# VT MIX
# VT_MIX_DB picks the database of each level, placed by default and final once the flow routes.
VT_MIX_DB ?= placed

define vt_mix_rule
vt-mix-$(1):
	@ODB=build/$(1)/$$(VT_MIX_DB).odb $$(OPENROAD) -no_splash scripts/check_vt_mix.tcl

.PHONY: vt-mix-$(1)
endef

$(foreach level,sjf_slice sjf_reorder sjf_top,$(eval $(call vt_mix_rule,$(level))))

.PHONY: four-state

# CHAIN TRACE ON BAD CHAIN FILES
# The finish stage's chain trace passes on each level's own chain file and
# fails on every bad copy of it (tests/cases/bad_chain_files.py).
CHAINS_BAD_LEVELS = sjf_slice sjf_top
chains-bad:
	@for level in $(CHAINS_BAD_LEVELS); do \
	  dir=build/$$level/chains_bad; rm -rf $$dir; \
	  ODB=build/$$level/final.odb CHAINS=build/$$level/reports/scan_chains.txt \
	    $(OPENROAD) scripts/trace_chains.tcl > build/$$level/chains_bad.log 2>&1 \
	    || { echo "the chain trace failed on $$level's own chain file"; exit 1; }; \
	  cases=$$(python3 tests/cases/bad_chain_files.py build/$$level/reports/scan_chains.txt $$dir) || exit 1; \
	  for case in $$cases; do \
	    if ODB=build/$$level/final.odb CHAINS=$$dir/$$case.txt $(OPENROAD) scripts/trace_chains.tcl > $$dir/$$case.log 2>&1; then \
	      echo "the chain trace passed on $$level $$case"; exit 1; \
	    fi; \
	    echo "$$level $$case: $$(grep -o 'FLW-01[0-9][0-9].*' $$dir/$$case.log | head -1)"; \
	  done; \
	done

.PHONY: chains-bad
