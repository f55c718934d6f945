# Tulip-FBC build. The tools and their recipes are in tools/ (tools/README.rst).

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# RTL in the order that design.json gives, package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/tulip_fbc_pkg.sv $(filter-out rtl/tulip_fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SIGNOFF_CONFIG := signoff/tulip_fbc.toml

# speed grade 8533 and the compact derivative, each built by its own make file in a folder of its own
include grade8533/config.mk
include compact/config.mk

include tools/flow.mk
include scripts/checks.mk

.PHONY: synth qmax equivalence equivalence-fault ci

# synthesis
synth: $(SYNTH_NETLIST)

qmax: $(QMAX_RUNS)
	@for run in $(QMAX_RUNS); do printf "%-28s %s cells\n" $$run "$$(awk '$$1 == "cells" {print $$2}' $$run)"; done

# equivalence of the synthesized netlist, and a planted fault that it must find
equivalence: $(SYNTH_NETLIST)
	$(call EQUIVALENCE,$(SYNTH_DIR)/equivalence,$(SYNTH_NETLIST))

equivalence-fault: $(SYNTH_NETLIST)
	$(call EQUIVALENCE_FAULT,$(SYNTH_DIR)/equivalence_fault,$(SYNTH_NETLIST))

# layout through global placement
PLACED_STAGE := 4_global
PLACED_DEF := $(LAYOUT_DIR)/$(PLACED_STAGE).def

.PHONY: place equivalence-placed early floorplan-check

place: $(LAYOUT_DIR)/$(PLACED_STAGE).odb

equivalence-placed: $(LAYOUT_DIR)/$(PLACED_STAGE).v
	$(call EQUIVALENCE,$(LAYOUT_DIR)/equivalence,$<)

early: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

floorplan-check: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR) $(PLACED_STAGE)

# CI: the bench beside the implementation, each step with its log and time in build/ci, where the
# implementation is built afresh
CI_DIR := build/ci

define ci_step
	start=$$(date +%s); status=PASS; { $(2); } > $(CI_DIR)/$(1).log 2>&1 || status=FAIL; \
	echo "$$status $(1) $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt
endef

.PHONY: ci ci-bench ci-implementation ci-grade ci-grade-floorplan ci-compact ci-metal

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	start=$$(date +%s); $(MAKE) --no-print-directory -j5 ci-bench ci-implementation ci-grade ci-compact ci-metal; \
	$(MAKE) --no-print-directory ci-grade-floorplan; \
	echo "total $$(( $$(date +%s) - start )) s"
	passed=$$(grep -c "^PASS" $(CI_DIR)/steps.txt || true); failed=$$(grep -c "^FAIL" $(CI_DIR)/steps.txt || true); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# coverage runs with the bench since RTL freeze; mutants run once the bench passes, and a bench that fails
# leaves them failed as well
BENCH_CHECKS := lock,design,bench,coverage

ci-bench:
	$(call ci_step,bench,signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS))
	$(call ci_step,mutants,grep -q "^PASS bench" $(CI_DIR)/steps.txt && signoff run $(SIGNOFF_CONFIG) --only mutants)

ci-implementation:
	$(call ci_step,synthesis,$(MAKE) --no-print-directory BUILD_ROOT=$(CI_DIR) synth)
	$(call ci_step,layout,$(MAKE) --no-print-directory BUILD_ROOT=$(CI_DIR) place)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory BUILD_ROOT=$(CI_DIR) equivalence-placed)
	$(call ci_step,early,$(MAKE) --no-print-directory BUILD_ROOT=$(CI_DIR) early)
	$(call ci_step,floorplan,$(MAKE) --no-print-directory BUILD_ROOT=$(CI_DIR) floorplan-check)

# speed grade 8533 through global placement in build/ci/8533, its placed netlist against its patched RTL, and
# its placed layout against the base's as a drop-in once both are placed
CI_GRADE := $(MAKE) --no-print-directory -f grade8533/grade.mk GRADE_ROOT=$(CI_DIR)/8533

