FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout for the SRAM macros. They stay empty cells in the
# GDS, and sign-off takes them as black boxes from their LEF.
EMPTY_MACROS := (fakeram7|fakeregfile)_.*

# ECO ROUNDS
# The slice's first round left a few paths that its own changes created
# (run 12b), and its second the lane front's hash path at -0.5 ps (run 12c),
# so it takes three rounds, each on the last one's extracted layout.
ECO_LAST_sjf_slice := eco3
ECO_LAST_sjf_reorder := eco
# The top takes one round. With its split buffers at their load pins and
# its routed cells held while the resizer adds cells (flow/sjf_top/eco.tcl),
# the first round on the routed top of this RTL leaves +1.6 ps of setup at
# SS and +9.4 ps of hold at FF, no pin over the slew limit, and sign-off's
# slack, electrical and clocks checks pass on its finished database
# (run 27). A second round (flow/sjf_top/eco_skew.tcl) gave +7.9 ps and
# +2.2 ps after routing 8,798 nets again in 3,784 s, and was not kept.
# Flat timing read -3.0 ps on the round's database, so the finish takes it
# after the Vt stage (flow/sjf_top/eco_vt.tcl).
ECO_LAST_sjf_top := eco_vt

# BACK END PER LEVEL
# $(1) short name, $(2) design. Each stage reads the checkpoint before it and
# writes its own, with content stamps as in the stages up to placement.
define backend_rules
BACKEND_$(2) := flow/load_corners.tcl flow/$(2)/backend.tcl $$(SETTINGS_$(2)) \
  $$(SDC_INPUTS_$(2)) $(SIGNOFF_SDC)
BACKEND_RUN_$(2) := threads $(THREADS_$(2)) scan_free $(SJF_SCAN_FREE)

