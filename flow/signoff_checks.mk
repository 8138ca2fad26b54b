OPENROAD ?= openroad -no_init -exit -threads 4
CHECKS_OUT ?= build/checks

# SCAN SHIFT SIMULATION
# Every chain of a level is shifted at 10 ns in Verilator, from final.v once
# the level is finished and from its newest stitched database until then.
define scan_shift_rule
scan-shift-$(1):
	@tclsh scripts/scan_shift.tcl -level $(1) -out $(CHECKS_OUT)/scan_shift/$(1)

.PHONY: scan-shift-$(1)
endef

$(foreach level,sjf_slice sjf_reorder sjf_top,$(eval $(call scan_shift_rule,$(level))))

scan-shift: scan-shift-sjf_slice scan-shift-sjf_reorder scan-shift-sjf_top

# FLAT TIMING
# The top and all five partition copies in one sta session a corner and mode.
# A level without final.v is timed from its placed database, with wires
# estimated as in the flow.
FLAT_DIR := $(CHECKS_OUT)/flat_timing
FLAT_LEVELS := sjf_slice sjf_reorder sjf_top
FLAT_SESSIONS := slow.func slow.shift fast.func fast.shift

# The unstitched database names the scan tie cell and its net alike, and sta
# reads the net's SPEF nodes as pins of the cell. The cell is renamed in this
# session only.
define flat_estimate_script
source flow/kit.tcl
source $$platform_dir/liberty_suppressions.tcl
foreach lib [concat $$corner_libs $$macro_libs] {
  read_liberty $$lib
}
read_db build/$$::env(LEVEL)/placed.odb
set tie [[ord::get_db_block] findInst scan_tie_low]
if {$$tie ne "NULL"} {
  $$tie rename scan_tie_low_cell
}
source $$platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
write_verilog -remove_cells [list $$tap_cell] $(FLAT_DIR)/$$::env(LEVEL).v
estimate_parasitics -placement -spef_file $(FLAT_DIR)/$$::env(LEVEL).spef
endef

flat-estimates:
	$(shell mkdir -p $(FLAT_DIR))$(file >$(FLAT_DIR)/estimate.tcl,$(flat_estimate_script))
	@for level in $(FLAT_LEVELS); do \
	  if [ -e build/$$level/final.v ]; then continue; fi; \
	  rm -f $(FLAT_DIR)/$$level.v $(FLAT_DIR)/$$level.spef; \
	  if [ ! -e build/$$level/placed.odb ]; then echo "flat-timing: FAIL (no build/$$level/placed.odb)"; exit 1; fi; \
	  echo "flat-timing: wire estimate of $$level from build/$$level/placed.odb"; \
	  LEVEL=$$level $(OPENROAD) $(FLAT_DIR)/estimate.tcl > $(FLAT_DIR)/estimate_$$level.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/estimate_$$level.log; echo "flat-timing: FAIL (estimate of $$level)"; exit 1; }; \
	done