ci-grade:
	$(call ci_step,grade_synthesis,$(CI_GRADE) synth)
	$(call ci_step,grade_layout,$(CI_GRADE) place)
	$(call ci_step,grade_equivalence,$(CI_GRADE) equivalence-placed)
	$(call ci_step,grade_early,$(CI_GRADE) early)

ci-grade-floorplan:
	$(call ci_step,grade_floorplan,$(CI_GRADE) floorplan-check REFERENCE_LAYOUT=$(CI_DIR)/layout)

# the compact derivative through global placement in build/ci/compact, its placed netlist against its patched
# RTL, and its placed layout against its own floorplan figures
CI_COMPACT := $(MAKE) --no-print-directory -f compact/compact.mk COMPACT_ROOT=$(CI_DIR)/compact

ci-compact:
	$(call ci_step,compact_synthesis,$(CI_COMPACT) synth)
	$(call ci_step,compact_layout,$(CI_COMPACT) place)
	$(call ci_step,compact_equivalence,$(CI_COMPACT) equivalence-placed)
	$(call ci_step,compact_early,$(CI_COMPACT) early)
	$(call ci_step,compact_floorplan,$(CI_COMPACT) floorplan-check)

# the metal revision's bench on its patched RTL in build/ci/metal, and its run against the model at a carry
# cap of 128, which must fail
CI_METAL := $(MAKE) --no-print-directory -f compact/metal.mk COMPACT_ROOT=$(CI_DIR)/metal BENCH_OUT=$(CI_DIR)/metal/so_bench

ci-metal:
	$(call ci_step,metal_bench,$(CI_METAL) bench)
	$(call ci_step,metal_bench_fault,grep -q "^PASS metal_bench" $(CI_DIR)/steps.txt && $(CI_METAL) bench-fault)

# sign-off's power sources from the grid's bump sites
# A bump feeds the M9 strap along its pad, so each bump gives a source point every micron of the
# strap under the pad rather than one at its centre. The grid stage clips each pad's span to its strap.
POWER_SOURCES := signoff/tulip_fbc.power.toml

.PHONY: power-sources

power-sources: $(LAYOUT_DIR)/3_grid.odb
	scripts/power_sources.sh $(LAYOUT_DIR)/bump_sites.txt "make power-sources" > $(POWER_SOURCES)

# the whole sign-off of every configuration, outside CI: the base's final layout, the ECO revision's stages
# on it, speed grade 8533, the compact derivative and its metal revision, each judged by the sign-off run and
# the project's own checks. The compact derivative's rebuilt layout is held to its committed fingerprint
# before the metal revision is made on it, and again beside the checks.
FINAL_STAGE := 10_final
ECO_SIGNOFF_CONFIG := signoff/tulip_fbc_eco.toml
ECO_TARGETS := eco eco-frozen eco-power-sources eco-design
GRADE_SIGNOFF_CONFIG := signoff/tulip_fbc_8533.toml
GRADE_TARGETS := layout design power-sources
COMPACT_SIGNOFF_CONFIG := signoff/tulip_fbc_compact.toml
COMPACT_TARGETS := layout design power-sources
METAL_SIGNOFF_CONFIG := signoff/tulip_fbc_compact_metal.toml
METAL_TARGETS := metal equivalence record design

.PHONY: signoff eco-layout grade-layout compact-layout metal-layout

# The power sources and the ECO revision's frozen table are written again from the layouts, so a change
# of either shows as a change of a committed file.
# SIGNOFF_FLAGS, ECO_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS, COMPACT_SIGNOFF_FLAGS and METAL_SIGNOFF_FLAGS take
# options of each run, such as --record.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

eco-layout: $(LAYOUT_DIR)/$(FINAL_STAGE).def
	$(MAKE) --no-print-directory -f eco/eco.mk $(ECO_TARGETS)

grade-layout:
	$(MAKE) --no-print-directory -f grade8533/grade.mk $(GRADE_TARGETS)

