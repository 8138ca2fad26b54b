# LANDING CHECKS
# `make check` runs every landing check, goes on past a failure, and ends with
# a count of passed and failed steps.
SIGNOFF_JOBS ?= 3
CI_OUT := build/signoff/ci

ci-lock:
	signoff lock

# The hash must separate, under some seed, a key pair that collides under another.
ci-hash:
	python3 model/sjf_hash.py pair

# The top's mutants are the longest step, so it gets the most cores.
ci-function-sjf_top:
	$(SIGNOFF_RUN) signoff/sjf_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/function_sjf_top

ci-function-%:
	$(SIGNOFF_RUN) signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_$*

ci-early-sjf_slice: build/sjf_slice/gpl.odb
	$(SIGNOFF_RUN) signoff/sjf_slice.toml --early build/sjf_slice/gpl.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_sjf_slice

ci-early-sjf_reorder: build/sjf_reorder/synth.v
	$(SIGNOFF_RUN) signoff/sjf_reorder.toml --early build/sjf_reorder/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_sjf_reorder

ci-early-sjf_top: build/sjf_top/synth.v
	$(SIGNOFF_RUN) signoff/sjf_top.toml --early build/sjf_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_sjf_top

# ECO proofs on a patched copy of its own, so that a routed ECO in the
# default folder is left alone
ci-eco-proofs:
	$(MAKE) --no-print-directory eco-equiv-off eco-older-first-grant ECO_DIR=$(CI_OUT)/eco

# Each group runs its steps in order, and the groups run side by side.
CI_GROUPS := "ci-lock ci-hash signoff-order route-retry" \
             "ci-function-sjf_top" \
             "ci-function-sjf_slice" \
             "ci-function-sjf_reorder" \
             "slice-gpl slice-check-floorplan-gpl ci-early-sjf_slice" \
             "ci-early-sjf_reorder" \
             "ci-early-sjf_top" \
             "proofs ci-eco-proofs" \
             "four-state"

# A step that runs longer than CI_STEP_TIMEOUT seconds is stopped, with every
# process it started, and fails. Each step's end is printed as it comes, so
# that a run stopped from outside still shows which steps had ended.
CI_STEP_TIMEOUT ?= 2700

check:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.status
	@echo "$$(date +%H:%M:%S) start, each step stopped after $(CI_STEP_TIMEOUT) s"
	@for group in $(CI_GROUPS); do \
	  ( for step in $$group; do \
	      start=$$(date +%s); \
	      timeout --kill-after=60 $(CI_STEP_TIMEOUT) $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; \
	      status=$$?; seconds=$$(( $$(date +%s) - start )); \
	      if [ $$status -eq 0 ]; then echo 0 > $(CI_OUT)/$$step.status; echo "$$(date +%H:%M:%S) end $$step ($$seconds s)"; \
	      elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	        echo "$(CI_STEP_TIMEOUT) s time-out: stopped" >> $(CI_OUT)/$$step.log; echo 1 > $(CI_OUT)/$$step.status; \
	        echo "$$(date +%H:%M:%S) timed out $$step ($$seconds s)"; break; \
	      else echo 1 > $(CI_OUT)/$$step.status; echo "$$(date +%H:%M:%S) failed $$step ($$seconds s)"; break; fi; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	  for step in $$group; do \
	    if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
	      passed=$$((passed + 1)); echo "PASS $$step"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$step"; tail -30 $(CI_OUT)/$$step.log 2>/dev/null || echo "not run"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check ci-eco-proofs ci-lock ci-hash ci-early-sjf_slice ci-early-sjf_reorder ci-early-sjf_top
