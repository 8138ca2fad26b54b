# HAND-OFF TO CHIP INTEGRATION
# The hand-off copies what the flow has already written and builds nothing.
# Every file is checked in the recipe, not named as a prerequisite, so that a
# missing one stops the target instead of starting a layout stage.
HANDOFF_BUILD ?= build
HANDOFF_ECO_BUILD ?= $(or $(ECO_DIR),build/eco)
HANDOFF_DIR ?= build/handoff
HANDOFF_ACCEPT_STALE_TOP ?= 0

HANDOFF_PARTITIONS := sjf_slice sjf_reorder
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) sjf_top
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

# FILES PER REVISION
# Each entry is source:copy, the copy relative to the revision's folder.
# $(1) level, $(2) build folder.
handoff_level = $(foreach file,final.gds final.v final.spef \
    $(if $(filter $(1),$(HANDOFF_PARTITIONS)),views/$(1)_final.lef \
      $(foreach corner,slow typical fast,views/$(1)_final_$(corner).lib)),\
  $(2)/$(1)/$(file):$(1)/$(file))

HANDOFF_FILES_base = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level),$(HANDOFF_BUILD))) \
  $(foreach sdc,$(HANDOFF_SDC),$(sdc):$(sdc))

# The ECO revision changes the slice alone. Its ports are those of the base,
# so the top's netlist, parasitics and constraints carry over, and the top's
# GDS is the base layout streamed with the ECO slice (make eco-top-gds).
HANDOFF_FILES_eco = $(call handoff_level,sjf_slice,$(HANDOFF_ECO_BUILD)) \
  $(call handoff_level,sjf_reorder,$(HANDOFF_BUILD)) \
  $(HANDOFF_ECO_BUILD)/sjf_top/final.gds:sjf_top/final.gds \
  $(foreach file,final.v final.spef,$(HANDOFF_BUILD)/sjf_top/$(file):sjf_top/$(file)) \
  $(foreach sdc,$(HANDOFF_SDC),$(sdc):$(sdc))

# The top's GDS merges each partition's GDS, and its stamp holds the sha256
# of the partition GDS and abstracts it was streamed with. A partition that
# was routed again since then would go out twice in two versions, once on its
# own and once inside the top, so the hand-off stops unless
# HANDOFF_ACCEPT_STALE_TOP=1, which records the difference in stale_top.txt.
HANDOFF_TOP_GDS_base = $(HANDOFF_BUILD)/sjf_top/final.gds
HANDOFF_TOP_GDS_eco = $(HANDOFF_ECO_BUILD)/sjf_top/final.gds
HANDOFF_TOP_STAMP_base = $(HANDOFF_BUILD)/sjf_top/stamps/gds.sha256
HANDOFF_TOP_STAMP_eco = $(HANDOFF_ECO_BUILD)/sjf_top/stamps/gds.sha256

# COPY ONE REVISION
# Layout runs may rewrite a file while it is copied, so each copy keeps its
# source's time and size and is compared with the source afterwards. The
# revision goes to a folder of its own first and replaces the last hand-off
# only once every check has passed. $(1) revision.
define handoff_copy
	@missing=0; \
	for entry in $(HANDOFF_FILES_$(1)); do \
	  source=$${entry%%:*}; \
	  if [ ! -s $$source ]; then echo "handoff $(1): missing or empty $$source"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "handoff $(1): FAIL, nothing copied ($$missing missing)"; exit 1; fi

	@stage=$(HANDOFF_DIR)/$(1).new; \
	rm -rf $$stage; \
	for entry in $(HANDOFF_FILES_$(1)); do \
	  source=$${entry%%:*}; copy=$$stage/$${entry#*:}; \
	  mkdir -p $$(dirname $$copy); \
	  cp -p $$source $$copy || { rm -rf $$stage; exit 1; }; \
	  if [ $$source -nt $$copy ] || [ $$(stat -L -c %s $$source) != $$(stat -c %s $$copy) ]; then \
	    echo "handoff $(1): FAIL, $$source changed while it was copied"; rm -rf $$stage; exit 1; \
	  fi; \
	done; \
	( cd $$stage && sha256sum $(foreach entry,$(HANDOFF_FILES_$(1)),$(lastword $(subst :, ,$(entry)))) > manifest.sha256 ) \
	  || { rm -rf $$stage; exit 1; }

	@stage=$(HANDOFF_DIR)/$(1).new; \
	stale=0; \
	if [ ! -f $(HANDOFF_TOP_STAMP_$(1)) ] || [ $(HANDOFF_TOP_STAMP_$(1)) -nt $(HANDOFF_TOP_GDS_$(1)) ]; then \
	  echo "handoff $(1): no record of the partitions in $(HANDOFF_TOP_GDS_$(1))" | tee -a $$stage/stale_top.txt; \
	  stale=1; \
	else \
	  for key in $(foreach partition,$(HANDOFF_PARTITIONS),$(partition)/final.gds $(partition)/views/$(partition)_final.lef); do \
	    merged=$$(awk -v key=$$key '$$2 == key || substr($$2, length($$2) - length(key)) == "/" key { print $$1 }' \
	      $(HANDOFF_TOP_STAMP_$(1))); \
	    handed=$$(awk -v key=$$key '$$2 == key { print $$1 }' $$stage/manifest.sha256); \
	    if [ -z "$$merged" ]; then \
	      echo "handoff $(1): the top's GDS was streamed without $$key" | tee -a $$stage/stale_top.txt; stale=1; \
	    elif [ "$$merged" != "$$handed" ]; then \
	      echo "handoff $(1): the top's GDS was streamed with another $$key than the one handed off" \
	        | tee -a $$stage/stale_top.txt; \
	      stale=1; \
	    fi; \
	  done; \
	fi; \
	if [ $$stale -eq 1 ] && [ "$(HANDOFF_ACCEPT_STALE_TOP)" != 1 ]; then \
	  echo "handoff $(1): FAIL, nothing handed off (HANDOFF_ACCEPT_STALE_TOP=1 hands off with stale_top.txt)"; \
	  rm -rf $$stage; exit 1; \
	fi

	@rm -rf $(HANDOFF_DIR)/$(1)
	@mv $(HANDOFF_DIR)/$(1).new $(HANDOFF_DIR)/$(1)
	@echo "handoff $(1): $(words $(HANDOFF_FILES_$(1))) files in $(HANDOFF_DIR)/$(1), sha256 in manifest.sha256"
endef

handoff:
	$(call handoff_copy,base)

handoff-eco:
	$(call handoff_copy,eco)

.PHONY: handoff handoff-eco