compact-layout:
	$(MAKE) --no-print-directory -f compact/compact.mk $(COMPACT_TARGETS)

metal-layout: compact-layout
	$(MAKE) --no-print-directory -f compact/metal.mk $(METAL_TARGETS)

signoff: $(SYNTH_NETLIST) $(LAYOUT_DIR)/$(FINAL_STAGE).def $(LAYOUT_DIR)/$(FINAL_STAGE).gds power-sources eco-layout grade-layout \
	compact-layout metal-layout
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f eco/eco.mk eco-checks || status=1; \
	$(MAKE) --no-print-directory -f eco/eco.mk eco2-mutant-proof || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(GRADE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f grade8533/grade.mk checks || status=1; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(COMPACT_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f compact/compact.mk checks || status=1; \
	$(MAKE) --no-print-directory -f compact/metal.mk fingerprint-check || status=1; \
	signoff run $(METAL_SIGNOFF_CONFIG) $(METAL_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f compact/metal.mk checks || status=1; \
	exit $$status

# the project's own checks of the final layout, beside sign-off; each prints a closing PASS or FAIL line
# The ECO revision's layout is checked with LAYOUT_DIR, FINAL_STAGE, ROUTED_STAGE, SCAN_CHAINS and CHECKS_DIR
# given on the command line (make -f eco/eco.mk eco-checks).
CHECKS_DIR := $(BUILD_ROOT)/checks
FINAL_NETLIST := $(LAYOUT_DIR)/$(FINAL_STAGE).v
FINAL_DEF := $(LAYOUT_DIR)/$(FINAL_STAGE).def
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
ROUTED_STAGE := 9_route

.PHONY: checks checks-fault

checks: $(FINAL_NETLIST) $(FINAL_DEF) $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
	$(call OWN_CHECKS,$(FINAL_NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR),$(FINAL_DEF),$(LAYOUT_DIR),$(ROUTED_STAGE))

# Each check must fail on a planted fault or a missing input, with a closing line that names the reason.
FAULTS_DIR := $(CHECKS_DIR)/faults

checks-fault: $(FINAL_NETLIST) $(FINAL_DEF)
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)/empty
	$(call expect_failure,scan_shift_rewired,FAIL scan_shift: 1 of,python3 scripts/scan_shift.py --fault $(FINAL_NETLIST) $(SCAN_CHAINS) $(FAULTS_DIR)/scan_shift)
	$(call expect_failure,scan_shift_missing,FAIL scan_shift could not run,python3 scripts/scan_shift.py $(FAULTS_DIR)/empty/$(FINAL_STAGE).v $(SCAN_CHAINS) $(FAULTS_DIR)/scan_shift)
	$(call expect_failure,xcheck_undriven,FAIL xcheck: dec_pix_valid,python3 scripts/xcheck.py --fault $(FINAL_NETLIST) $(FAULTS_DIR)/xcheck)
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(FINAL_DEF) > $(FAULTS_DIR)/slvt.def
	$(call expect_failure,vt_share_slvt,FAIL vt_share: SLVT,python3 scripts/vt_share.py $(FAULTS_DIR)/slvt.def)
	head -c 1000000 $(FINAL_DEF) > $(FAULTS_DIR)/cut.def
	$(call expect_failure,vt_share_cut,FAIL vt_share could not run,python3 scripts/vt_share.py $(FAULTS_DIR)/cut.def)
	$(call expect_failure,clock_report_late,FAIL clock_report: port registers beyond,CLOCK_REPORT_FAULT=1 $(call CLOCK_REPORT,$(FAULTS_DIR)/clock_report,$(LAYOUT_DIR)))
	$(call expect_failure,clock_report_missing,FAIL clock_report could not run,$(call CLOCK_REPORT,$(FAULTS_DIR)/clock_report_missing,$(FAULTS_DIR)/empty))
	rm -f $(FAULTS_DIR)/slvt.def $(FAULTS_DIR)/cut.def

# hand-off views of each revision's final layout in build/handoff/REVISION, each read back by the open tools:
# the GDS against the abstract, the abstract against every corner's timing model, and the netlist, each mode's
# constraints and the extraction together
HANDOFF_REVISIONS := base eco 8533 compact compact_metal
HANDOFF_LAYOUT_base := $(LAYOUT_DIR)
HANDOFF_STAGE_base := $(FINAL_STAGE)
HANDOFF_CHAINS_base := $(LAYOUT_DIR)/scan_chains.txt
HANDOFF_SDC_base := $(SYNTH_SDC)
HANDOFF_LAYOUT_eco := $(BUILD_ROOT)/eco/layout
HANDOFF_STAGE_eco := 12_eco2
HANDOFF_CHAINS_eco := $(HANDOFF_LAYOUT_eco)/$(HANDOFF_STAGE_eco)_scan_chains.txt
HANDOFF_SDC_eco := $(SYNTH_SDC)
HANDOFF_LAYOUT_8533 := $(GRADE_ROOT)/layout
HANDOFF_STAGE_8533 := $(FINAL_STAGE)
HANDOFF_CHAINS_8533 := $(HANDOFF_LAYOUT_8533)/scan_chains.txt
HANDOFF_SDC_8533 := $(GRADE_SDC)
HANDOFF_ENV_8533 := LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS)
# the grade is a drop-in for the base grade, so its abstract's size and pins must be the base's
HANDOFF_REFERENCE_8533 := $(HANDOFF_ROOT)/base/tulip_fbc.lef
HANDOFF_LAYOUT_compact := $(COMPACT_ROOT)/layout
HANDOFF_STAGE_compact := $(FINAL_STAGE)
HANDOFF_CHAINS_compact := $(HANDOFF_LAYOUT_compact)/scan_chains.txt
HANDOFF_SDC_compact := $(SYNTH_SDC)
HANDOFF_ENV_compact := LAYOUT_SETTINGS=$(COMPACT_SETTINGS)
# the compact derivative's set adds its spare cells and the fingerprint of its base layers
HANDOFF_EXTRA_compact := $(addprefix $(HANDOFF_ROOT)/compact/,tulip_fbc_spare_cells.txt tulip_fbc_base_fingerprint.txt)
HANDOFF_LAYOUT_compact_metal := $(COMPACT_ROOT)/metal/layout
HANDOFF_STAGE_compact_metal := 11_metal
HANDOFF_CHAINS_compact_metal := $(HANDOFF_LAYOUT_compact_metal)/11_metal_scan_chains.txt
HANDOFF_SDC_compact_metal := $(SYNTH_SDC)
HANDOFF_ENV_compact_metal := LAYOUT_SETTINGS=$(COMPACT_SETTINGS)
# the metal revision's set adds the change's script, edit and patches, its equivalence proof and its record,
# which lists the masks that differ from the compact derivative's
METAL_HANDOFF_FILES := eco/metal_stage.tcl eco/metal_gates.py eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch
HANDOFF_EXTRA_compact_metal := $(addprefix $(HANDOFF_ROOT)/compact_metal/,$(notdir $(METAL_HANDOFF_FILES)) metal_edit.tcl \
	equivalence.log 11_metal_record.txt)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_ROOT)/$(1)/,tulip_fbc.gds tulip_fbc.lef $(HANDOFF_CORNERS:%=tulip_fbc_%.lib) \
	tulip_fbc.v tulip_fbc.spef $(HANDOFF_MODES:%=tulip_fbc_%.sdc) tulip_fbc_scan_chains.txt)
