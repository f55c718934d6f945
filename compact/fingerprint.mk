# Fingerprint of the compact derivative's base layers and placed instances, held against the rebuilt layout
# before the metal-only change runs on it: make -f compact/metal.mk fingerprint | fingerprint-check |
# fingerprint-fault

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include compact/config.mk
include scripts/checks.mk

PYTHON_EXE ?= python3
FINGERPRINT := $(PYTHON_EXE) scripts/fingerprint.py
FINGERPRINT_FILE ?= compact/base_fingerprint.txt
FINGERPRINT_LAYOUT ?= $(COMPACT_ROOT)/layout
FINGERPRINT_GDS := $(FINGERPRINT_LAYOUT)/10_final.gds
FINGERPRINT_DEF := $(FINGERPRINT_LAYOUT)/10_final.def
FINGERPRINT_FAULTS ?= $(COMPACT_ROOT)/fingerprint_faults

.PHONY: fingerprint fingerprint-check fingerprint-fault

fingerprint: $(FINGERPRINT_GDS) $(FINGERPRINT_DEF)
	$(FINGERPRINT) write $(FINGERPRINT_GDS) $(FINGERPRINT_DEF) $(FINGERPRINT_FILE) \
	  --generator "make -f compact/metal.mk fingerprint" $(if $(LAYOUT_THREADS),--note "Layout threads: $(LAYOUT_THREADS).")

fingerprint-check: $(FINGERPRINT_GDS) $(FINGERPRINT_DEF)
	$(FINGERPRINT) compare $(FINGERPRINT_GDS) $(FINGERPRINT_DEF) $(FINGERPRINT_FILE)

# The comparison must fail on the DEF with one standard cell moved by one site (54 DEF units), on the GDS
# with one gate shape moved by one database unit, on a missing GDS and on a fingerprint without layers.
# Both faults are held against a fingerprint of the same layout written here, which must pass first.
fingerprint-fault: FAULTS_DIR := $(FINGERPRINT_FAULTS)
fingerprint-fault: $(FINGERPRINT_GDS) $(FINGERPRINT_DEF)
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	$(FINGERPRINT) write $(FINGERPRINT_GDS) $(FINGERPRINT_DEF) $(FAULTS_DIR)/reference.txt \
	  --generator "make -f compact/metal.mk fingerprint-fault"
	$(FINGERPRINT) compare $(FINGERPRINT_GDS) $(FINGERPRINT_DEF) $(FAULTS_DIR)/reference.txt | tail -1
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { \
	    for (i = 4; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; moved = 1; print "moved " $$2 > "/dev/stderr"; break } } \
	  { print } END { exit !moved }' $(FINGERPRINT_DEF) > $(FAULTS_DIR)/moved.def
	$(call expect_failure,moved_instance,FAIL fingerprint: instances differ,\
	  $(FINGERPRINT) compare $(FINGERPRINT_GDS) $(FAULTS_DIR)/moved.def $(FAULTS_DIR)/reference.txt)
	$(FINGERPRINT) fault $(FINGERPRINT_GDS) $(FAULTS_DIR)/moved_gate.gds
	$(call expect_failure,moved_gate,FAIL fingerprint: layer 7/0 differs,\
	  $(FINGERPRINT) compare $(FAULTS_DIR)/moved_gate.gds $(FINGERPRINT_DEF) $(FAULTS_DIR)/reference.txt)
	$(call expect_failure,missing_gds,FAIL fingerprint could not run,\
	  $(FINGERPRINT) compare $(FAULTS_DIR)/missing.gds $(FINGERPRINT_DEF) $(FAULTS_DIR)/reference.txt)
	grep -v "^layer " $(FAULTS_DIR)/reference.txt > $(FAULTS_DIR)/reference_without_layers.txt
	$(call expect_failure,no_layers,FAIL fingerprint could not run,\
	  $(FINGERPRINT) compare $(FINGERPRINT_GDS) $(FINGERPRINT_DEF) $(FAULTS_DIR)/reference_without_layers.txt)