# The sessions run side by side on one thread each, and every one runs to
# the end, so that all four results are shown.
flat-timing: flat-estimates
	@failed=0; \
	sessions=""; \
	for session in $(FLAT_SESSIONS); do \
	  CORNER=$${session%.*} MODE=$${session#*.} FLAT_DIR=$(FLAT_DIR) \
	    sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do \
	  wait $$session || failed=$$((failed + 1)); \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h -E '^(FLAT|flat-timing)' $(FLAT_DIR)/$$session.log || tail -5 $(FLAT_DIR)/$$session.log; \
	done; \
	test $$failed -eq 0

.PHONY: scan-shift flat-estimates flat-timing

# VIEWS AGAINST FLAT TIMING
# The top timed with the partitions' final views and flat, func mode, setup
# at the slow corner and hold at the fast one, compared by partition port
# group. TOP_NETLIST and TOP_SPEF can name another top than
# build/sjf_top/final.v and .spef, and SLICE_VIEWS and REORDER_VIEWS another
# folder of views. The two corners run side by side on one thread each, the
# view session before the flat one.
VIEWS_DIR := $(CHECKS_OUT)/views_vs_flat

views-vs-flat:
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/table.func.rpt
	@failed=0; \
	corners=""; \
	for corner in slow fast; do \
	  ( status=0; \
	    for step in views flat; do \
	      STEP=$$step CORNER=$$corner MODE=func VIEWS_DIR=$(VIEWS_DIR) \
	        sta -no_init -no_splash -exit -threads 1 scripts/views_vs_flat.tcl \
	        > $(VIEWS_DIR)/$$corner.$$step.log 2>&1 || status=1; \
	    done; \
	    exit $$status ) & \
	  corners="$$corners $$!"; \
	done; \
	for corner in $$corners; do \
	  wait $$corner || failed=$$((failed + 1)); \
	done; \
	for corner in slow fast; do \
	  for step in views flat; do \
	    grep -h -E '^(views-vs-flat|Error)' $(VIEWS_DIR)/$$corner.$$step.log || tail -5 $(VIEWS_DIR)/$$corner.$$step.log; \
	  done; \
	done; \
	STEP=compare MODE=func VIEWS_DIR=$(VIEWS_DIR) \
	  sta -no_init -no_splash -exit -threads 1 scripts/views_vs_flat.tcl || failed=$$((failed + 1)); \
	test $$failed -eq 0

.PHONY: views-vs-flat

# FULL SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each level
# (partitions first) and the project's own checks. It takes hours, so it runs
# outside CI. Every step runs, and the summary lists each one.
# Each step starts as soon as the steps it needs have a verdict, so that the
# top's build does not wait for the ECO slice, nor the ECO chain for the top.
# A step whose needed steps did not all pass is not run: its verdict is FAIL
# and its log names them, so that every step has a verdict, and no later step
# builds a failed step's files again beside another one.
# SIGNOFF_AFTER_step lists what a step needs. Steps that would write one
# folder, or that load much memory together, are put in line: the own checks
# wait for the ECO slice's repair round (24 GB), the ECO checks run in turn
# since they share the ECO folder's scratch space. The slice's build, then
# the top's build and sign-off or the ECO slice and the ECO top's sign-off
# lie on the longest chains.
SIGNOFF_STEPS := slice-final slice-final-views reorder-final reorder-final-views \
  slice-signoff vt-mix-sjf_slice reorder-signoff vt-mix-sjf_reorder \
  top-final top-signoff \
  eco-slice-route eco-slice-finish eco-slice-signoff eco-checks eco-checks-bad eco-scan-shift \
  eco-top-gds eco-top-signoff \
  scan-shift flat-timing views-vs-flat four-state vt-mix-sjf_top
SIGNOFF_AFTER_slice-final-views := slice-final
SIGNOFF_AFTER_reorder-final-views := reorder-final
SIGNOFF_AFTER_slice-signoff := slice-final-views
SIGNOFF_AFTER_vt-mix-sjf_slice := slice-final-views
SIGNOFF_AFTER_reorder-signoff := reorder-final-views
SIGNOFF_AFTER_vt-mix-sjf_reorder := reorder-final-views
SIGNOFF_AFTER_top-final := slice-final-views reorder-final-views
SIGNOFF_AFTER_top-signoff := top-final slice-signoff reorder-signoff
SIGNOFF_AFTER_eco-slice-route := slice-final-views
SIGNOFF_AFTER_eco-slice-finish := eco-slice-route
SIGNOFF_AFTER_eco-slice-signoff := eco-slice-finish
SIGNOFF_AFTER_eco-checks := eco-slice-finish
SIGNOFF_AFTER_eco-checks-bad := eco-checks
SIGNOFF_AFTER_eco-scan-shift := eco-checks-bad
SIGNOFF_AFTER_eco-top-gds := eco-slice-finish top-final
SIGNOFF_AFTER_eco-top-signoff := eco-top-gds eco-slice-signoff reorder-signoff
SIGNOFF_AFTER_scan-shift := top-final eco-slice-route
SIGNOFF_AFTER_flat-timing := scan-shift
SIGNOFF_AFTER_views-vs-flat := flat-timing
SIGNOFF_AFTER_four-state := views-vs-flat
SIGNOFF_AFTER_vt-mix-sjf_top := four-state
SIGNOFF_LOGS := build/signoff/steps
# The command that runs one step; a test of the order sets it to a stand-in.
# Every step builds the top on the partitions' routed views, so the top is
# never built on placed views here while its sign-off reads the routed ones.
SIGNOFF_STEP_RUN ?= $(MAKE) --no-print-directory -j1 VT_MIX_DB=final PARTITION_VIEWS=final

# The sign-off reads every routed view of both partitions, the typical ones
# too, which the top's build does not need.
top-signoff: top-final slice-final-views reorder-final-views
	$(SIGNOFF_RUN) signoff/sjf_top.toml -j 6 --out build/signoff/sjf_top_full

# A step's verdict file is written whatever the step gives; the step's make
# runs on one job, as each stage sets its own threads.
$(foreach step,$(SIGNOFF_STEPS),$(eval $(SIGNOFF_LOGS)/$(step).verdict: \
  $(foreach after,$(SIGNOFF_AFTER_$(step)),$(SIGNOFF_LOGS)/$(after).verdict)))

$(SIGNOFF_LOGS)/%.verdict:
	@unmet=$$(for after in $^; do grep -q '^PASS' $$after || basename $$after .verdict; done); \
	  if [ -n "$$unmet" ]; then \
	    echo "not run, since these steps did not pass: "$$unmet > $(SIGNOFF_LOGS)/$*.log; verdict=FAIL; \
	  else \
	    echo "$$(date +%H:%M:%S) start $*"; \
	    if $(SIGNOFF_STEP_RUN) $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  fi; \
	  echo "$$verdict $*" > $@; \
	  echo "$$(date +%H:%M:%S) $$verdict $*"

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.verdict
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_LOGS)/$(step).verdict)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if grep -q '^PASS' $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($(SIGNOFF_LOGS)/$$step.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff top-signoff

# ORDER OF MAKE SIGNOFF
# make signoff on a copy of the tracked files, with stand-ins for the layout
# tools and the sign-off command (tests/cases/signoff_order), over the steps
# that lead to the top's sign-off. The slice's first repair round fails once
# or always. Its failure must stop every step after it, the top's build
# included, with no stage run twice at once in one folder; after a single
# failure, make signoff again in the same folder must build the top on the
# routed views and pass the top's sign-off with every file that its
# configuration names.
ORDER_DIR := $(CHECKS_OUT)/signoff_order
ORDER_TOOLS := $(abspath tests/cases/signoff_order)
ORDER_STEPS := slice-final slice-final-views reorder-final reorder-final-views \
  slice-signoff reorder-signoff top-final top-signoff
ORDER_MAKE = ( cd $$tree && PATH=$(ORDER_TOOLS)/bin:$$PATH SIGNOFF_ORDER_FAIL=$$case \
  SIGNOFF_ORDER_MARK=$$tree/failed $(MAKE) --no-print-directory signoff SIGNOFF_STEPS="$(ORDER_STEPS)" \
  SIGNOFF_RUN=$(ORDER_TOOLS)/signoff_run )

signoff-order:
	@failed=0; \
	for case in once always; do \
	  tree=$(abspath $(ORDER_DIR))/$$case; \
	  rm -rf $$tree; mkdir -p $$tree; \
	  git ls-files | tar -cf - -T - | tar -xf - -C $$tree || exit 1; \
	  verdict() { cat $$tree/build/signoff/steps/$$1.verdict 2>/dev/null || echo "NONE $$1"; }; \
	  $(ORDER_MAKE) > $$tree.first.log 2>&1; \
	  echo "signoff-order $$case, first run: $$(verdict slice-final), $$(verdict slice-final-views), $$(verdict top-final), $$(verdict top-signoff)"; \
	  grep -q '^FAIL' $$tree/build/signoff/steps/slice-final.verdict 2>/dev/null \
	    || { echo "signoff-order $$case: the slice's failed round gave no failed step"; failed=1; }; \
	  for step in slice-final-views slice-signoff top-final top-signoff; do \
	    grep -q '^not run' $$tree/build/signoff/steps/$$step.log 2>/dev/null \
	      || { echo "signoff-order $$case: $$step ran after the slice's failed round"; failed=1; }; \
	  done; \
	  test ! -e $$tree/build/sjf_top/floorplan.odb \
	    || { echo "signoff-order $$case: the top was built after the slice's failed round"; failed=1; }; \
	  if [ $$case = once ]; then \
	    $(ORDER_MAKE) > $$tree.again.log 2>&1; \
	    echo "signoff-order $$case, run again: $$(verdict slice-final), $$(verdict top-final), $$(verdict top-signoff)"; \
	    grep -q '^PASS' $$tree/build/signoff/steps/top-signoff.verdict 2>/dev/null \
	      || { echo "signoff-order $$case: the top's sign-off did not pass when run again"; failed=1; }; \
	    grep -q 'partition_views=final' $$tree/build/sjf_top/floorplan.odb 2>/dev/null \
	      || { echo "signoff-order $$case: the top was not built on routed views"; failed=1; }; \
	    grep -qx 'signoff/sjf_top.toml: missing 0' $$tree/build/signoff/order_runs.txt 2>/dev/null \
	      || { echo "signoff-order $$case: the top's sign-off missed a file"; failed=1; }; \
	  fi; \
	  if [ -e $$tree/failed.clash ]; then \
	    echo "signoff-order $$case: stages run twice at once:"; cat $$tree/failed.clash; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "signoff-order: PASS"; else echo "signoff-order: FAIL, see $(ORDER_DIR)"; exit 1; fi

.PHONY: signoff-order

# RETRY OF THE REPAIR ROUNDS' DETAILED ROUTE
# flow/eco_route.tcl on a three-cell layout, with a stand-in for the router
# that stops on pins without access points (tests/cases/route_retry).
route-retry:
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 1 tests/cases/route_retry/check.tcl

.PHONY: route-retry