HANDOFF_GDS_CHECK = klayout -zz -r flow/handoff_gds.py -rd gds=$(1)/tulip_fbc.gds -rd lef=$(1)/tulip_fbc.lef
HANDOFF_CHECK = ( mkdir -p $(1)/logs; status=0; \
	HANDOFF_DIR=$(1) HANDOFF_CHECK=$(2) openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl \
	> $(1)/logs/check_$(2).txt 2>&1 || status=$$?; tail -1 $(1)/logs/check_$(2).txt; exit $$status )

.PHONY: handoff handoff-fault $(HANDOFF_REVISIONS:%=handoff-%)

handoff: $(HANDOFF_REVISIONS:%=handoff-%)

# the views of one revision, copied or written from its final stage, and their checks
define HANDOFF_REVISION_RULES
handoff-$(1): $(call HANDOFF_VIEWS,$(1)) $(HANDOFF_EXTRA_$(1)) $(HANDOFF_REFERENCE_$(1))
	status=0; \
	$$(call HANDOFF_GDS_CHECK,$(HANDOFF_ROOT)/$(1)) || status=1; \
	for check in abstract $(HANDOFF_MODES); do $$(call HANDOFF_CHECK,$(HANDOFF_ROOT)/$(1),$$$$check) || status=1; done; \
	$(if $(HANDOFF_REFERENCE_$(1)),python3 scripts/compare_abstracts.py $(HANDOFF_ROOT)/$(1)/tulip_fbc.lef $(HANDOFF_REFERENCE_$(1)) || status=1;) \
	ls -l $(call HANDOFF_VIEWS,$(1)) $(HANDOFF_EXTRA_$(1)); \
	exit $$$$status

