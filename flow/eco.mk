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

# REPAIR ROUND
# The patch's cells are sized on placement estimates, which read the new
# cone's long nets far too short: the loop read +145.9 ps there and +6.2 ps
# once routed and extracted, and the head compare's path into lane 1's
# window missed setup by 124.3 ps behind an AOI211x1 on 15.6 fF (run 19).
# The routed ECO therefore gets one round of the base's own repair stage on
# its extracted parasitics (flow/eco_repair.tcl).
$(ECO_SLICE)/stamps/repair.sha256: $(ECO_SLICE)/route.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/route.odb flow/extract.tcl flow/eco_repair.tcl flow/eco.tcl flow/eco_route.tcl $(ECO_FLOW), \
	  threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/eco.odb: $(ECO_SLICE)/stamps/repair.sha256
	$(call run_stage,sjf_slice,eco_extract,BUILD_DIR=$(ECO_SLICE) EXTRACT_INPUT=route $(ECO_OPENROAD) \
	  flow/extract.tcl,$(ECO_SLICE))
	$(call run_stage,sjf_slice,eco_repair,$(ECO_ENV) ECO_ROUND=1 $(ECO_OPENROAD) flow/eco_repair.tcl,$(ECO_SLICE))

# The round leaves a few picoseconds on lane 1's window loads, which SLVT
# flavours of the cells on those paths close without new routing
# (flow/eco_vt.tcl).
$(ECO_SLICE)/stamps/vt.sha256: $(ECO_SLICE)/eco.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/eco.odb $(ECO_SLICE)/eco_after.spef flow/eco_vt.tcl $(ECO_FLOW), \
	  threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/eco_vt.odb: $(ECO_SLICE)/stamps/vt.sha256
	$(call run_stage,sjf_slice,eco_vt,$(ECO_ENV) $(ECO_OPENROAD) flow/eco_vt.tcl,$(ECO_SLICE))

# TIMING OF THE BASE AND THE ECO
# Extracted parasitics, setup and hold at both corners, and the arbiter loop
# at the SRAM chip enables, for the base, the routed patch and the repaired
# ECO. loop_trial.txt sets the loop's worst slack in the repaired ECO against
# the base.
ECO_TIMING_ODB_base = $(ECO_BASE_ODB)
ECO_TIMING_ODB_function = $(ECO_SLICE)/route.odb
ECO_TIMING_ODB_repair = $(ECO_SLICE)/eco_vt.odb

$(ECO_SLICE)/stamps/timing_%.sha256: FORCE
	$(call stamp,$@,$(ECO_TIMING_ODB_$*) flow/eco_timing.tcl \
	  $(ECO_FLOW),threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/reports/eco_base_loop.rpt: $(ECO_SLICE)/base.odb $(ECO_SLICE)/stamps/timing_base.sha256
	$(call run_stage,sjf_slice,eco_base_timing,$(ECO_ENV) ECO_CHECKPOINT=base.odb ECO_REPORT=eco_base \
	  $(ECO_OPENROAD) flow/eco_timing.tcl,$(ECO_SLICE))

$(ECO_SLICE)/reports/eco_function_loop.rpt: $(ECO_SLICE)/route.odb $(ECO_SLICE)/stamps/timing_function.sha256
	$(call run_stage,sjf_slice,eco_function_timing,$(ECO_ENV) ECO_CHECKPOINT=route.odb ECO_REPORT=eco_function \
	  $(ECO_OPENROAD) flow/eco_timing.tcl,$(ECO_SLICE))

$(ECO_SLICE)/reports/eco_repair_loop.rpt: $(ECO_SLICE)/eco_vt.odb $(ECO_SLICE)/stamps/timing_repair.sha256
	$(call run_stage,sjf_slice,eco_repair_timing,$(ECO_ENV) ECO_CHECKPOINT=eco_vt.odb ECO_REPORT=eco_repair \
	  $(ECO_OPENROAD) flow/eco_timing.tcl,$(ECO_SLICE))

$(ECO_SLICE)/reports/loop_trial.txt: $(ECO_SLICE)/reports/eco_base_loop.rpt $(ECO_SLICE)/reports/eco_repair_loop.rpt
	python3 scripts/eco_loop_trial.py $^ > $@
	@cat $@

eco-slice-base-timing: $(ECO_SLICE)/reports/eco_base_loop.rpt

eco-slice-route: eco-slice-synth
	@$(MAKE) --no-print-directory $(ECO_SLICE)/route.odb $(ECO_SLICE)/reports/eco_function_loop.rpt \
	  $(ECO_SLICE)/eco_vt.odb $(ECO_SLICE)/reports/loop_trial.txt

.PHONY: eco-slice-base-timing eco-slice-route

# FINISH, GDS AND VIEWS OF THE ECO SLICE
# The new cells first take the base's escaped names (flow/eco_names.tcl).
# The chains of that database must keep the base's order with the new flops
# between (flow/eco_chains.tcl), and their file is what the finish stage
# traces again. The finish, GDS and view stages are the base's, run in the
# ECO folder on the named database.
ECO_BASE_CHAINS = $(dir $(ECO_BASE_ODB))reports/scan_chains.txt
ECO_CHAIN_FILE ?= $(ECO_SLICE)/reports/scan_chains.txt

$(ECO_SLICE)/stamps/named.sha256: $(ECO_SLICE)/eco_vt.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/eco_vt.odb $(ECO_BASE_ODB) flow/eco_names.tcl)

