# Faster speed grade dpd_fast: interface version 2 at two taps and 1,228.80 MHz
# It is a level of its own, with its own design file, flow settings, sign-off
# configuration and build folder, on the late kit from synthesis on. Each
# target of the block runs for it as fast-TARGET, for example make fast-route,
# fast-checks or fast-views.
FAST_BUILD_DIR = $(BUILD_DIR)/dpd_fast

# The flow's steps that read SDC text (the copy into the flow, the views and
# the own checks) get the grade's constraints with the block's inlined. The
# sign-off reads the committed files.
FAST_SDC_FILES = $(FAST_BUILD_DIR)/constraints/dpd_fast_func.sdc $(FAST_BUILD_DIR)/constraints/dpd_fast_shift.sdc

# Synthesis reads the block's constraints, so that it keeps the block's area.
# At the faster clock it upsized by 104 um2 (14,425 against 14,321 um2), which
# put the starting utilization at 52.5%, over the specification's 52% within
# 0.5 points. The speed comes from threshold voltage and from repair after
# placement, which the starting utilization does not count.
FAST_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=design_fast.json DESIGN_TOP=dpd \
  FLOW_CONFIG=flow/config_fast.mk SIGNOFF_CONFIG=signoff/dpd_fast.toml KIT=late \
  BUILD_DIR=$(FAST_BUILD_DIR) LATEKIT_DIR=$(LATEKIT_DIR) VIEWS_DIR=$(BUILD_DIR)/views/dpd_fast \
  SYNTH_SDC=constraints/dpd_func.sdc FUNC_SDC=$(word 1,$(FAST_SDC_FILES)) SHIFT_SDC=$(word 2,$(FAST_SDC_FILES)) \
  FAST_SDC_FILE=$(abspath $(word 1,$(FAST_SDC_FILES))) BANNED_LIMIT_PCT=0

.PHONY: signoff-fast pin-file

# The pins of the block and the grade, written from the block's routed DEF of
# release 1.2 and committed, which both floorplans read. Built from that
# release's commit, this target writes the committed file again. The
# sign-off's frozen check holds the grade's routed pins to the block's.
pin-file: $(ROUTED_DEF) scripts/pin_file.py
	python3 scripts/pin_file.py --def $(ROUTED_DEF) --source "the routed DEF of dpd in release 1.2 (run rebuild_04)" \
	  -o flow/dpd_pins.tcl

$(FAST_BUILD_DIR)/constraints/%.sdc: constraints/%.sdc constraints/dpd_func.sdc constraints/dpd_shift.sdc scripts/sdc_inline.py
	python3 scripts/sdc_inline.py $< -o $@

fast-%: $(LATEKIT_DIR)/summary.txt v2 $(FAST_SDC_FILES)
	$(FAST_MAKE) $*

# Whole sign-off, own checks, path reports, proof, views and picture
signoff-fast: $(LATEKIT_DIR)/summary.txt v2 $(FAST_SDC_FILES) $(ROUTED_DEF)
	$(FAST_MAKE) -j 1 route place
	signoff run signoff/dpd_fast.toml --out $(FAST_BUILD_DIR)/signoff_full -j 4 $(SIGNOFF_FLAGS)
	$(FAST_MAKE) -j 1 checks paths equiv-route views unit-image