$(HANDOFF_ROOT)/$(1)/tulip_fbc.gds: $(HANDOFF_LAYOUT_$(1))/$(HANDOFF_STAGE_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

# the final stage's one extraction, which the timing of every corner reads
$(HANDOFF_ROOT)/$(1)/tulip_fbc.spef: $(HANDOFF_LAYOUT_$(1))/$(HANDOFF_STAGE_$(1)).odb
	mkdir -p $$(@D)
	cp $(HANDOFF_LAYOUT_$(1))/$(HANDOFF_STAGE_$(1)).spef $$@

# the chain table for the tester, written with the final stage
$(HANDOFF_ROOT)/$(1)/tulip_fbc_scan_chains.txt: $(HANDOFF_LAYOUT_$(1))/$(HANDOFF_STAGE_$(1)).odb
	mkdir -p $$(@D)
	cp $(HANDOFF_CHAINS_$(1)) $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call HANDOFF_LAYOUT_RULES,$(HANDOFF_ROOT)/$(revision),$(HANDOFF_LAYOUT_$(revision)),$(HANDOFF_STAGE_$(revision)),$(HANDOFF_ENV_$(revision)),$(HANDOFF_SDC_$(revision)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call HANDOFF_REVISION_RULES,$(revision))))

# The ECO revision's layout is made by the ECO flow on a copy of the base's routed database, not by this
# file, so that a hand-off never starts that flow on its own. Its views wait for the flow's final stage, and
# stop here while it is missing.
$(HANDOFF_LAYOUT_eco)/%:
	@echo "handoff: no $@; the ECO flow writes it"; exit 1

# The speed grade's layout is made by its own make file (make -f grade8533/grade.mk layout).
$(HANDOFF_LAYOUT_8533)/%:
	@echo "handoff: no $@; make -f grade8533/grade.mk layout writes it"; exit 1

# The compact derivative's layout is made by its own make file (make -f compact/compact.mk layout).
$(HANDOFF_LAYOUT_compact)/%:
	@echo "handoff: no $@; make -f compact/compact.mk layout writes it"; exit 1

$(HANDOFF_ROOT)/compact/tulip_fbc_spare_cells.txt: $(HANDOFF_LAYOUT_compact)/$(HANDOFF_STAGE_compact).odb scripts/spare_table.py
	mkdir -p $(@D)
	python3 scripts/spare_table.py $(HANDOFF_LAYOUT_compact)/$(HANDOFF_STAGE_compact).def > $@

$(HANDOFF_ROOT)/compact/tulip_fbc_base_fingerprint.txt: compact/base_fingerprint.txt
	mkdir -p $(@D)
	cp $< $@