$(ECO_SLICE)/named.odb: $(ECO_SLICE)/stamps/named.sha256
	$(call run_stage,sjf_slice,eco_names,ECO_ODB=$(ECO_SLICE)/eco_vt.odb ECO_BASE_ODB=$(ECO_BASE_ODB) \
	  ECO_NAMED_ODB=$@ $(ECO_OPENROAD) flow/eco_names.tcl,$(ECO_SLICE))

$(ECO_SLICE)/stamps/eco_chains.sha256: $(ECO_SLICE)/named.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/named.odb $(ECO_BASE_CHAINS) flow/eco_chains.tcl flow/scan_walk.tcl,flops $(ECO_FLOP))

$(ECO_SLICE)/reports/scan_chains.txt: $(ECO_SLICE)/stamps/eco_chains.sha256
	$(call run_stage,sjf_slice,eco_chains,ECO_ODB=$(ECO_SLICE)/named.odb ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
	  ECO_FLOP='$(ECO_FLOP)' ECO_CHAINS=$@ $(ECO_OPENROAD) flow/eco_chains.tcl,$(ECO_SLICE))

$(ECO_SLICE)/stamps/finish.sha256: $(ECO_SLICE)/named.odb $(ECO_SLICE)/reports/scan_chains.txt FORCE
	$(call stamp,$@,$(ECO_SLICE)/named.odb $(ECO_SLICE)/reports/scan_chains.txt flow/finish.tcl \
	  flow/port_nets.tcl flow/trace_scan_chains.tcl flow/scan_walk.tcl $(ECO_FLOW),threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/stamps/finish.sha256
	$(call run_stage,sjf_slice,eco_finish,$(ECO_ENV) FINISH_INPUT=named $(ECO_OPENROAD) flow/finish.tcl,$(ECO_SLICE))

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb

$(ECO_SLICE)/stamps/gds.sha256: $(ECO_SLICE)/final.def FORCE
	$(call stamp,$@,$(ECO_SLICE)/final.def $(STREAM_LEFS) $(STREAM_GDS),empty $(EMPTY_MACROS))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/stamps/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_SLICE)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_SLICE)
	$(call run_stage,sjf_slice,eco_gds,GDS_ALLOW_EMPTY='$(EMPTY_MACROS)' klayout -zz -rd design_name=sjf_slice \
	  -rd in_def=$(ECO_SLICE)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$(ECO_SLICE)/final.gds -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_SLICE))

ECO_VIEWS = $(ECO_SLICE)/views/sjf_slice_final.lef \
  $(foreach corner,slow typical fast,$(ECO_SLICE)/views/sjf_slice_final_$(corner).lib)

.SECONDARY: $(foreach view,lef slow typical fast,$(ECO_SLICE)/views/stamps/final_$(view).sha256)

$(ECO_SLICE)/views/stamps/final_%.sha256: $(ECO_SLICE)/final.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef constraints/sjf_slice.func.sdc $(SIGNOFF_SDC) \
	  flow/final_views.tcl $(SETTINGS_sjf_slice),threads $(ECO_THREADS) scan_free $(SJF_SCAN_FREE))

$(ECO_SLICE)/views/sjf_slice_final.lef: $(ECO_SLICE)/views/stamps/final_lef.sha256
	$(call run_stage,sjf_slice,eco_view_lef,BUILD_DIR=$(ECO_SLICE) VIEW=lef $(ECO_OPENROAD) \
	  flow/final_views.tcl,$(ECO_SLICE)/views)

$(ECO_SLICE)/views/sjf_slice_final_%.lib: $(ECO_SLICE)/views/stamps/final_%.sha256
	$(call run_stage,sjf_slice,eco_view_$*,BUILD_DIR=$(ECO_SLICE) VIEW=$* SJF_VIEW=1 \
	  SDC_FILE=constraints/sjf_slice.func.sdc $(ECO_OPENROAD) flow/final_views.tcl,$(ECO_SLICE)/views)

eco-slice-finish: eco-slice-synth
	@$(MAKE) --no-print-directory $(ECO_SLICE)/final.gds $(ECO_VIEWS)

.PHONY: eco-slice-finish

# GDS OF THE ECO TOP
# The base top's layout with the ECO slice's GDS merged into the four slice
# places, and the base reorder partition's. The ECO slice keeps the base's
# outline and pins, so the top's database, netlist and parasitics are the
# base's.
ECO_TOP = $(ECO_DIR)/sjf_top
ECO_TOP_LEFS = $(STREAM_LEFS) $(ECO_SLICE)/views/sjf_slice_final.lef build/sjf_reorder/views/sjf_reorder_final.lef
ECO_TOP_GDS = $(STREAM_GDS) $(ECO_SLICE)/final.gds build/sjf_reorder/final.gds

