# PARTITION VIEWS FOR THE TOP
# PARTITION_VIEWS and TOP_VIEWS are set with the top's settings in the
# Makefile.

TOP_BACKEND := flow/load_corners.tcl flow/sjf_top/backend.tcl $(SETTINGS_sjf_top) \
  $(SDC_INPUTS_sjf_top) $(SIGNOFF_SDC) $(TOP_VIEWS)
TOP_SCAN := flow/sjf_top/scan_segments.tcl flow/scan_stitch.tcl
TOP_RUN := threads $(THREADS_sjf_top) scan_free $(SJF_SCAN_FREE) views $(PARTITION_VIEWS)
TOP_STAGE := SDC_FILE=$(SDC_sjf_top) PARTITION_VIEWS=$(PARTITION_VIEWS) $(call openroad_for,sjf_top)

# SCAN CHAINS
# From here on each stage reads the partitions' fast views too, which
# placement leaves out.
build/sjf_top/stamps/chains.sha256: build/sjf_top/placed.odb $(filter %_fast.lib,$(TOP_VIEWS)) FORCE
	$(call stamp,$@,build/sjf_top/placed.odb flow/sjf_top/scan_chains.tcl $(TOP_SCAN) $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/chains.odb: build/sjf_top/stamps/chains.sha256
	$(call run_stage,sjf_top,chains,$(TOP_STAGE) flow/sjf_top/scan_chains.tcl)

# CLOCK TREE AND TIMING REPAIR
build/sjf_top/stamps/cts.sha256: build/sjf_top/chains.odb FORCE
	$(call stamp,$@,build/sjf_top/chains.odb flow/sjf_top/cts.tcl $(TOP_SCAN) $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/cts.odb: build/sjf_top/stamps/cts.sha256
	$(call run_stage,sjf_top,cts,$(TOP_STAGE) flow/sjf_top/cts.tcl)

# GLOBAL ROUTE
build/sjf_top/stamps/grt.sha256: build/sjf_top/cts.odb FORCE
	$(call stamp,$@,build/sjf_top/cts.odb flow/sjf_top/global_route.tcl $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/grt.odb: build/sjf_top/stamps/grt.sha256
	$(call run_stage,sjf_top,grt,$(TOP_STAGE) flow/sjf_top/global_route.tcl)

# DETAILED ROUTE
build/sjf_top/stamps/route.sha256: build/sjf_top/grt.odb FORCE
	$(call stamp,$@,build/sjf_top/grt.odb flow/sjf_top/detail_route.tcl $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/route.odb: build/sjf_top/stamps/route.sha256
	$(call run_stage,sjf_top,route,$(TOP_STAGE) flow/sjf_top/detail_route.tcl)

# REPAIR ON THE ROUTED DATABASE
# The partitions' repair stage, with the top's own changes
# (flow/sjf_top/eco.tcl).
TOP_ECO := flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/sjf_top/eco.tcl

build/sjf_top/stamps/eco.sha256: build/sjf_top/route.odb FORCE
	$(call stamp,$@,build/sjf_top/route.odb $(TOP_ECO) $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/eco.odb: build/sjf_top/stamps/eco.sha256
	$(call run_stage,sjf_top,extract,EXTRACT_INPUT=route $(call openroad_for,sjf_top) flow/extract.tcl)
	$(call run_stage,sjf_top,eco,ECO_ROUND=1 $(TOP_STAGE) flow/sjf_top/eco.tcl)

# Cells on the last setup paths take their SLVT flavour, which keeps the
# routing (flow/sjf_top/eco_vt.tcl).
build/sjf_top/stamps/vt.sha256: build/sjf_top/eco.odb FORCE
	$(call stamp,$@,build/sjf_top/eco.odb build/sjf_top/eco_after.spef flow/eco_vt.tcl flow/sjf_top/eco_vt.tcl \
	  $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/eco_vt.odb: build/sjf_top/stamps/vt.sha256
	$(call run_stage,sjf_top,eco_vt,$(TOP_STAGE) flow/sjf_top/eco_vt.tcl)

# Release 1.0's top took three more rounds (flow/sjf_top/eco_skew.tcl,
# flow/sjf_top/eco_clock.tcl with flow/sjf_top/round_changes.tcl, then
# flow/sjf_top/eco.tcl again) for its clock gates' enables, weak drivers of
# long nets, slow clock leaves and early port registers. The top of this RTL
# meets setup, hold, slew and its clock checks after the first round, so
# those scripts are outside the build; their make rules are those of commit
# 4e53a09.

# FILL, NETLIST AND PARASITICS
build/sjf_top/stamps/finish.sha256: build/sjf_top/$(ECO_LAST_sjf_top).odb FORCE
	$(call stamp,$@,build/sjf_top/$(ECO_LAST_sjf_top).odb build/sjf_top/reports/scan_chains.txt flow/sjf_top/finish.tcl \
	  flow/port_nets.tcl flow/trace_scan_chains.tcl flow/scan_walk.tcl $(TOP_BACKEND),$(TOP_RUN))

build/sjf_top/final.odb: build/sjf_top/stamps/finish.sha256
	$(call run_stage,sjf_top,finish,FINISH_INPUT=$(ECO_LAST_sjf_top) $(TOP_STAGE) flow/sjf_top/finish.tcl)

build/sjf_top/final.def build/sjf_top/final.v build/sjf_top/final.spef: build/sjf_top/final.odb

# GDS
# Each partition's routed GDS is merged in where it exists. A partition
# without one stays an empty cell, which the stage names in its log, and
# sign-off's layout checks then fail at the top.
TOP_PARTITION_GDS := $(wildcard $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/final.gds))
TOP_EMPTY_PARTITIONS := $(filter-out $(patsubst build/%/final.gds,%,$(TOP_PARTITION_GDS)),$(TOP_PARTITIONS))
TOP_NOTHING :=
TOP_SPACE := $(TOP_NOTHING) $(TOP_NOTHING)
TOP_EMPTY := $(subst $(TOP_SPACE),,$(EMPTY_MACROS)$(foreach partition,$(TOP_EMPTY_PARTITIONS),|$(partition)))
TOP_STREAM_LEFS := $(STREAM_LEFS) $(filter %.lef,$(TOP_VIEWS))

build/sjf_top/stamps/gds.sha256: build/sjf_top/final.def FORCE
	$(call stamp,$@,build/sjf_top/final.def $(TOP_STREAM_LEFS) $(STREAM_GDS) $(TOP_PARTITION_GDS),empty $(TOP_EMPTY))

build/sjf_top/final.gds: build/sjf_top/stamps/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output build/sjf_top/klayout.lyt --lef-files $(abspath $(TOP_STREAM_LEFS)) --reference-dir build/sjf_top
	$(if $(TOP_EMPTY_PARTITIONS),@echo "sjf_top gds: $(TOP_EMPTY_PARTITIONS) left empty (no routed GDS)" \
	  | tee -a build/sjf_top/reports/runtime.txt)
	$(call run_stage,sjf_top,gds,GDS_ALLOW_EMPTY='$(TOP_EMPTY)' klayout -zz -rd design_name=sjf_top \
	  -rd in_def=build/sjf_top/final.def -rd in_files="$(STREAM_GDS) $(TOP_PARTITION_GDS)" -rd seal_file= \
	  -rd out_file=build/sjf_top/final.gds -rd tech_file=build/sjf_top/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

top-chains: build/sjf_top/chains.odb
top-cts: build/sjf_top/cts.odb
top-grt: build/sjf_top/grt.odb
top-route: build/sjf_top/route.odb
top-eco: build/sjf_top/$(ECO_LAST_sjf_top).odb
top-final: build/sjf_top/final.odb build/sjf_top/final.gds

.PHONY: top-chains top-cts top-grt top-route top-eco top-final