# The metal revision is made by its own make file (make -f compact/metal.mk metal equivalence record).
$(HANDOFF_LAYOUT_compact_metal)/%:
	@echo "handoff: no $@; make -f compact/metal.mk metal writes it"; exit 1

$(addprefix $(HANDOFF_ROOT)/compact_metal/,$(notdir $(METAL_HANDOFF_FILES))): $(HANDOFF_ROOT)/compact_metal/%: eco/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ROOT)/compact_metal/metal_edit.tcl $(HANDOFF_ROOT)/compact_metal/11_metal_record.txt: $(HANDOFF_ROOT)/compact_metal/%: \
  $(HANDOFF_LAYOUT_compact_metal)/%
	mkdir -p $(@D)
	cp $< $@

# the proof's log, which the metal revision's make file keeps only once the proof passes
$(HANDOFF_ROOT)/compact_metal/equivalence.log: $(HANDOFF_LAYOUT_compact_metal)/11_metal.odb
	test -f $(COMPACT_ROOT)/metal/equivalence_passed.log || { echo "handoff: no passed proof; make -f compact/metal.mk equivalence writes it"; exit 1; }
	mkdir -p $(@D)
	cp $(COMPACT_ROOT)/metal/equivalence_passed.log $@

# Each check must fail on a view with a planted fault, in a copy of one revision's views.
HANDOFF_FAULT_REVISION ?= base

handoff-fault: HANDOFF_DIR := $(HANDOFF_ROOT)/$(HANDOFF_FAULT_REVISION)
handoff-fault: FAULTS_DIR := $(HANDOFF_ROOT)/faults
handoff-fault: $(call HANDOFF_VIEWS,$(HANDOFF_FAULT_REVISION))
	rm -rf $(FAULTS_DIR)
	for fault in renamed_lib_pin renamed_lef_pin covered_pin missing_lef unmatched_port cut_gds; do \
	  mkdir -p $(FAULTS_DIR)/$$fault; ln -s $(abspath $^) $(FAULTS_DIR)/$$fault; \
	done
	rm $(FAULTS_DIR)/renamed_lib_pin/tulip_fbc_TT.lib
	sed 's/pin("enc_pix_valid")/pin("enc_pix_valid_n")/' $(HANDOFF_DIR)/tulip_fbc_TT.lib > $(FAULTS_DIR)/renamed_lib_pin/tulip_fbc_TT.lib
	$(call expect_failure,renamed_lib_pin,FAIL handoff abstract: read_liberty tulip_fbc_TT.lib,$(call HANDOFF_CHECK,$(FAULTS_DIR)/renamed_lib_pin,abstract))
	rm $(FAULTS_DIR)/renamed_lef_pin/tulip_fbc.lef
	sed -E 's/^(  (PIN|END) enc_pix_valid)$$/\1_n/' $(HANDOFF_DIR)/tulip_fbc.lef > $(FAULTS_DIR)/renamed_lef_pin/tulip_fbc.lef
	$(call expect_failure,renamed_lef_pin,FAIL handoff abstract: read_liberty tulip_fbc_SS.lib,$(call HANDOFF_CHECK,$(FAULTS_DIR)/renamed_lef_pin,abstract))
	rm $(FAULTS_DIR)/covered_pin/tulip_fbc.lef
	sed '/^    LAYER M5 ;$$/a\     RECT  0 0 5 1 ;' $(HANDOFF_DIR)/tulip_fbc.lef > $(FAULTS_DIR)/covered_pin/tulip_fbc.lef
	$(call expect_failure,covered_pin,FAIL handoff abstract: 1 pins under obstructions,$(call HANDOFF_CHECK,$(FAULTS_DIR)/covered_pin,abstract))
	rm $(FAULTS_DIR)/missing_lef/tulip_fbc.lef
	$(call expect_failure,missing_lef,FAIL handoff abstract: read_lef,$(call HANDOFF_CHECK,$(FAULTS_DIR)/missing_lef,abstract))
	rm $(FAULTS_DIR)/unmatched_port/tulip_fbc_func.sdc
	{ cat $(HANDOFF_DIR)/tulip_fbc_func.sdc; echo "set_load 5 [get_ports enc_pix_done]"; } > $(FAULTS_DIR)/unmatched_port/tulip_fbc_func.sdc
	$(call expect_failure,unmatched_port,FAIL handoff func: read_sdc,$(call HANDOFF_CHECK,$(FAULTS_DIR)/unmatched_port,func))
	rm $(FAULTS_DIR)/cut_gds/tulip_fbc.gds
	head -c 1000000 $(HANDOFF_DIR)/tulip_fbc.gds > $(FAULTS_DIR)/cut_gds/tulip_fbc.gds
	$(call expect_failure,cut_gds,FAIL handoff gds: could not read,$(call HANDOFF_GDS_CHECK,$(FAULTS_DIR)/cut_gds))
	sed '/^  PIN enc_pix_valid$$/,/^  END enc_pix_valid$$/ s/RECT  4.512 0 4.536 0.084 ;/RECT  6.512 0 6.536 0.084 ;/' \
	  $(HANDOFF_DIR)/tulip_fbc.lef > $(FAULTS_DIR)/moved_rect.lef
	$(call expect_failure,moved_pin_shape,FAIL compare_abstracts: differences in pin shapes,python3 scripts/compare_abstracts.py $(FAULTS_DIR)/moved_rect.lef $(HANDOFF_DIR)/tulip_fbc.lef)
	$(call expect_failure,missing_abstract,FAIL compare_abstracts: could not read,python3 scripts/compare_abstracts.py $(FAULTS_DIR)/missing.lef $(HANDOFF_DIR)/tulip_fbc.lef)

