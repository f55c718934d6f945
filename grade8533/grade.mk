# Speed grade 8533: the ECO revision's function at a core clock of 937.5 ps, synthesized and laid out afresh
# in a build folder of its own, on the base grade's die, pins, bump sites and scan ports.
#   make -f grade8533/grade.mk [target]      targets: synth, place, equivalence-placed, early, layout
# The frozen RTL stays as it is: both late changes' patches (and the grade's own, if any) go onto a copy of
# the committed tree, as in eco/eco.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# a recipe that fails leaves no target behind, so that the next call makes it again
.DELETE_ON_ERROR:

include grade8533/config.mk
include eco/patched_copy.mk

GRADE_BASE ?= HEAD
GRADE_COPY := $(GRADE_ROOT)/project
GRADE_CASES := $(GRADE_ROOT)/cases
GRADE_PATCHES := $(ECO2_PATCHES)

# the grade's constraints, layout settings and sign-off configuration
BUILD_ROOT := $(GRADE_ROOT)
SYNTH_SDC := $(GRADE_SDC)
LAYOUT_SETTINGS := $(GRADE_SETTINGS)
export LAYOUT_SDC := $(SYNTH_SDC)
export LAYOUT_SETTINGS
GRADE_CONFIG := signoff/tulip_fbc_8533.toml
GRADE_PERIOD_NS := 0.9375

