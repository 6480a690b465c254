# ==============================================================================
# proofs.mk
# Bounded and unbounded proofs of equivalent mutants
# ==============================================================================

PROOF_DIR ?= build/proofs

PROOF_NAMES = m4_pad_bit m5_writeback_select m6_window_enable m12_grant_run m13_aperture_carry

.PHONY: proofs $(addprefix proof-,$(PROOF_NAMES))

proofs: $(addprefix proof-,$(PROOF_NAMES))

# ------------------------------------------------------------------------------
# Planted copies
# ------------------------------------------------------------------------------

# Each copy holds the mutated line behind PLANT. M4's constant sits on the line
# above the part select that the draw names.
$(PROOF_DIR)/m4_pad_bit/src/fdg_lane_planted.v: rtl/fdg_lane.v tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $< $@ --define PLANT --line 430 \
	  --old "18'h3ffff" --new '`PLANT_PAD'

$(PROOF_DIR)/m5_writeback_select/src/fdg_lane_planted.v: rtl/fdg_lane.v tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $< $@ --define PLANT --line 594 \
	  --old "s3_valid & (s3_index == q)" --new "((q == 7) | s3_valid) & (s3_index == q)"

$(PROOF_DIR)/m6_window_enable/src/fdg_slice_config_planted.v: rtl/fdg_slice_config.v tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $< $@ --define PLANT --line 42 \
	  --old "write_valid & (write_addr == i)" --new "((i == 10) | write_valid) & (write_addr == i)"

# ------------------------------------------------------------------------------
# B1 sources and planted copies
# ------------------------------------------------------------------------------

# The B1 jobs read the checkout with the patch of eco/b1 applied, made here
# in the same way as the B1 flow's own copy.
PROOF_B1_DIR = $(PROOF_DIR)/b1/src

$(PROOF_B1_DIR)/.patched: $(B1_PATCH) $(B1_ORIGINALS)
	rm -rf $(PROOF_B1_DIR)
	mkdir -p $(PROOF_B1_DIR)
	cp -r rtl tb model tests $(PROOF_B1_DIR)
	rm -rf $(PROOF_B1_DIR)/model/__pycache__
	patch -s -p1 -d $(PROOF_B1_DIR) < $(B1_PATCH)
	touch $@

# The draw plants M12 in lane 2's grant_run term alone. Every lane is an
# instance of the one unit, so the job's single planted lane stands for lane 2.
$(PROOF_DIR)/m12_grant_run/src/fdg_lane_planted.v: $(PROOF_B1_DIR)/.patched tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $(PROOF_B1_DIR)/rtl/fdg_lane.v $@ --define PLANT --line 272 \
	  --old "prep_valid & prep_run" --new "1'b1 & prep_run"

# M13 sits in product 7 of slice 3 alone, so the stuck bit is added in word 7
# of the generate loop only.
$(PROOF_DIR)/m13_aperture_carry/src/fdg_aperture_planted.v: $(PROOF_B1_DIR)/.patched tb/proofs/plant.py
	@mkdir -p $(@D)
	python3 tb/proofs/plant.py $(PROOF_B1_DIR)/rtl/fdg_aperture.v $@ --define PLANT --line 152 \
	  --old "carry_a & row[3]" --new "(carry_a | ((w == 7) ? 26'h400000 : 26'd0)) & row[3]"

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

define proof_job_b1
	cd tb/proofs && PROOF_SOURCE=$(abspath $(PROOF_DIR)/$(1)/src) B1_SOURCE=$(abspath $(PROOF_B1_DIR)/rtl) \
	  sby -f --sequential --prefix $(abspath $(PROOF_DIR)/$(1)/run) $(1).sby
endef

proof-m4_pad_bit: $(PROOF_DIR)/m4_pad_bit/src/fdg_lane_planted.v
	$(call proof_job,m4_pad_bit)

proof-m5_writeback_select: $(PROOF_DIR)/m5_writeback_select/src/fdg_lane_planted.v
	$(call proof_job,m5_writeback_select)

proof-m6_window_enable: $(PROOF_DIR)/m6_window_enable/src/fdg_slice_config_planted.v
	$(call proof_job,m6_window_enable)

proof-m12_grant_run: $(PROOF_DIR)/m12_grant_run/src/fdg_lane_planted.v
	$(call proof_job_b1,m12_grant_run)

proof-m13_aperture_carry: $(PROOF_DIR)/m13_aperture_carry/src/fdg_aperture_planted.v
	$(call proof_job_b1,m13_aperture_carry)