# The base and ECO layouts of this build against another build of them (RELEASE_BUILD, its build folder):
# DEF and netlist byte for byte, and GDS record for record apart from the write dates, which releases
# before 1.2 stamped into their GDS. The comparison must fail on a GDS with one point moved. Speed grade
# 8533's DEF, netlist and GDS, first built in release 1.2 with a GDS written without dates, compare byte
# for byte.
RELEASE_BUILD ?=
RELEASE_FILES := layout/10_final.def layout/10_final.v eco/layout/12_eco2.def eco/layout/12_eco2.v \
	8533/layout/10_final.def 8533/layout/10_final.v 8533/layout/10_final.gds
RELEASE_GDS := layout/10_final.gds eco/layout/12_eco2.gds

.PHONY: compare-release

compare-release:
	test -n "$(RELEASE_BUILD)" || { echo "compare-release: give RELEASE_BUILD, the other build folder"; exit 1; }
	status=0; \
	for file in $(RELEASE_FILES); do \
	  if cmp -s $(BUILD_ROOT)/$$file $(RELEASE_BUILD)/$$file; then echo "PASS same bytes: $$file"; \
	  else echo "FAIL differs or missing: $$file"; status=1; fi; \
	done; \
	for file in $(RELEASE_GDS); do \
	  python3 scripts/gds_compare.py $(BUILD_ROOT)/$$file $(RELEASE_BUILD)/$$file || status=1; \
	  if python3 scripts/gds_compare.py --fault $(BUILD_ROOT)/$$file $(RELEASE_BUILD)/$$file > /dev/null; then \
	    echo "FAIL gds_compare passed a moved point in $$file"; status=1; fi; \
	done; \
	exit $$status

# The testbench's split_config run at several core periods, on the RTL of the base revision (this tree), of
# the ECO revision and speed grade 8533 (both one patched copy of this commit), and the run as release 1.2
# had it on the grade's RTL, which must fail at the grade's period. Writes the run record
# runs/split_config_periods.rst; the copies are made afresh each time, from the committed trees.
SPLIT_CONFIG_DIR := $(BUILD_ROOT)/split_config
SPLIT_CONFIG_RELEASE := dbad847
SPLIT_CONFIG_RECORD := runs/split_config_periods.rst

