# Derivative dpd_taps3: the block at three taps per branch
# It is a level of its own, with its own design file, flow settings, sign-off
# configuration and build folder, on the late kit from synthesis on. Each
# target of the block runs for it as taps3-TARGET, for example make
# taps3-route, taps3-checks or taps3-views.
TAPS3_BUILD_DIR = $(BUILD_DIR)/dpd_taps3
TAPS3_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=design_taps3.json DESIGN_TOP=dpd_taps3 \
  FLOW_CONFIG=flow/config_taps3.mk SIGNOFF_CONFIG=signoff/dpd_taps3.toml KIT=late \
  BUILD_DIR=$(TAPS3_BUILD_DIR) LATEKIT_DIR=$(LATEKIT_DIR) VIEWS_DIR=$(BUILD_DIR)/views/dpd_taps3 \
  UNIT_PREFIX=u_dpd. BANNED_LIMIT_PCT=0 \
  MECO_START_RESULTS=$(TAPS3_BUILD_DIR)/flow/results/asap7/dpd_taps3/base MECO_DIR=$(BUILD_DIR)/dpd_taps3_meco \
  MECO_DESIGN_JSON=design_taps3_meco.json MECO_SIGNOFF_CONFIG=signoff/dpd_taps3_meco.toml

.PHONY: signoff-taps3

taps3-%: $(LATEKIT_DIR)/summary.txt
	$(TAPS3_MAKE) $*

# Whole sign-off, own checks, path reports, views and picture
signoff-taps3: $(LATEKIT_DIR)/summary.txt
	$(TAPS3_MAKE) -j 1 route place
	signoff run signoff/dpd_taps3.toml --out $(TAPS3_BUILD_DIR)/signoff_full -j 4 $(SIGNOFF_FLAGS)
	$(TAPS3_MAKE) -j 1 checks paths equiv-route views unit-image
	$(TAPS3_MAKE) -j 1 signoff-meco meco-image