$(ECO_TOP)/stamps/gds.sha256: FORCE
	$(call stamp,$@,build/sjf_top/final.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS),empty $(EMPTY_MACROS))

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt --lef-files $(abspath $(ECO_TOP_LEFS)) --reference-dir $(ECO_TOP)
	$(call run_stage,sjf_top,eco_gds,GDS_ALLOW_EMPTY='$(EMPTY_MACROS)' klayout -zz -rd design_name=sjf_top \
	  -rd in_def=build/sjf_top/final.def -rd in_files="$(ECO_TOP_GDS)" -rd seal_file= \
	  -rd out_file=$(ECO_TOP)/final.gds -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_TOP))

eco-top-gds: $(ECO_TOP)/final.gds

# SIGN-OFF OF THE ECO REVISION
# The ECO slice first, since the ECO top reads its report.
eco-slice-signoff: eco-slice-finish
	$(SIGNOFF_RUN) signoff/sjf_slice_eco.toml -j 4 --out build/signoff/sjf_slice_eco

# The ECO top's run comes last in make signoff, with little beside it, so it
# takes twelve cores; drc is most of its hour on four.
eco-top-signoff: eco-top-gds
	$(SIGNOFF_RUN) signoff/sjf_top_eco.toml -j 12 --out build/signoff/sjf_top_eco

.PHONY: eco-top-gds eco-slice-signoff eco-top-signoff

# OWN CHECKS OF THE ECO
# Cells added or moved against the base, the clock tree against the base,
# and each new flop on a leaf of the base's tree and on a scan chain. The
# mode bit is the only new flop.
ECO_CELL_LIMIT = 400
ECO_FLOP = u_ring.older_first*
ECO_CHECK_ODB ?= $(ECO_SLICE)/named.odb
ECO_CHECK = ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_CHECK_ODB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
  ECO_FLOP='$(ECO_FLOP)' $(ECO_OPENROAD)

eco-check-cells:
	$(ECO_CHECK) scripts/check_eco_cells.tcl

eco-check-clock-tree:
	$(ECO_CHECK) scripts/check_eco_clock_tree.tcl

eco-check-new-flop:
	$(ECO_CHECK) scripts/check_eco_new_flop.tcl

# The chain stage itself, on a scratch chain file.
eco-check-chains:
	@mkdir -p $(ECO_SLICE)/scratch
	ECO_ODB=$(ECO_CHECK_ODB) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) ECO_FLOP='$(ECO_FLOP)' \
	  ECO_CHAINS=$(ECO_SLICE)/scratch/scan_chains.txt $(ECO_OPENROAD) flow/eco_chains.tcl

# The ECO database against its synthesized netlist, by signoff's equiv. Both
# are first copied with every load of the eight clear copies on the first
# copy, since each netlist reads the clearing state through another copy.
ECO_EQUIV_DIR = $(ECO_SLICE)/equiv

eco-check-equiv:
	rm -rf $(ECO_EQUIV_DIR)
	ECO_ODB=$(ECO_CHECK_ODB) ECO_NETLIST=$(ECO_SLICE)/synth.v OUT_DIR=$(ECO_EQUIV_DIR) \
	  COPY_PATTERN='u_banks.g_bank*.clear_copy*' $(ECO_OPENROAD) scripts/eco_one_clear_copy.tcl
	$(SIGNOFF_RUN) signoff/sjf_slice_eco.toml --only equiv -D odb=$(ECO_EQUIV_DIR)/one_copy.odb \
	  -D synth=$(ECO_EQUIV_DIR)/one_copy.v --out $(ECO_EQUIV_DIR)/signoff | tee $(ECO_EQUIV_DIR)/verdict.txt
	@grep -q '^PASS  equiv' $(ECO_EQUIV_DIR)/verdict.txt || { echo "the ECO database is not proved equal"; exit 1; }

# Every chain of the finished ECO slice shifted, as for the base.
eco-scan-shift:
	@tclsh scripts/scan_shift.tcl -level sjf_slice -netlist $(ECO_SLICE)/final.v \
	  -chains $(ECO_SLICE)/reports/scan_chains.txt -out $(ECO_SLICE)/scan_shift

eco-checks: eco-check-cells eco-check-clock-tree eco-check-new-flop eco-check-chains eco-check-equiv

# Each check must fail on a bad database made for it from the ECO database
# (the cases are described in tests/cases/eco_bad_databases.tcl).
ECO_BAD_DIR = $(ECO_SLICE)/bad
ECO_BAD_CASES = moved_cells:check-cells moved_clock:check-clock-tree new_leaf:check-clock-tree \
  unchained_flop:check-new-flop new_leaf:check-new-flop unchained_flop:check-chains bypassed_flop:check-chains \
  held_flop:check-equiv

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

.PHONY: eco-check-cells eco-check-clock-tree eco-check-new-flop eco-check-chains eco-check-equiv eco-checks \
  eco-checks-bad eco-scan-shift