.PHONY: split-config-periods

split-config-periods:
	rm -rf $(SPLIT_CONFIG_DIR)
	$(MAKE) --no-print-directory -f grade8533/grade.mk GRADE_ROOT=$(SPLIT_CONFIG_DIR)/head copy
	$(MAKE) --no-print-directory -f grade8533/grade.mk GRADE_ROOT=$(SPLIT_CONFIG_DIR)/release_1.2 GRADE_BASE=$(SPLIT_CONFIG_RELEASE) copy
	python3 scripts/split_config_periods.py --build $(SPLIT_CONFIG_DIR)/runs --out $(SPLIT_CONFIG_RECORD) \
	  --run "base:.:1.0667:pass" \
	  --run "ECO revision:$(SPLIT_CONFIG_DIR)/head/project:1.0667:pass" \
	  --run "grade 8533:$(SPLIT_CONFIG_DIR)/head/project:0.9375:pass" \
	  --run "grade 8533:$(SPLIT_CONFIG_DIR)/head/project:1.2:pass" \
	  --run "grade 8533:$(SPLIT_CONFIG_DIR)/head/project:0.8:pass" \
	  --run "grade 8533:$(SPLIT_CONFIG_DIR)/head/project:0.7:pass" \
	  --run "grade 8533, release 1.2's run:$(SPLIT_CONFIG_DIR)/release_1.2/project:0.9375:fail"

# The record's script must fail on a run whose outcome is not the one named, and on a passing run that
# lacks the lines that the record reads (release 1.2's run at 1,066.7 ps passes but prints none of them).
# The run's own check that the decoder had not finished the replay when the ARM write came back must still
# fail with the hold: a copy whose hold leaves one line of the replay instead of three fails it at 700 ps.
.PHONY: split-config-periods-fault

split-config-periods-fault: FAULTS_DIR := $(SPLIT_CONFIG_DIR)/faults
split-config-periods-fault:
	test -f $(SPLIT_CONFIG_DIR)/release_1.2/project/.patched || { echo "split-config-periods-fault: make split-config-periods first"; exit 1; }
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	$(call expect_failure,outcome,split_config_periods: release 1.2 named to pass at 0.9375 ns: FAIL,\
	  python3 scripts/split_config_periods.py --build $(FAULTS_DIR)/outcome --out $(FAULTS_DIR)/outcome.rst \
	  --run "release 1.2 named to pass:$(SPLIT_CONFIG_DIR)/release_1.2/project:0.9375:pass")
	$(call expect_failure,lines,split_config_periods: release 1.2 at 1.0667 ns passed without the lines,\
	  python3 scripts/split_config_periods.py --build $(FAULTS_DIR)/lines --out $(FAULTS_DIR)/lines.rst \
	  --run "release 1.2:$(SPLIT_CONFIG_DIR)/release_1.2/project:1.0667:pass")
	cp -r $(SPLIT_CONFIG_DIR)/head/project $(FAULTS_DIR)/late_hold
	sed -i 's/hold_word = replay_word + memory_line_count\[0\];/hold_word = replay_word + memory_line_count[0] + memory_line_count[1] + memory_line_count[2];/' \
	  $(FAULTS_DIR)/late_hold/tb/tulip_fbc_tb.sv
	grep -q "memory_line_count\[2\];" $(FAULTS_DIR)/late_hold/tb/tulip_fbc_tb.sv || { echo "late_hold: the fault was not planted"; exit 1; }
	$(call expect_failure,late_hold,split_config_periods: late hold at 0.7 ns: FAIL,\
	  python3 scripts/split_config_periods.py --build $(FAULTS_DIR)/late_hold_runs --out $(FAULTS_DIR)/late_hold.rst \
	  --run "late hold:$(FAULTS_DIR)/late_hold:0.7:pass")
	grep -h "ERROR.*the decoder finished the stored frame before ARM was written" $(FAULTS_DIR)/late_hold_runs/run0_*.log
