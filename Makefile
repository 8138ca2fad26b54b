THREADS ?= 4
SHELL := /bin/bash

export TMPDIR := /tmp
export THREADS

# The flow leaves scan_en free in the constraints, so shift paths get hold repair.
export SJF_SCAN_FREE := 1

# RTL PER LEVEL
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_sjf_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_sjf_reorder := $(RTL_COMMON) $(sort $(wildcard rtl/reorder/*.sv))
RTL_sjf_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv rtl/slice/*.sv rtl/reorder/*.sv))

FLOW_COMMON := flow/kit.tcl
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Each stage logs to build/LEVEL/logs and appends its run time to the reports.
# On a failure the end of the log is shown and make stops.
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@start=$$(date +%s); \
	if ! DESIGN=$(1) BUILD_DIR=build/$(1) $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  grep -v 'STA-1212' build/$(1)/logs/$(2).log | tail -25; \
	  echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -E '^(SYNTH|PLACE|Design area|\[INFO FLW|\[WARNING FLW)' build/$(1)/logs/$(2).log || true; \
	echo "$(1) $(2): $$seconds s" | tee -a build/$(1)/reports/runtime.txt
endef

# STAGES PER LEVEL
# $(1) short name, $(2) design. The SDC is the real one once it exists, or a
# scratch clock in the build folder until then.
define level_rules
SDC_$(2) = $$(or $$(wildcard constraints/$(2).func.sdc),build/$(2)/scratch.sdc)

build/$(2)/scratch.sdc:
	@mkdir -p build/$(2)
	echo 'create_clock -name clk -period 909 [get_ports clk]' > $$@

build/$(2)/synth.v: $$(RTL_$(2)) flow/synth.tcl flow/$(2)/settings.tcl $(FLOW_COMMON)
	$$(call run_stage,$(2),synth,RTL_FILES="$$(RTL_$(2))" yosys -q -l build/$(2)/logs/synth.yosys.log -c flow/synth.tcl)

build/$(2)/floorplan.odb: build/$(2)/synth.v flow/floorplan.tcl flow/scan_flops.tcl \
    flow/$(2)/floorplan.tcl flow/$(2)/settings.tcl $(FLOW_COMMON)
	$$(call run_stage,$(2),floorplan,$(OPENROAD) flow/floorplan.tcl)

build/$(2)/pdn.odb: build/$(2)/floorplan.odb flow/pdn.tcl flow/$(2)/settings.tcl $(FLOW_COMMON)
	$$(call run_stage,$(2),pdn,$(OPENROAD) flow/pdn.tcl)

build/$(2)/gpl.odb: build/$(2)/pdn.odb $$(SDC_$(2)) flow/global_place.tcl flow/load.tcl \
    flow/$(2)/settings.tcl $(FLOW_COMMON)
	$$(call run_stage,$(2),gpl,SDC_FILE=$$(SDC_$(2)) $(OPENROAD) flow/global_place.tcl)

build/$(2)/placed.odb: build/$(2)/gpl.odb $$(SDC_$(2)) flow/place.tcl flow/load.tcl \
    flow/$(2)/settings.tcl $(FLOW_COMMON)
	$$(call run_stage,$(2),place,SDC_FILE=$$(SDC_$(2)) $(OPENROAD) flow/place.tcl)

$(1)-synth: build/$(2)/synth.v
$(1)-floorplan: build/$(2)/floorplan.odb
$(1)-pdn: build/$(2)/pdn.odb
$(1)-gpl: build/$(2)/gpl.odb
$(1)-place: build/$(2)/placed.odb
$(1): $(1)-place

$(1)-check-floorplan: build/$(2)/placed.odb
	DESIGN=$(2) ODB=build/$(2)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

$(1)-check-floorplan-gpl: build/$(2)/gpl.odb
	DESIGN=$(2) ODB=build/$(2)/gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

$(1)-clean:
	rm -rf build/$(2)/*.odb build/$(2)/*.v build/$(2)/logs build/$(2)/reports

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place $(1)-clean \
  $(1)-check-floorplan $(1)-check-floorplan-gpl
endef

$(eval $(call level_rules,slice,sjf_slice))
$(eval $(call level_rules,reorder,sjf_reorder))

# The top is synthesised with both partitions as black boxes.
build/sjf_top/synth.v: $(RTL_sjf_top) flow/synth.tcl flow/sjf_top/settings.tcl $(FLOW_COMMON)
	$(call run_stage,sjf_top,synth,RTL_FILES="$(RTL_sjf_top)" yosys -q -l build/sjf_top/logs/synth.yosys.log -c flow/synth.tcl)

top-synth: build/sjf_top/synth.v
top: top-synth


.PHONY: top top-synth

include flow/checks.mk
include flow/ci.mk
