# Speed grade 8533: the ECO revision's function at a core clock of 937.5 ps, synthesized and laid out afresh
# in a build folder of its own, on the base grade's die, pins, bump sites and scan ports.
#   make -f grade8533/grade.mk [target]      targets: synth, place, equivalence-placed, early, layout
# The frozen RTL stays as it is: both late changes' patches go onto a copy of the committed tree, as in
# eco/eco.mk, by the rules of eco/derivative.mk.

include grade8533/config.mk

GRADE_BASE ?= HEAD
GRADE_CONFIG := signoff/tulip_fbc_8533.toml
GRADE_PERIOD_NS := 0.9375
GRADE_POWER_SOURCES := signoff/tulip_fbc_8533.power.toml

# the copy, synthesis, layout, equivalence, early sign-off, power sources and sign-off, by the rules that the
# compact derivative shares; the grade's bump sites are the base grade's
DERIVATIVE_ROOT := $(GRADE_ROOT)
DERIVATIVE_BASE := $(GRADE_BASE)
DERIVATIVE_SDC := $(GRADE_SDC)
DERIVATIVE_SETTINGS := $(GRADE_SETTINGS)
DERIVATIVE_CONFIG := $(GRADE_CONFIG)
DERIVATIVE_DESIGN_OPTIONS := --core-period-ns $(GRADE_PERIOD_NS) --flow-sdc $(GRADE_SDC)
DERIVATIVE_POWER_SOURCES := $(GRADE_POWER_SOURCES)
DERIVATIVE_MAKE := make -f grade8533/grade.mk

include eco/derivative.mk

.PHONY: floorplan-check checks

# the placed layout held to the floorplan targets, and to the base grade's placed layout as a drop-in
REFERENCE_LAYOUT := build/layout

floorplan-check: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	test -f $(REFERENCE_LAYOUT)/$(PLACED_STAGE).def || { echo "grade floorplan: no base layout $(REFERENCE_LAYOUT)"; exit 1; }
	python3 scripts/check_floorplan.py $(LAYOUT_DIR) $(PLACED_STAGE) --reference $(REFERENCE_LAYOUT)

# the project's own checks on the grade's final layout, by the recipe of scripts/checks.mk, with port registers
# held within 5% of the grade's period (46.9 ps at 937.5 ps)
export CLOCK_SPREAD_LIMIT := 46.9

# The floorplan check also holds the grade to the base grade's routed layout as a drop-in: die, core, pins,
# bump sites and scan chains.
checks: $(LAYOUT_DIR)/$(FINAL_STAGE).v $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
	test -f $(REFERENCE_LAYOUT)/$(ROUTED_STAGE).def || { echo "grade checks: no base layout $(REFERENCE_LAYOUT)"; exit 1; }
	$(call OWN_CHECKS,$(LAYOUT_DIR)/$(FINAL_STAGE).v,$(LAYOUT_DIR)/scan_chains.txt,$(GRADE_ROOT)/checks,$(LAYOUT_DIR)/$(FINAL_STAGE).def,$(LAYOUT_DIR),$(ROUTED_STAGE),--reference $(REFERENCE_LAYOUT))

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