build/$(2)/stamps/chains.sha256: build/$(2)/placed.odb FORCE
	$$(call stamp,$$@,build/$(2)/placed.odb flow/scan_chains.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/chains.odb: build/$(2)/stamps/chains.sha256
	$$(call run_stage,$(2),chains,SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/scan_chains.tcl)

build/$(2)/stamps/cts.sha256: build/$(2)/chains.odb FORCE
	$$(call stamp,$$@,build/$(2)/chains.odb flow/cts.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/cts.odb: build/$(2)/stamps/cts.sha256
	$$(call run_stage,$(2),cts,SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/cts.tcl)

build/$(2)/stamps/grt.sha256: build/$(2)/cts.odb FORCE
	$$(call stamp,$$@,build/$(2)/cts.odb flow/global_route.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/grt.odb: build/$(2)/stamps/grt.sha256
	$$(call run_stage,$(2),grt,SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/global_route.tcl)

build/$(2)/stamps/route.sha256: build/$(2)/grt.odb FORCE
	$$(call stamp,$$@,build/$(2)/grt.odb flow/detail_route.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/route.odb: build/$(2)/stamps/route.sha256
	$$(call run_stage,$(2),route,SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/detail_route.tcl)

# REPAIR ON THE ROUTED DATABASE
build/$(2)/stamps/eco.sha256: build/$(2)/route.odb FORCE
	$$(call stamp,$$@,build/$(2)/route.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/eco.odb: build/$(2)/stamps/eco.sha256
	$$(call run_stage,$(2),extract,EXTRACT_INPUT=route $(call openroad_for,$(2)) flow/extract.tcl)
	$$(call run_stage,$(2),eco,ECO_ROUND=1 SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/eco.tcl)

build/$(2)/stamps/eco2.sha256: build/$(2)/eco.odb FORCE
	$$(call stamp,$$@,build/$(2)/eco.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/eco2.odb: build/$(2)/stamps/eco2.sha256
	$$(call run_stage,$(2),extract2,EXTRACT_INPUT=eco $(call openroad_for,$(2)) flow/extract.tcl)
	$$(call run_stage,$(2),eco2,ECO_ROUND=2 SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/eco.tcl)

build/$(2)/stamps/eco3.sha256: build/$(2)/eco2.odb FORCE
	$$(call stamp,$$@,build/$(2)/eco2.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/eco3.odb: build/$(2)/stamps/eco3.sha256
	$$(call run_stage,$(2),extract3,EXTRACT_INPUT=eco2 $(call openroad_for,$(2)) flow/extract.tcl)
	$$(call run_stage,$(2),eco3,ECO_ROUND=3 SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/eco.tcl)

build/$(2)/stamps/finish.sha256: build/$(2)/$$(ECO_LAST_$(2)).odb FORCE
	$$(call stamp,$$@,build/$(2)/$$(ECO_LAST_$(2)).odb build/$(2)/reports/scan_chains.txt flow/finish.tcl \
	  flow/port_nets.tcl flow/trace_scan_chains.tcl flow/scan_walk.tcl $$(BACKEND_$(2)),$$(BACKEND_RUN_$(2)))

build/$(2)/final.odb: build/$(2)/stamps/finish.sha256
	$$(call run_stage,$(2),finish,FINISH_INPUT=$$(ECO_LAST_$(2)) SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/finish.tcl)

build/$(2)/final.def build/$(2)/final.v build/$(2)/final.spef: build/$(2)/final.odb

# GDS
# KLayout finds the LEF files relative to the DEF's folder.
build/$(2)/stamps/gds.sha256: build/$(2)/final.def FORCE
	$$(call stamp,$$@,build/$(2)/final.def $(STREAM_LEFS) $(STREAM_GDS),empty $(EMPTY_MACROS))

build/$(2)/final.gds: build/$(2)/stamps/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output build/$(2)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir build/$(2)
	$$(call run_stage,$(2),gds,GDS_ALLOW_EMPTY='$(EMPTY_MACROS)' klayout -zz -rd design_name=$(2) \
	  -rd in_def=build/$(2)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=build/$(2)/final.gds -rd tech_file=build/$(2)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# VIEWS OF THE ROUTED PARTITION
# The abstract and one timing view a corner, each in a session of its own,
# from the final database and its extracted parasitics.
FINAL_VIEWS_$(2) := build/$(2)/views/$(2)_final.lef build/$(2)/views/$(2)_final_slow.lib \
  build/$(2)/views/$(2)_final_typical.lib build/$(2)/views/$(2)_final_fast.lib

.SECONDARY: $$(foreach view,lef slow typical fast,build/$(2)/views/stamps/final_$$(view).sha256)

build/$(2)/views/stamps/final_%.sha256: build/$(2)/final.odb FORCE
	$$(call stamp,$$@,build/$(2)/final.odb build/$(2)/final.spef constraints/$(2).func.sdc $(SIGNOFF_SDC) \
	  flow/final_views.tcl $$(SETTINGS_$(2)),threads $(THREADS_$(2)) scan_free $(SJF_SCAN_FREE))

build/$(2)/views/$(2)_final.lef: build/$(2)/views/stamps/final_lef.sha256
	$$(call run_stage,$(2),final_view_lef,VIEW=lef $(call openroad_for,$(2)) flow/final_views.tcl,build/$(2)/views)

build/$(2)/views/$(2)_final_%.lib: build/$(2)/views/stamps/final_%.sha256
	$$(call run_stage,$(2),final_view_$$*,VIEW=$$* SJF_VIEW=1 SDC_FILE=constraints/$(2).func.sdc \
	  $(call openroad_for,$(2)) flow/final_views.tcl,build/$(2)/views)

$(1)-chains: build/$(2)/chains.odb
$(1)-cts: build/$(2)/cts.odb
$(1)-grt: build/$(2)/grt.odb
$(1)-route: build/$(2)/route.odb
$(1)-eco: build/$(2)/$$(ECO_LAST_$(2)).odb
$(1)-final: build/$(2)/final.odb build/$(2)/final.gds
$(1)-final-views: $$(FINAL_VIEWS_$(2))

# SIGN-OFF
# Run whatever the verdict, so that every failing check is listed.
$(1)-signoff: $(1)-final
	$(SIGNOFF_RUN) signoff/$(2).toml -j 4 --out build/signoff/$(2)_full

.PHONY: $(1)-chains $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-final-views $(1)-signoff
endef

$(eval $(call backend_rules,slice,sjf_slice))
$(eval $(call backend_rules,reorder,sjf_reorder))
