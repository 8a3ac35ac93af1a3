# Interface version 2 (clip counter): the RTL and bench with the patches of
# eco/v2 applied, in a copy under build/v2

BUILD_DIR ?= build
V2_DIR = $(BUILD_DIR)/v2

# Each patch needs its context exactly. A hunk that has moved applies at its
# offset, which patch reports, but a hunk that needs fuzz, or does not apply,
# stops the build, and no reject file is left behind. The result goes to
# standard output, because build is a link and patch will not write a file
# through one.
V2_PATCH = patch --force --fuzz=0 --reject-file=- --no-backup-if-mismatch --output=-

V2_PATCHED = rtl/dpd.sv rtl/dpd_combiner.sv rtl/dpd_registers.sv tb/dpd_model.sv tb/dpd_tb.sv
V2_ADDED = tb/dpd_tb_v2.svh
V2_COPIED = $(filter-out $(V2_PATCHED),$(wildcard rtl/*.sv))

.PHONY: v2

v2: $(addprefix $(V2_DIR)/,$(V2_PATCHED) $(V2_ADDED) $(V2_COPIED))

$(addprefix $(V2_DIR)/,$(V2_PATCHED)): $(V2_DIR)/%: % eco/v2/%.diff eco/v2.mk
	@mkdir -p $(@D)
	$(V2_PATCH) --input=eco/v2/$*.diff $< > $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# A new file's patch applies to an empty one
$(addprefix $(V2_DIR)/,$(V2_ADDED)): $(V2_DIR)/%: eco/v2/%.diff eco/v2.mk
	@mkdir -p $(@D)
	: > $@.empty
	$(V2_PATCH) --input=$< $@.empty > $@.tmp || { rm -f $@.tmp $@.empty; exit 1; }
	rm -f $@.empty
	mv $@.tmp $@

$(addprefix $(V2_DIR)/,$(V2_COPIED)): $(V2_DIR)/%: %
	@mkdir -p $(@D)
	cp $< $@
