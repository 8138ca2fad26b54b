# EQUIVALENCE PROOFS
# Mutant survivors that change no port value the slice's neighbours read are proved equal to the
# frozen RTL, and each proof also runs a control mutant that must fail. sby reads its files
# relative to proofs/, and any status but the expected one (a failure, an unknown result or a
# time-out) ends the target with an error.
PROOF_DIR := build/proofs
PROOF_MUTANTS := drop_tag_always drop_tag_hold_bit3 drop_tag_load_bit3 space_reset_one space_always_one \
                 ready_no_reset occupancy_no_reset status_hit_no_valid
PROOF_RTL := rtl/slice/sjf_lane_verdict.sv rtl/slice/sjf_lane_front.sv rtl/reorder/sjf_reorder_status.sv

$(PROOF_DIR)/mutants/%.sv: proofs/mutate.py $(PROOF_RTL)
	@python3 proofs/mutate.py $* $@

proofs: $(foreach mutant,$(PROOF_MUTANTS),$(PROOF_DIR)/mutants/$(mutant).sv)
	cd proofs && sby -f -j 2 --prefix ../$(PROOF_DIR)/lane_verdict lane_verdict.sby
	cd proofs && sby -f -j 2 --prefix ../$(PROOF_DIR)/lane_front lane_front.sby
	cd proofs && sby -f -j 2 --prefix ../$(PROOF_DIR)/status_tags status_tags.sby

.PHONY: proofs

# OLDER-FIRST GRANT OF THE FUNCTIONAL ECO
# The age compare and the grant of the ECO arbiter are proved on the patched copy in ECO_DIR,
# from a folder beside it that holds the proof's files. The four control tasks wire in a broken
# compare or arbiter input and must fail.
ECO_GRANT_DIR = $(ECO_DIR)/older_first_grant

# Each task runs in an sby of its own. In one run of several tasks, sby 0.68 loses a job slot whenever
# it stops an engine early (the induction of a control whose base case failed), and the run hangs
# once no slot is left.
ECO_GRANT_TASKS := grant control_bit control_winner control_entry control_mode

eco-older-first-grant: eco-src
	rm -rf $(ECO_GRANT_DIR)
	mkdir -p $(ECO_GRANT_DIR)
	cp proofs/older_first_grant.sby proofs/older_first_grant_proof.sv proofs/kit_cells.sv $(ECO_GRANT_DIR)/
	cd $(ECO_GRANT_DIR) && for task in $(ECO_GRANT_TASKS); do sby -f -j 2 older_first_grant.sby $$task || exit 1; done

.PHONY: eco-older-first-grant
