# Compact derivative: the ECO revision's function at the base grade's 937.5 MHz in a slot of 268.704 x
# 179.28 um, synthesized at 1,066.7 ps with the base grade's func constraints and laid out afresh in a build
# folder of its own, with its floorplan, pin pitch, bump sites and grid set in compact/settings.tcl.
#   make -f compact/compact.mk [target]   targets: synth, equivalence, place, equivalence-placed, early,
#     floorplan-check, floorplan-fault, global-route, maps, path-classes, layout, design, power-sources, checks,
#     signoff
# The frozen RTL stays as it is: both late changes' patches go onto a copy of the committed tree by the
# rules of eco/derivative.mk.

include compact/config.mk

COMPACT_BASE ?= HEAD

DERIVATIVE_ROOT := $(COMPACT_ROOT)
DERIVATIVE_BASE := $(COMPACT_BASE)
DERIVATIVE_SDC := constraints/tulip_fbc_func.sdc
DERIVATIVE_SETTINGS := $(COMPACT_SETTINGS)
DERIVATIVE_CONFIG := signoff/tulip_fbc_compact.toml
DERIVATIVE_DESIGN_OPTIONS :=
DERIVATIVE_POWER_SOURCES := signoff/tulip_fbc_compact.power.toml
DERIVATIVE_MAKE := make -f compact/compact.mk

include eco/derivative.mk

.PHONY: floorplan-check global-route checks

# The placed layout held to the derivative's own floorplan figures (compact/settings.tcl). Its spare cells
# enter at detailed placement, so the check reads that stage.
SPARE_STAGE := 5_place

$(LAYOUT_DIR)/$(SPARE_STAGE).odb: flow/spare_cells.tcl

floorplan-check: $(LAYOUT_DIR)/$(SPARE_STAGE).odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR) $(SPARE_STAGE)

# the route stage stopped after global routing, with its guides, to judge congestion before detailed routing
global-route: $(LAYOUT_DIR)/8_global_route.guide

$(LAYOUT_DIR)/8_global_route.guide: $(LAYOUT_DIR)/7_shift.odb flow/route.tcl $(LAYOUT_TIMED)
	export ROUTE_GLOBAL_ONLY=1; $(call LAYOUT_RUN,8_global_route,flow/route.tcl)

# The global routes as a congestion map from the guides, and the cell density of the band below the line
# buffers, of the gap between their rows and of their channels. The map is an estimate for the eye; the
# router's own overflow is in its log.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
MAP_LEFS := $(foreach name,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a),\
	--lef $(PLATFORM_LEF)/$(name).lef)
CONGESTION_MAP ?= $(LAYOUT_DIR)/8_congestion.png
MAP_TITLE ?= compact derivative, global route

.PHONY: maps maps-fault

maps: $(LAYOUT_DIR)/8_global_route.guide
	python3 scripts/congestion_map.py $< $(LAYOUT_DIR)/8_global_route.def --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  $(MAP_LEFS) --out $(CONGESTION_MAP) --title "$(MAP_TITLE)" --router-report $(LAYOUT_DIR)/8_congestion.rpt \
	  | tee $(LAYOUT_DIR)/8_congestion_map.txt
	python3 scripts/band_density.py $(LAYOUT_DIR)/8_global_route.def $(MAP_LEFS) | tee $(LAYOUT_DIR)/8_band_density.txt

# both must fail on guides cut short and on a missing DEF
maps-fault: FAULTS_DIR := $(COMPACT_ROOT)/maps_faults
maps-fault: $(LAYOUT_DIR)/8_global_route.guide
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	head -c 20000000 $< > $(FAULTS_DIR)/cut.guide
	$(call expect_failure,cut_guides,FAIL congestion_map could not run,python3 scripts/congestion_map.py $(FAULTS_DIR)/cut.guide \
	  $(LAYOUT_DIR)/8_global_route.def --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(MAP_LEFS) --out $(FAULTS_DIR)/cut.png)
	$(call expect_failure,missing_def,FAIL band_density could not run,python3 scripts/band_density.py $(FAULTS_DIR)/missing.def $(MAP_LEFS))

