# FUNCTIONAL ECO SOURCES
# The ECO revision is built from a patched copy, so that the frozen sources
# keep building the base design. Every patch in eco/ applies in name order
# and must apply exactly.
ECO_DIR ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl model tb tests $(ECO_DIR)/src/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_DIR)/src -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done

# ECO SLICE SYNTHESIS
# The netlist rule runs in a make of its own, so that the file list is read
# from the fresh copy. run_stage sets the base build folder, and the later
# BUILD_DIR on the command line takes its place.
ECO_RTL_sjf_slice = $(sort $(wildcard $(ECO_DIR)/src/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_DIR)/src/rtl/slice/*.sv))

$(ECO_DIR)/sjf_slice/stamps/synth.sha256: FORCE
	$(call stamp,$@,$(ECO_RTL_sjf_slice) flow/synth.tcl $(SETTINGS_sjf_slice))

$(ECO_DIR)/sjf_slice/synth.v: $(ECO_DIR)/sjf_slice/stamps/synth.sha256
	$(call run_stage,sjf_slice,synth,BUILD_DIR=$(ECO_DIR)/sjf_slice RTL_FILES="$(ECO_RTL_sjf_slice)" \
	  yosys -q -l $(ECO_DIR)/sjf_slice/logs/synth.yosys.log -c flow/synth.tcl,$(ECO_DIR)/sjf_slice)

eco-slice-synth: eco-src
	@$(MAKE) --no-print-directory $(ECO_DIR)/sjf_slice/synth.v

# ARBITER EQUIVALENCE WITH older_first AT 0
# The patched arbiter with the mode bit tied low must match the frozen one
# in every cycle after a reset. Anything but a proof fails the target.
ECO_EQUIV_OFF_DIR = $(ECO_DIR)/equiv_off

eco-equiv-off: eco-src
	rm -rf $(ECO_EQUIV_OFF_DIR)
	mkdir -p $(ECO_EQUIV_OFF_DIR)
	cp rtl/slice/sjf_bank_arbiter.sv $(ECO_EQUIV_OFF_DIR)/base_arbiter.sv
	cp $(ECO_DIR)/src/rtl/slice/sjf_bank_arbiter.sv $(ECO_EQUIV_OFF_DIR)/eco_arbiter.sv
	cp scripts/eco_equiv_off.sby $(ECO_EQUIV_OFF_DIR)/
	cd $(ECO_EQUIV_OFF_DIR) && sby -f eco_equiv_off.sby
	@grep -q '^PASS' $(ECO_EQUIV_OFF_DIR)/eco_equiv_off/status || { echo "arbiter equivalence not proven"; exit 1; }
	@echo "arbiter with older_first at 0 equals the base arbiter"

.PHONY: eco-src eco-slice-synth eco-equiv-off

# FUNCTIONAL ECO ON THE ROUTED SLICE
# The synthesized ECO netlist is patched into a routed base database, which
# ECO_BASE_ODB names, and routed again in place. The base's build folder is
# only read: the base is linked into the ECO folder as base.odb. Every timing
# report of the base and of the ECO comes from flow/eco_timing.tcl.
ECO_BASE_ODB ?= build/sjf_slice/final.odb
ECO_THREADS ?= 4
ECO_SLICE = $(ECO_DIR)/sjf_slice
ECO_OPENROAD = openroad -no_init -exit -threads $(ECO_THREADS)
ECO_ENV = BUILD_DIR=$(ECO_SLICE) THREADS=$(ECO_THREADS) SDC_FILE=$(SDC_sjf_slice)
ECO_FLOW = flow/load_corners.tcl $(SETTINGS_sjf_slice) flow/sjf_slice/backend.tcl $(SDC_INPUTS_sjf_slice) \
  $(SIGNOFF_SDC)

$(ECO_SLICE)/base.odb: FORCE
	@test -f $(ECO_BASE_ODB) || { echo "no base database $(ECO_BASE_ODB)"; exit 1; }
	@mkdir -p $(ECO_SLICE)
	@ln -sfn $(abspath $(ECO_BASE_ODB)) $@

$(ECO_SLICE)/stamps/route.sha256: $(ECO_SLICE)/base.odb FORCE
	$(call stamp,$@,$(ECO_BASE_ODB) $(ECO_SLICE)/synth.v flow/eco_function.tcl flow/eco_cones.tcl \
	  $(ECO_FLOW),threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/route.odb: $(ECO_SLICE)/stamps/route.sha256
	$(call run_stage,sjf_slice,eco_function,$(ECO_ENV) ECO_NETLIST=$(ECO_SLICE)/synth.v \
	  $(ECO_OPENROAD) flow/eco_function.tcl,$(ECO_SLICE))

# TIMING OF THE BASE AND THE ECO
# Extracted parasitics, setup and hold at both corners, and the arbiter loop
# at the SRAM chip enables. loop_trial.txt sets the loop's worst slack in the
# ECO against the base.
$(ECO_SLICE)/stamps/timing_%.sha256: FORCE
	$(call stamp,$@,$(if $(filter base,$*),$(ECO_BASE_ODB),$(ECO_SLICE)/route.odb) flow/eco_timing.tcl \
	  $(ECO_FLOW),threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/reports/eco_base_loop.rpt: $(ECO_SLICE)/base.odb $(ECO_SLICE)/stamps/timing_base.sha256
	$(call run_stage,sjf_slice,eco_base_timing,$(ECO_ENV) ECO_CHECKPOINT=base.odb ECO_REPORT=eco_base \
	  $(ECO_OPENROAD) flow/eco_timing.tcl,$(ECO_SLICE))

$(ECO_SLICE)/reports/eco_function_loop.rpt: $(ECO_SLICE)/route.odb $(ECO_SLICE)/stamps/timing_function.sha256
	$(call run_stage,sjf_slice,eco_function_timing,$(ECO_ENV) ECO_CHECKPOINT=route.odb ECO_REPORT=eco_function \
	  $(ECO_OPENROAD) flow/eco_timing.tcl,$(ECO_SLICE))

$(ECO_SLICE)/reports/loop_trial.txt: $(ECO_SLICE)/reports/eco_base_loop.rpt $(ECO_SLICE)/reports/eco_function_loop.rpt
	python3 scripts/eco_loop_trial.py $^ > $@
	@cat $@

eco-slice-base-timing: $(ECO_SLICE)/reports/eco_base_loop.rpt

eco-slice-route: eco-slice-synth
	@$(MAKE) --no-print-directory $(ECO_SLICE)/route.odb $(ECO_SLICE)/reports/loop_trial.txt

.PHONY: eco-slice-base-timing eco-slice-route

# OWN CHECKS OF THE ECO
# Cells added or moved against the base, the clock tree against the base,
# and the new flop on a leaf of the base's tree and on a scan chain.
ECO_CELL_LIMIT = 400
ECO_FLOP = u_ring.older_first*
ECO_CHECK_ODB ?= $(ECO_SLICE)/route.odb
ECO_CHECK = ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_CHECK_ODB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
  ECO_FLOP='$(ECO_FLOP)' $(ECO_OPENROAD)

eco-check-cells:
	$(ECO_CHECK) scripts/check_eco_cells.tcl

eco-check-clock-tree:
	$(ECO_CHECK) scripts/check_eco_clock_tree.tcl

eco-check-new-flop:
	$(ECO_CHECK) scripts/check_eco_new_flop.tcl

# The ECO database against its synthesized netlist, by signoff's equiv. Both
# are first copied with every load of the eight clear copies on the first
# copy, since each netlist reads the clearing state through another copy.
ECO_EQUIV_DIR = $(ECO_SLICE)/equiv

eco-check-equiv:
	rm -rf $(ECO_EQUIV_DIR)
	ECO_ODB=$(ECO_CHECK_ODB) ECO_NETLIST=$(ECO_SLICE)/synth.v OUT_DIR=$(ECO_EQUIV_DIR) \
	  COPY_PATTERN='u_banks.g_bank*.clear_copy*' $(ECO_OPENROAD) scripts/eco_one_clear_copy.tcl
	signoff run signoff/sjf_slice_eco.toml --only equiv -D odb=$(ECO_EQUIV_DIR)/one_copy.odb \
	  -D synth=$(ECO_EQUIV_DIR)/one_copy.v --out $(ECO_EQUIV_DIR)/signoff | tee $(ECO_EQUIV_DIR)/verdict.txt
	@grep -q '^PASS  equiv' $(ECO_EQUIV_DIR)/verdict.txt || { echo "the ECO database is not proved equal"; exit 1; }

eco-checks: eco-check-cells eco-check-clock-tree eco-check-new-flop eco-check-equiv

# Each check must fail on a bad database made for it from the ECO database
# (the cases are described in tests/cases/eco_bad_databases.tcl).
ECO_BAD_DIR = $(ECO_SLICE)/bad
ECO_BAD_CASES = moved_cells:check-cells moved_clock:check-clock-tree new_leaf:check-clock-tree \
  unchained_flop:check-new-flop new_leaf:check-new-flop held_flop:check-equiv

eco-checks-bad:
	@for entry in $(ECO_BAD_CASES); do \
	  case=$${entry%%:*}; check=$${entry#*:}; \
	  BAD_CASE=$$case BAD_DIR=$(ECO_BAD_DIR) ECO_ODB=$(ECO_CHECK_ODB) \
	    ECO_FLOP='$(ECO_FLOP)' $(ECO_OPENROAD) tests/cases/eco_bad_databases.tcl > /dev/null || exit 1; \
	  if $(MAKE) --no-print-directory eco-$$check ECO_CHECK_ODB=$(ECO_BAD_DIR)/$$case.odb > /dev/null 2>&1; then \
	    echo "eco-$$check passed on $$case"; exit 1; \
	  fi; \
	  echo "eco-$$check fails on $$case, as it must"; \
	done

.PHONY: eco-check-cells eco-check-clock-tree eco-check-new-flop eco-check-equiv eco-checks eco-checks-bad