# the RTL of the patched copy, in the order of its design description
RTL_FILES := $(addprefix $(GRADE_COPY)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include tools/flow.mk
include scripts/checks.mk

.PHONY: copy synth place layout equivalence equivalence-placed floorplan-check early design

# patched copy of the committed tree with its model's cases
$(eval $(call PATCHED_COPY_RULE,$(GRADE_COPY),$(GRADE_CASES),$(GRADE_BASE),$(GRADE_PATCHES),$(ECO2_CASE_OPTIONS)))

# the copy's files come with it, and synthesis follows the copy
$(RTL_FILES): | $(GRADE_COPY)/.patched ;

$(SYNTH_NETLIST): $(GRADE_COPY)/.patched

copy: $(GRADE_COPY)/.patched

synth: $(SYNTH_NETLIST)

# the design description of the grade: the patched copy's, with the grade's core clock and constraints
design: $(GRADE_ROOT)/design.json

$(GRADE_ROOT)/design.json: $(GRADE_COPY)/.patched eco/eco_design.py
	python3 eco/eco_design.py $(GRADE_COPY) $@ --core-period-ns $(GRADE_PERIOD_NS) --flow-sdc $(SYNTH_SDC)

equivalence: $(SYNTH_NETLIST)
	$(call EQUIVALENCE,$(SYNTH_DIR)/equivalence,$(SYNTH_NETLIST))

# layout through global placement, as in CI, and to the final stage
PLACED_STAGE := 4_global
FINAL_STAGE := 10_final

place: $(LAYOUT_DIR)/$(PLACED_STAGE).odb

layout: $(LAYOUT_DIR)/$(FINAL_STAGE).odb

equivalence-placed: $(LAYOUT_DIR)/$(PLACED_STAGE).v
	$(call EQUIVALENCE,$(LAYOUT_DIR)/equivalence,$<)

# the placed layout held to the floorplan targets, and to the base grade's placed layout as a drop-in
REFERENCE_LAYOUT := build/layout

floorplan-check: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	test -f $(REFERENCE_LAYOUT)/$(PLACED_STAGE).def || { echo "grade floorplan: no base layout $(REFERENCE_LAYOUT)"; exit 1; }
	python3 scripts/check_floorplan.py $(LAYOUT_DIR) $(PLACED_STAGE) --reference $(REFERENCE_LAYOUT)

early: $(LAYOUT_DIR)/$(PLACED_STAGE).odb $(GRADE_ROOT)/design.json
	signoff run $(GRADE_CONFIG) -D root=$(GRADE_ROOT) --early $(LAYOUT_DIR)/$(PLACED_STAGE).def

# sign-off's power sources from the grade's bump sites, which are the base grade's
GRADE_POWER_SOURCES := signoff/tulip_fbc_8533.power.toml

.PHONY: power-sources checks signoff

power-sources: $(LAYOUT_DIR)/3_grid.odb
	scripts/power_sources.sh $(LAYOUT_DIR)/bump_sites.txt "make -f grade8533/grade.mk power-sources" > $(GRADE_POWER_SOURCES)

# the project's own checks on the grade's final layout, by the recipe of scripts/checks.mk, with port registers
# held within 5% of the grade's period (46.9 ps at 937.5 ps)
export CLOCK_SPREAD_LIMIT := 46.9

# The floorplan check also holds the grade to the base grade's routed layout as a drop-in: die, core, pins,
# bump sites and scan chains.
ROUTED_STAGE := 9_route

checks: $(LAYOUT_DIR)/$(FINAL_STAGE).v $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
	test -f $(REFERENCE_LAYOUT)/$(ROUTED_STAGE).def || { echo "grade checks: no base layout $(REFERENCE_LAYOUT)"; exit 1; }
	$(call OWN_CHECKS,$(LAYOUT_DIR)/$(FINAL_STAGE).v,$(LAYOUT_DIR)/scan_chains.txt,$(GRADE_ROOT)/checks,$(LAYOUT_DIR)/$(FINAL_STAGE).def,$(LAYOUT_DIR),$(ROUTED_STAGE),--reference $(REFERENCE_LAYOUT))

# sign-off of the grade, with SIGNOFF_FLAGS such as --record
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(GRADE_ROOT)/design.json power-sources
	signoff run $(GRADE_CONFIG) -D root=$(GRADE_ROOT) $(SIGNOFF_FLAGS)

# The drop-in checks must fail on a copy of the grade's routed layout with one pin moved, the die or the core
# changed, a scan port renamed, a chain on another clock, a bump site moved or the base's bump sites missing.
# Each fault's closing line must name the check that it trips.
FAULTS_DIR := $(GRADE_ROOT)/checks/faults
DROP_IN_CHECK = python3 scripts/check_floorplan.py $(1) $(ROUTED_STAGE) --reference $(2)

define expect_failed_check
	$(3) > $(FAULTS_DIR)/$(1).txt 2>&1 && { echo "$(1): the check passed"; exit 1; } || true; \
	last="$$(tail -1 $(FAULTS_DIR)/$(1).txt)"; echo "$(1): $$last"; [[ "$$last" == *" failed against "*": "*"$(2)"* ]]
endef

.PHONY: floorplan-fault

floorplan-fault: $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
	test -f $(REFERENCE_LAYOUT)/$(ROUTED_STAGE).def || { echo "grade floorplan: no base layout $(REFERENCE_LAYOUT)"; exit 1; }
	rm -rf $(FAULTS_DIR)
	for fault in moved_pin die core scan_port chain_clock changed_bump no_bumps; do \
	  mkdir -p $(FAULTS_DIR)/$$fault; \
	  ln -s $(abspath $(LAYOUT_DIR))/{1_floorplan.def,$(ROUTED_STAGE).def,bump_sites.txt,scan_chains.txt} $(FAULTS_DIR)/$$fault/; \
	done
	rm $(FAULTS_DIR)/{moved_pin,die,scan_port}/$(ROUTED_STAGE).def $(FAULTS_DIR)/core/1_floorplan.def \
	  $(FAULTS_DIR)/chain_clock/scan_chains.txt $(FAULTS_DIR)/{changed_bump,no_bumps}/bump_sites.txt
	sed '/^    - scan_in\[0\] /,/ ;$$/ s/FIXED ( 115788 196518 )/FIXED ( 118788 196518 )/' $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	  > $(FAULTS_DIR)/moved_pin/$(ROUTED_STAGE).def
	$(call expect_failed_check,moved_pin,reference pins,$(call DROP_IN_CHECK,$(FAULTS_DIR)/moved_pin,$(REFERENCE_LAYOUT)))
	sed 's/^DIEAREA ( 0 0 ) ( 294624 196560 ) ;/DIEAREA ( 0 0 ) ( 294624 196776 ) ;/' $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	  > $(FAULTS_DIR)/die/$(ROUTED_STAGE).def
	$(call expect_failed_check,die,reference die,$(call DROP_IN_CHECK,$(FAULTS_DIR)/die,$(REFERENCE_LAYOUT)))
	sed 's/^ROW ROW_0 asap7sc7p5t 4320 4320 N DO 5296 /ROW ROW_0 asap7sc7p5t 4104 4320 N DO 5300 /' $(LAYOUT_DIR)/1_floorplan.def \
	  > $(FAULTS_DIR)/core/1_floorplan.def
	$(call expect_failed_check,core,reference core,$(call DROP_IN_CHECK,$(FAULTS_DIR)/core,$(REFERENCE_LAYOUT)))
	sed 's/^    - scan_out\[16\] + NET /    - scan_out_16 + NET /' $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	  > $(FAULTS_DIR)/scan_port/$(ROUTED_STAGE).def
	$(call expect_failed_check,scan_port,reference scan ports,$(call DROP_IN_CHECK,$(FAULTS_DIR)/scan_port,$(REFERENCE_LAYOUT)))
	sed 's/^16    ring_clk /16    core_clk /' $(LAYOUT_DIR)/scan_chains.txt > $(FAULTS_DIR)/chain_clock/scan_chains.txt
	$(call expect_failed_check,chain_clock,reference scan chains,$(call DROP_IN_CHECK,$(FAULTS_DIR)/chain_clock,$(REFERENCE_LAYOUT)))
	sed '5s/^VDD M9 57.445 /VDD M9 59.445 /' $(LAYOUT_DIR)/bump_sites.txt > $(FAULTS_DIR)/changed_bump/bump_sites.txt
	$(call expect_failed_check,changed_bump,reference bump sites,$(call DROP_IN_CHECK,$(FAULTS_DIR)/changed_bump,$(REFERENCE_LAYOUT)))
	$(call expect_failed_check,no_bumps,reference bump sites,$(call DROP_IN_CHECK,$(LAYOUT_DIR),$(FAULTS_DIR)/no_bumps))

# picture of the grade's final layout: macros over the cell density
runs/layout_8533.png: $(LAYOUT_DIR)/$(FINAL_STAGE).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$< LAYOUT_IMAGE=$@ openroad -no_init -exit flow/image.tcl \
	  > $(LAYOUT_DIR)/image_final.log 2>&1
