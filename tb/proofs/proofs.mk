# ==============================================================================
# proofs.mk
# Bounded and unbounded proofs of equivalent mutants
# ==============================================================================

PROOF_DIR ?= build/proofs

PROOF_NAMES = m4_pad_bit m5_writeback_select m6_window_enable

.PHONY: proofs $(addprefix proof-,$(PROOF_NAMES))

proofs: $(addprefix proof-,$(PROOF_NAMES))

# ------------------------------------------------------------------------------
# Planted copies
# ------------------------------------------------------------------------------

# Each copy holds the mutated line behind PLANT. M4's constant sits on the line
# above the part select that the draw names.
$(PROOF_DIR)/m4_pad_bit/src/fdg_lane_planted.v: rtl/fdg_lane.v tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $< $@ --define PLANT --line 395 \
	  --old "18'h3ffff" --new '`PLANT_PAD'

$(PROOF_DIR)/m5_writeback_select/src/fdg_lane_planted.v: rtl/fdg_lane.v tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $< $@ --define PLANT --line 558 \
	  --old "s3_valid & (s3_index == q)" --new "((q == 7) | s3_valid) & (s3_index == q)"

$(PROOF_DIR)/m6_window_enable/src/fdg_slice_config_planted.v: rtl/fdg_slice_config.v tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $< $@ --define PLANT --line 42 \
	  --old "write_valid & (write_addr == i)" --new "((i == 10) | write_valid) & (write_addr == i)"

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# Tasks run one after another, one solver each. A task that ends in a time-out
# or an error fails the target, and one marked to fail must find its
# counterexample.
define proof_job
	cd tb/proofs && PROOF_SOURCE=$(abspath $(PROOF_DIR)/$(1)/src) \
	  sby -f --sequential --prefix $(abspath $(PROOF_DIR)/$(1)/run) $(1).sby
endef

proof-m4_pad_bit: $(PROOF_DIR)/m4_pad_bit/src/fdg_lane_planted.v
	$(call proof_job,m4_pad_bit)

proof-m5_writeback_select: $(PROOF_DIR)/m5_writeback_select/src/fdg_lane_planted.v
	$(call proof_job,m5_writeback_select)

proof-m6_window_enable: $(PROOF_DIR)/m6_window_enable/src/fdg_slice_config_planted.v
	$(call proof_job,m6_window_enable)
