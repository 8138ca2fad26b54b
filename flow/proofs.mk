# EQUIVALENCE PROOFS
# Mutant survivors that change no port value the slice's neighbours read are proved equal to the
# frozen RTL, and each proof also runs a control mutant that must fail. sby reads its files
# relative to proofs/, and any status but the expected one (a failure, an unknown result or a
# time-out) ends the target with an error.
PROOF_DIR := build/proofs
PROOF_MUTANTS := drop_tag_always drop_tag_hold_bit3 drop_tag_load_bit3 \
                 ready_no_reset occupancy_no_reset status_hit_no_valid
PROOF_RTL := rtl/slice/sjf_lane_verdict.sv rtl/slice/sjf_lane_front.sv rtl/reorder/sjf_reorder_status.sv

$(PROOF_DIR)/mutants/%.sv: proofs/mutate.py $(PROOF_RTL)
	@python3 proofs/mutate.py $* $@

proofs: $(foreach mutant,$(PROOF_MUTANTS),$(PROOF_DIR)/mutants/$(mutant).sv)
	cd proofs && sby -f -j 2 --prefix ../$(PROOF_DIR)/lane_verdict lane_verdict.sby
	cd proofs && sby -f -j 2 --prefix ../$(PROOF_DIR)/lane_front lane_front.sby
	cd proofs && sby -f -j 2 --prefix ../$(PROOF_DIR)/status_tags status_tags.sby

.PHONY: proofs

# AGE FLAGS OF THE FUNCTIONAL ECO
# The flags of the older-first grant are proved on the patched copy in ECO_DIR, from a folder beside
# it that holds the proof's files. The control leaves lane 1's refill out of the flag update and
# must fail.
ECO_FLAGS_DIR = $(ECO_DIR)/older_first_flags

eco-age-flags: eco-src
	rm -rf $(ECO_FLAGS_DIR)
	mkdir -p $(ECO_FLAGS_DIR)
	cp proofs/older_first_flags.sby proofs/older_first_flags_proof.sv proofs/kit_cells.sv $(ECO_FLAGS_DIR)/
	cd $(ECO_FLAGS_DIR) && sby -f -j 2 older_first_flags.sby

.PHONY: eco-age-flags