# the project's own checks on the derivative's final layout, by the recipe of scripts/checks.mk, with port
# registers within the base grade's 53 ps
checks: $(LAYOUT_DIR)/$(FINAL_STAGE).v $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
	$(call OWN_CHECKS,$(LAYOUT_DIR)/$(FINAL_STAGE).v,$(LAYOUT_DIR)/scan_chains.txt,$(COMPACT_ROOT)/checks,$(LAYOUT_DIR)/$(FINAL_STAGE).def,$(LAYOUT_DIR),$(ROUTED_STAGE))

# picture of the derivative's final layout: macros over the cell density
runs/layout_compact.png: $(LAYOUT_DIR)/$(FINAL_STAGE).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$< LAYOUT_IMAGE=$@ openroad -no_init -exit flow/image.tcl \
	  > $(LAYOUT_DIR)/image_final.log 2>&1

# The floorplan check must fail on a copy of the routed layout with the die grown one row, a bus pin moved
# 0.1 um off its place, two north pins swapped, a chain missing from the chain table, the cells of one spare
# island deleted, or a spare gate's input moved off its tie net. Each fault must fail the check that it plants.
FAULTS_DIR := $(COMPACT_ROOT)/checks/faults
FAULT_ISLAND := spare_band_1_2
DEF_FAULTS := die moved_pin north_order missing_island untied_input

define expect_failed_floorplan
	python3 scripts/check_floorplan.py $(FAULTS_DIR)/$(1) $(ROUTED_STAGE) > $(FAULTS_DIR)/$(1).txt 2>&1 \
	  && { echo "$(1): the check passed"; exit 1; } || true; \
	echo "$(1): $$(tail -1 $(FAULTS_DIR)/$(1).txt)"; grep "^FAIL $(2):" $(FAULTS_DIR)/$(1).txt
endef

.PHONY: floorplan-fault

floorplan-fault: $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
	rm -rf $(FAULTS_DIR)
	for fault in $(DEF_FAULTS) chains; do \
	  mkdir -p $(FAULTS_DIR)/$$fault; \
	  ln -s $(abspath $(LAYOUT_DIR))/{1_floorplan.def,$(ROUTED_STAGE).def,scan_chains.txt} $(FAULTS_DIR)/$$fault/; \
	done
	for fault in $(DEF_FAULTS); do rm $(FAULTS_DIR)/$$fault/$(ROUTED_STAGE).def; done
	rm $(FAULTS_DIR)/chains/scan_chains.txt
	sed 's/^DIEAREA ( 0 0 ) ( 268704 179280 ) ;/DIEAREA ( 0 0 ) ( 268704 179496 ) ;/' $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	  > $(FAULTS_DIR)/die/$(ROUTED_STAGE).def
	$(call expect_failed_floorplan,die,frozen outline)
	sed '/^    - enc_pix_data\[5\] /,/ ;$$/ s/FIXED ( 7632 35 )/FIXED ( 7732 35 )/' $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	  > $(FAULTS_DIR)/moved_pin/$(ROUTED_STAGE).def
	$(call expect_failed_floorplan,moved_pin,south pin pitch)
	sed -e '/^    - scan_in\[0\] /,/ ;$$/ s/FIXED ( 102828 \([0-9]*\) )/FIXED ( 103696 \1 )/' \
	  -e '/^    - scan_in\[1\] /,/ ;$$/ s/FIXED ( 103696 \([0-9]*\) )/FIXED ( 102828 \1 )/' \
	  $(LAYOUT_DIR)/$(ROUTED_STAGE).def > $(FAULTS_DIR)/north_order/$(ROUTED_STAGE).def
	$(call expect_failed_floorplan,north_order,north pin order)
	head -n -1 $(LAYOUT_DIR)/scan_chains.txt > $(FAULTS_DIR)/chains/scan_chains.txt
	$(call expect_failed_floorplan,chains,scan chains)
	sed '/^COMPONENTS/,/^END COMPONENTS/ {/^    - $(FAULT_ISLAND)_/d}' $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	  > $(FAULTS_DIR)/missing_island/$(ROUTED_STAGE).def
	$(call expect_failed_floorplan,missing_island,spare islands)
	sed -e 's/ ( $(FAULT_ISLAND)_nand2_0 A )//' -e 's/^\(    - scan_en ( PIN scan_en )\)/\1 ( $(FAULT_ISLAND)_nand2_0 A )/' \
	  $(LAYOUT_DIR)/$(ROUTED_STAGE).def > $(FAULTS_DIR)/untied_input/$(ROUTED_STAGE).def
	$(call expect_failed_floorplan,untied_input,spare ties)
