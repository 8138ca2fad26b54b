# Thread counts are fixed per level, because placement and routing results
# depend on them. Only the command line changes them (make THREADS=8 sets every
# level), and every layout stage of a level then runs again. THREADS from the
# environment is the four that this file exports to the checks below, seen
# again by a make that make runs, so it does not count here.
LEVEL_THREADS := $(if $(filter command line,$(origin THREADS)),$(THREADS))
THREADS_sjf_slice := $(or $(LEVEL_THREADS),8)
THREADS_sjf_reorder := $(or $(LEVEL_THREADS),4)
THREADS_sjf_top := $(or $(LEVEL_THREADS),8)
SHELL := /bin/bash

export TMPDIR := /tmp
# Checks that are no layout stage run on four threads.
export THREADS := $(or $(THREADS),4)

# The flow leaves scan_en free in the constraints, so shift paths get hold repair.
export SJF_SCAN_FREE := 1
# Sign-off reads the constraints without it: functional mode holds scan_en
# at 0 by case analysis, and shift mode times the scan paths.
SIGNOFF_RUN := env -u SJF_SCAN_FREE signoff run

.DELETE_ON_ERROR:

# RTL PER LEVEL
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_sjf_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_sjf_reorder := $(RTL_COMMON) $(sort $(wildcard rtl/reorder/*.sv))
RTL_sjf_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv rtl/slice/*.sv rtl/reorder/*.sv))

FLOW_COMMON := flow/kit.tcl
SIGNOFF_SDC := /opt/signoff/sdc.tcl
OPENROAD := openroad -no_init -exit -threads $(THREADS)
openroad_for = openroad -no_init -exit -threads $(THREADS_$(1))

# CONTENT STAMPS
# A stage depends on one stamp file that holds the sha256 of each of its
# inputs and the settings it runs with. The stamp is computed on every run but
# rewritten only when it differs, so a stage runs again when the content of
# an input changes and never for a new date alone, as after a fresh checkout
# over an old build folder. $(1) stamp, $(2) input files, $(3) settings.
# The new stamp is written under the shell's PID and renamed over the old one,
# so that makes running side by side can check one stamp at the same time.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) || echo "missing input"; echo "$(3)"; } > $(1).new.$$$$ 2>&1; \
	  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

FORCE:

# Each stage logs to LOGS/logs and appends its run time to LOGS/reports, where
# LOGS is build/LEVEL unless given. On a failure the end of the log is shown
# and make stops. $(1) level, $(2) stage, $(3) command, $(4) LOGS.
define run_stage
	@mkdir -p $(or $(4),build/$(1))/logs $(or $(4),build/$(1))/reports
	@start=$$(date +%s); \
	log=$(or $(4),build/$(1))/logs/$(2).log; \
	if ! DESIGN=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS_$(1)) $(3) > $$log 2>&1; then \
	  grep -v 'STA-1212' $$log | tail -25; \
	  echo "$(1) $(2) failed, see $$log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -E '^(SYNTH|PLACE|TOP|Design area|\[INFO FLW|\[WARNING FLW)' $$log || true; \
	echo "$(1) $(2): $$seconds s" | tee -a $(or $(4),build/$(1))/reports/runtime.txt
endef

# PARTITION VIEWS
# An abstract and a timing view at each corner, from the placed partition.
# Each corner has a session of its own, and SJF_VIEW keeps the clock port's
# driving cell out of the arcs. $(1) design, $(2) corner.
define view_corner_rules
build/$(1)/views/stamps/$(2).sha256: build/$(1)/placed.odb FORCE
	$$(call stamp,$$@,build/$(1)/placed.odb constraints/$(1).func.sdc $(SIGNOFF_SDC) \
	  flow/abstract.tcl flow/$(1)/settings.tcl $(FLOW_COMMON),threads $(THREADS_$(1)) scan_free $(SJF_SCAN_FREE))

build/$(1)/views/$(1)_$(2).lib: build/$(1)/views/stamps/$(2).sha256
	$$(call run_stage,$(1),view_$(2),VIEW=$(2) SJF_VIEW=1 SDC_FILE=constraints/$(1).func.sdc \
	  $(call openroad_for,$(1)) flow/abstract.tcl,build/$(1)/views)
endef

define view_rules
VIEWS_$(2) := build/$(2)/views/$(2).lef build/$(2)/views/$(2)_slow.lib build/$(2)/views/$(2)_fast.lib

build/$(2)/views/stamps/lef.sha256: build/$(2)/placed.odb FORCE
	$$(call stamp,$$@,build/$(2)/placed.odb flow/abstract.tcl flow/$(2)/settings.tcl $(FLOW_COMMON))

build/$(2)/views/$(2).lef: build/$(2)/views/stamps/lef.sha256
	$$(call run_stage,$(2),view_lef,VIEW=lef $(call openroad_for,$(2)) flow/abstract.tcl,build/$(2)/views)

$(foreach corner,slow fast,$(eval $(call view_corner_rules,$(2),$(corner))))

$(1)-views: $$(VIEWS_$(2))

.PHONY: $(1)-views
endef

$(eval $(call view_rules,slice,sjf_slice))
$(eval $(call view_rules,reorder,sjf_reorder))

views: slice-views reorder-views

# TOP SETTINGS
# The top reads both partitions through their views in every layout stage,
# and runs its own power grid. Its flow SDC adds two settings for the flow
# alone to the top constraints.
#
# The top takes the routed partitions' views once all of them exist, and the
# placed ones until then. The choice is part of every stamp, so each stage
# runs again when the routed views land. From the floorplan on, the top's
# database then holds the routed abstracts that the GDS and sign-off read:
# the placed abstract's obstructions start 0.18 um higher (run 07).
TOP_PARTITIONS := sjf_slice sjf_reorder
TOP_FINAL_VIEWS := $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/views/$(partition)_final.lef \
  build/$(partition)/views/$(partition)_final_slow.lib build/$(partition)/views/$(partition)_final_fast.lib)
TOP_PLACED_VIEWS := $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/views/$(partition).lef \
  build/$(partition)/views/$(partition)_slow.lib build/$(partition)/views/$(partition)_fast.lib)
# Fixed when make starts, so that every stage of one make run agrees.
ifndef PARTITION_VIEWS
PARTITION_VIEWS := $(if $(filter-out $(wildcard $(TOP_FINAL_VIEWS)),$(TOP_FINAL_VIEWS)),placed,final)
endif
export PARTITION_VIEWS
TOP_VIEWS := $(if $(filter final,$(PARTITION_VIEWS)),$(TOP_FINAL_VIEWS),$(TOP_PLACED_VIEWS))
LAYOUT_INPUTS_sjf_top := $(filter-out %_fast.lib,$(TOP_VIEWS))
PDN_SCRIPT_sjf_top := flow/sjf_top/pdn.tcl
PDN_SCRIPT_sjf_reorder := $(or $(wildcard flow/sjf_reorder/pdn.tcl),flow/pdn.tcl)
SDC_sjf_top := flow/sjf_top/flow.sdc
SDC_INPUTS_sjf_top := flow/sjf_top/flow.sdc constraints/sjf_top.func.sdc
REPORT_SCRIPT_sjf_top := flow/sjf_top/reports.tcl

# STAGES PER LEVEL
# $(1) short name, $(2) design. The SDC is the real one once it exists, or a
# scratch clock in the build folder until then.
define level_rules
SDC_$(2) ?= $$(or $$(wildcard constraints/$(2).func.sdc),build/$(2)/scratch.sdc)
SDC_INPUTS_$(2) ?= $$(SDC_$(2))
PDN_SCRIPT_$(2) ?= flow/pdn.tcl
STAMPS_$(2) := build/$(2)/stamps
SETTINGS_$(2) := flow/$(2)/settings.tcl $(FLOW_COMMON)

build/$(2)/scratch.sdc:
	@mkdir -p build/$(2)
	echo 'create_clock -name clk -period 909 [get_ports clk]' > $$@

build/$(2)/stamps/synth.sha256: FORCE
	$$(call stamp,$$@,$$(RTL_$(2)) flow/synth.tcl $$(SETTINGS_$(2)))

build/$(2)/synth.v: build/$(2)/stamps/synth.sha256
	$$(call run_stage,$(2),synth,RTL_FILES="$$(RTL_$(2))" yosys -q -l build/$(2)/logs/synth.yosys.log -c flow/synth.tcl)

build/$(2)/stamps/floorplan.sha256: build/$(2)/synth.v $$(LAYOUT_INPUTS_$(2)) FORCE
	$$(call stamp,$$@,build/$(2)/synth.v $$(LAYOUT_INPUTS_$(2)) flow/floorplan.tcl flow/scan_flops.tcl \
	  flow/$(2)/floorplan.tcl $$(SETTINGS_$(2)),threads $(THREADS_$(2)))

build/$(2)/floorplan.odb: build/$(2)/stamps/floorplan.sha256
	$$(call run_stage,$(2),floorplan,$(call openroad_for,$(2)) flow/floorplan.tcl)

build/$(2)/stamps/pdn.sha256: build/$(2)/floorplan.odb FORCE
	$$(call stamp,$$@,build/$(2)/floorplan.odb $$(PDN_SCRIPT_$(2)) $$(SETTINGS_$(2)),threads $(THREADS_$(2)))

build/$(2)/pdn.odb: build/$(2)/stamps/pdn.sha256
	$$(call run_stage,$(2),pdn,$(call openroad_for,$(2)) $$(PDN_SCRIPT_$(2)))

build/$(2)/stamps/gpl.sha256: build/$(2)/pdn.odb $$(SDC_INPUTS_$(2)) $$(LAYOUT_INPUTS_$(2)) FORCE
	$$(call stamp,$$@,build/$(2)/pdn.odb $$(SDC_INPUTS_$(2)) $(SIGNOFF_SDC) $$(LAYOUT_INPUTS_$(2)) \
	  flow/global_place.tcl flow/load.tcl $$(SETTINGS_$(2)),threads $(THREADS_$(2)) scan_free $(SJF_SCAN_FREE))

build/$(2)/gpl.odb: build/$(2)/stamps/gpl.sha256
	$$(call run_stage,$(2),gpl,SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/global_place.tcl)

build/$(2)/stamps/place.sha256: build/$(2)/gpl.odb $$(SDC_INPUTS_$(2)) $$(LAYOUT_INPUTS_$(2)) FORCE
	$$(call stamp,$$@,build/$(2)/gpl.odb $$(SDC_INPUTS_$(2)) $(SIGNOFF_SDC) $$(LAYOUT_INPUTS_$(2)) \
	  flow/place.tcl flow/load.tcl $$(SETTINGS_$(2)),threads $(THREADS_$(2)) scan_free $(SJF_SCAN_FREE))

build/$(2)/placed.odb: build/$(2)/stamps/place.sha256
	$$(call run_stage,$(2),place,SDC_FILE=$$(SDC_$(2)) $(call openroad_for,$(2)) flow/place.tcl)

$(1)-synth: build/$(2)/synth.v
$(1)-floorplan: build/$(2)/floorplan.odb
$(1)-pdn: build/$(2)/pdn.odb
$(1)-gpl: build/$(2)/gpl.odb
$(1)-place: build/$(2)/placed.odb
$(1): $(1)-place

$(1)-clean:
	rm -rf build/$(2)/*.odb build/$(2)/*.v build/$(2)/logs build/$(2)/reports build/$(2)/stamps

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place $(1)-clean
endef

$(eval $(call level_rules,slice,sjf_slice))
$(eval $(call level_rules,reorder,sjf_reorder))
$(eval $(call level_rules,top,sjf_top))

# FLOORPLAN CHECKS
define partition_check_rules
$(1)-check-floorplan: build/$(2)/placed.odb
	DESIGN=$(2) ODB=build/$(2)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

$(1)-check-floorplan-gpl: build/$(2)/gpl.odb
	DESIGN=$(2) ODB=build/$(2)/gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: $(1)-check-floorplan $(1)-check-floorplan-gpl
endef

$(eval $(call partition_check_rules,slice,sjf_slice))
$(eval $(call partition_check_rules,reorder,sjf_reorder))

top-check-floorplan: build/sjf_top/placed.odb
	ODB=build/sjf_top/placed.odb $(OPENROAD) scripts/check_top_floorplan.tcl

top-check-floorplan-gpl: build/sjf_top/gpl.odb
	ODB=build/sjf_top/gpl.odb $(OPENROAD) scripts/check_top_floorplan.tcl

# TOP REPORTS
# Channel use and the paths through the partition views, from the placed top.
build/sjf_top/stamps/reports.sha256: build/sjf_top/placed.odb $(SDC_INPUTS_sjf_top) $(LAYOUT_INPUTS_sjf_top) FORCE
	$(call stamp,$@,build/sjf_top/placed.odb $(SDC_INPUTS_sjf_top) $(SIGNOFF_SDC) $(LAYOUT_INPUTS_sjf_top) \
	  $(REPORT_SCRIPT_sjf_top) flow/load.tcl $(SETTINGS_sjf_top),threads $(THREADS_sjf_top) scan_free $(SJF_SCAN_FREE))

build/sjf_top/reports/top_summary.rpt: build/sjf_top/stamps/reports.sha256
	$(call run_stage,sjf_top,reports,SDC_FILE=$(SDC_sjf_top) $(call openroad_for,sjf_top) $(REPORT_SCRIPT_sjf_top))

top-reports: build/sjf_top/reports/top_summary.rpt
top-place: top-reports

# TOP PICTURE
# KLayout finds LEF files relative to the DEF, so every path is absolute.
ASAP7_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(filter %.lef,$(TOP_VIEWS)))

build/sjf_top/reports/top_placed.png: build/sjf_top/placed.odb flow/picture.py
	echo 'read_db build/sjf_top/placed.odb; write_def build/sjf_top/placed.def' | $(OPENROAD) > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$(abspath build/sjf_top/placed.def) \
	  -rd "lefs=$(PICTURE_LEFS)" -rd image=$@

top-picture: build/sjf_top/reports/top_placed.png

SLICE_PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram7_256x32.lef

build/sjf_slice/reports/slice_grt.png: build/sjf_slice/grt.odb flow/picture.py
	echo 'read_db build/sjf_slice/grt.odb; write_def build/sjf_slice/grt.def' | $(OPENROAD) > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$(abspath build/sjf_slice/grt.def) \
	  -rd "lefs=$(SLICE_PICTURE_LEFS)" -rd image=$@ -rd size=560x780

slice-picture: build/sjf_slice/reports/slice_grt.png

.PHONY: views top-reports top-picture slice-picture top-check-floorplan top-check-floorplan-gpl

include flow/checks.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/signoff_checks.mk
include flow/ci.mk
-include flow/eco.mk
include flow/proofs.mk
include flow/handoff.mk

# LAYOUT PICTURES OF THE FINISHED LEVELS
# Outlines, supply pins and signal wires from each level's final DEF.
PICTURE_SIZE_sjf_slice := 560x780
PICTURE_SIZE_sjf_reorder := 640x640
PICTURE_SIZE_sjf_top := 1600x520
PICTURE_LEFS_sjf_slice := $(STREAM_LEFS)
PICTURE_LEFS_sjf_reorder := $(STREAM_LEFS)
PICTURE_LEFS_sjf_top := $(STREAM_LEFS) $(abspath build/sjf_slice/views/sjf_slice_final.lef \
  build/sjf_reorder/views/sjf_reorder_final.lef)

define final_picture_rule
build/$(1)/reports/$(1)_final.png: build/$(1)/final.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$$(abspath build/$(1)/final.def) \
	  -rd "lefs=$$(PICTURE_LEFS_$(1))" -rd image=$$@ -rd size=$$(PICTURE_SIZE_$(1)) -rd routed=1

$(1)-final-picture: build/$(1)/reports/$(1)_final.png

.PHONY: $(1)-final-picture
endef

$(foreach level,sjf_slice sjf_reorder sjf_top,$(eval $(call final_picture_rule,$(level))))
