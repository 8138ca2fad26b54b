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
