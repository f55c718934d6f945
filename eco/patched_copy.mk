# Both late changes' patches, and the rule that puts patches onto a copy of the committed tree with its
# model's cases, for the ECO revision's copies (eco/eco.mk) and those of eco/derivative.mk

# change 1 alone, and change 1 then change 2
ECO1_PATCHES := eco/eco1_carry_cap.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_escapes.patch eco/eco2_model.patch eco/eco2_bench.patch
ECO1_CASE_OPTIONS := --eco1
ECO2_CASE_OPTIONS := --eco2

# patched copy with its model's cases, for $(eval) (arguments: copy folder, cases folder, commit, patches,
# case options)
define PATCHED_COPY_RULE
$(1)/.patched: $(4)
	rm -rf $(1) $(2)
	mkdir -p $(1)
	git archive $(3) | tar -x -C $(1)
	for patch in $(4); do patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$$$patch; done
	cd $(1) && python3 model/make_cases.py $(5) --dir $$(abspath $(2)) | tail -1
	rm -rf $(1)/tests/cases
	cp -r $(2) $(1)/tests/cases
	cd $(1) && python3 model/test_model.py 2>&1 | tail -3
	touch $$@
endef

# the metal revision of the compact derivative: both changes, then the reset value of the carry cap and the
# REVISION register
METAL_PATCHES := $(ECO2_PATCHES) eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch
METAL_CASE_OPTIONS := --metal
