# Metal revision of the compact derivative: make -f compact/metal.mk [target]
#   targets: copy, synth, design, bench, bench-fault, fingerprint, fingerprint-check, fingerprint-fault, metal,
#     gates-fault, equivalence, record, checks, floorplan-fault, signoff
# The change is a stage on the compact derivative's routed database, which make -f compact/compact.mk
# layout writes, and which this file never rebuilds.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include compact/config.mk

METAL_BASE ?= HEAD
METAL_ROOT := $(COMPACT_ROOT)/metal
METAL_COPY := $(METAL_ROOT)/project
METAL_CASES := $(METAL_ROOT)/cases
METAL_CONFIG := signoff/tulip_fbc_compact_metal.toml

# The flow's own rules are pointed at a folder that nothing here uses, so that this file never rebuilds
# the compact derivative's layout.
BUILD_ROOT := $(METAL_ROOT)/unused
LAYOUT_SETTINGS := $(COMPACT_SETTINGS)
export LAYOUT_SETTINGS

include eco/patched_copy.mk
include tools/flow.mk
include compact/fingerprint.mk

.PHONY: copy synth design bench

$(eval $(call PATCHED_COPY_RULE,$(METAL_COPY),$(METAL_CASES),$(METAL_BASE),$(METAL_PATCHES),$(METAL_CASE_OPTIONS)))

copy: $(METAL_COPY)/.patched

# the patched RTL synthesized by the copy's own recipe
METAL_NETLIST := $(METAL_COPY)/build/synth/tulip_fbc.v

$(METAL_NETLIST): $(METAL_COPY)/.patched
	$(MAKE) -C $(METAL_COPY) --no-print-directory BUILD_ROOT=build synth

synth: $(METAL_NETLIST)

design: $(METAL_ROOT)/design.json

$(METAL_ROOT)/design.json: $(METAL_COPY)/.patched eco/eco_design.py
	python3 eco/eco_design.py $(METAL_COPY) $@

BENCH_OUT ?= $(METAL_ROOT)/so_bench

bench: $(METAL_ROOT)/design.json
	signoff run $(METAL_CONFIG) -D root=$(COMPACT_ROOT) -j 4 --only design,bench --out $(BENCH_OUT)

# The ring_reset run again, with the frames coded at the reset configuration checked against the model's
# words at a carry cap of 128. It must fail on them. It repeats the command that the bench left beside its log.
RESET_CAP_FAULT := $(BENCH_OUT)/reset_cap_128.log

.PHONY: bench-fault

bench-fault:
	cmd="$$(cat '$(BENCH_OUT)/bench/run.test=ring_reset,seed=1,cases=cases.log.cmd') +reset_cap=128"; \
	bash -c "$$cmd" > $(RESET_CAP_FAULT) 2>&1 || true
	grep -m1 "enc_cmp mismatch, case poweron128 line 0" $(RESET_CAP_FAULT)
	grep -x "BENCH FAIL" $(RESET_CAP_FAULT)

# the compact derivative's routed database, once its base layers match the committed fingerprint
# The database is no prerequisite, so that this file never rebuilds it.
METAL_LAYOUT := $(METAL_ROOT)/layout
METAL_START_DIR := $(COMPACT_ROOT)/layout
METAL_THREADS := 8

$(METAL_LAYOUT)/10_final.odb: compact/base_fingerprint.txt scripts/fingerprint.py
	test -f $(METAL_START_DIR)/10_final.odb || { echo "metal: no routed database $(METAL_START_DIR)/10_final.odb"; exit 1; }
	$(MAKE) --no-print-directory -f compact/metal.mk fingerprint-check
	mkdir -p $(@D)
	cp $(addprefix $(METAL_START_DIR)/,10_final.odb 10_final.spef 10_final.def 10_final.gds bump_sites.txt scan_chains.txt 1_floorplan.def) $(@D)

$(METAL_LAYOUT)/10_final.def $(METAL_LAYOUT)/10_final.gds: $(METAL_LAYOUT)/10_final.odb ;

$(METAL_LAYOUT)/%.v: $(METAL_LAYOUT)/%.odb tools/netlist.tcl
	$(call NETLIST_RUN,$(METAL_LAYOUT),$*)

# the change mapped onto the spare gates, and the stage that connects and routes it
METAL_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(METAL_LAYOUT)/metal_edit.tcl: $(METAL_LAYOUT)/10_final.v $(METAL_LAYOUT)/10_final.def $(METAL_NETLIST) \
  eco/metal_gates.py eco/eco2_gates.py eco/eco1_cones.py
	python3 eco/metal_gates.py --placed $(METAL_LAYOUT)/10_final.v --def $(METAL_LAYOUT)/10_final.def \
	  --changed $(METAL_NETLIST) --liberty $(METAL_LIBRARIES) --tcl $@ > $(METAL_LAYOUT)/metal_gates.log \
	  || { cat $(METAL_LAYOUT)/metal_gates.log; exit 1; }
	cat $(METAL_LAYOUT)/metal_gates.log

# The mapping's simulation must find the read data's register differing when REVISION's gate is left off.
.PHONY: gates-fault

gates-fault: $(METAL_LAYOUT)/10_final.v $(METAL_LAYOUT)/10_final.def $(METAL_NETLIST)
	mkdir -p $(METAL_ROOT)/faults
	python3 eco/metal_gates.py --fault --placed $(METAL_LAYOUT)/10_final.v --def $(METAL_LAYOUT)/10_final.def \
	  --changed $(METAL_NETLIST) --liberty $(METAL_LIBRARIES) --tcl $(METAL_ROOT)/faults/metal_edit.tcl \
	  > $(METAL_ROOT)/faults/metal_gates.log 2>&1 && { echo "gates-fault: the simulation passed"; exit 1; } || true
	grep "^check: .*, 1 differ" $(METAL_ROOT)/faults/metal_gates.log
	grep "^  differs u_ring.data_reg\[0\]$$" $(METAL_ROOT)/faults/metal_gates.log

.PHONY: metal equivalence

metal: $(METAL_LAYOUT)/11_metal.odb

$(METAL_LAYOUT)/11_metal.odb: LAYOUT_DIR := $(METAL_LAYOUT)
$(METAL_LAYOUT)/11_metal.odb: LAYOUT_THREADS := $(METAL_THREADS)
$(METAL_LAYOUT)/11_metal.odb: export METAL_START := 10_final
$(METAL_LAYOUT)/11_metal.odb: export METAL_STAGE := 11_metal
$(METAL_LAYOUT)/11_metal.odb: export METAL_EDIT := $(METAL_LAYOUT)/metal_edit.tcl
$(METAL_LAYOUT)/11_metal.odb: $(METAL_LAYOUT)/10_final.odb $(METAL_LAYOUT)/metal_edit.tcl eco/metal_stage.tcl \
  flow/scan_trace.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMED)
	$(call LAYOUT_RUN,11_metal,eco/metal_stage.tcl) || { tail -20 $(METAL_LAYOUT)/11_metal.log; exit 1; }
	cat $(METAL_LAYOUT)/11_metal_cells.txt $(METAL_LAYOUT)/11_metal_paths.txt
	paste $(METAL_LAYOUT)/11_metal_before.rpt $(METAL_LAYOUT)/11_metal.rpt

$(METAL_LAYOUT)/11_metal.def $(METAL_LAYOUT)/11_metal.gds $(METAL_LAYOUT)/11_metal.spef: $(METAL_LAYOUT)/11_metal.odb ;

# The stage's netlist against the patched RTL, with the registers whose reset value changed named as the
# patched RTL's synthesis names them (eco/register_names.py). The proof's log is kept as
# equivalence_passed.log once it passes.
equivalence: $(METAL_ROOT)/equivalence_passed.log

$(METAL_LAYOUT)/11_metal_renamed.v: $(METAL_LAYOUT)/11_metal.v $(METAL_NETLIST) eco/register_names.py
	python3 eco/register_names.py $< $(METAL_NETLIST) $@

$(METAL_ROOT)/equivalence_passed.log: SYNTH_DIR := $(METAL_COPY)/build/synth
$(METAL_ROOT)/equivalence_passed.log: RTL_FILES = $(addprefix $(METAL_COPY)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
$(METAL_ROOT)/equivalence_passed.log: $(METAL_LAYOUT)/11_metal_renamed.v $(METAL_NETLIST)
	rm -f $@
	$(call EQUIVALENCE,$(METAL_ROOT)/equivalence,$<)
	cp $(METAL_ROOT)/equivalence.log $@

# the run record's figures: spare gates used, new nets and their routed length, nets rerouted, the slack
# of the changed registers, and the GDS layers that differ from the start
.PHONY: record checks signoff

record: $(METAL_LAYOUT)/11_metal_record.txt

$(METAL_LAYOUT)/11_metal_record.txt: $(METAL_LAYOUT)/11_metal.odb eco/metal_record.py scripts/fingerprint.py
	python3 eco/metal_record.py --start-def $(METAL_LAYOUT)/10_final.def --stage-def $(METAL_LAYOUT)/11_metal.def \
	  --start-gds $(METAL_LAYOUT)/10_final.gds --stage-gds $(METAL_LAYOUT)/11_metal.gds \
	  --cells $(METAL_LAYOUT)/11_metal_cells.txt --paths $(METAL_LAYOUT)/11_metal_paths.txt > $@ || { cat $@; exit 1; }
	cat $@

# the project's own checks on the stage, by the recipe of scripts/checks.mk; the floorplan check takes the
# spare gates that the change used as connected
FINAL_STAGE := 11_metal

checks: $(METAL_LAYOUT)/11_metal.v $(METAL_LAYOUT)/11_metal.odb
	$(call OWN_CHECKS,$(METAL_LAYOUT)/11_metal.v,$(METAL_LAYOUT)/11_metal_scan_chains.txt,$(METAL_ROOT)/checks,$(METAL_LAYOUT)/11_metal.def,$(METAL_LAYOUT),11_metal_route,--spares-used $(METAL_LAYOUT)/11_metal_cells.txt)

# sign-off, with SIGNOFF_FLAGS such as --record
SIGNOFF_FLAGS ?=

signoff: $(METAL_NETLIST) $(METAL_LAYOUT)/11_metal.odb $(METAL_ROOT)/design.json
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS)

# The floorplan check must fail when the change's cell counts name a spare gate that it left open.
.PHONY: floorplan-fault

floorplan-fault: FAULTS_DIR := $(METAL_ROOT)/checks/faults
floorplan-fault: $(METAL_LAYOUT)/11_metal.odb
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	{ cat $(METAL_LAYOUT)/11_metal_cells.txt; echo "spare_gate idle spare_band_0_0_nand2_0 NAND2x1_ASAP7_75t_R"; } \
	  > $(FAULTS_DIR)/idle_spare_cells.txt
	python3 scripts/check_floorplan.py $(METAL_LAYOUT) 11_metal_route --chains $(METAL_LAYOUT)/11_metal_scan_chains.txt \
	  --spares-used $(FAULTS_DIR)/idle_spare_cells.txt > $(FAULTS_DIR)/idle_spare.txt 2>&1 \
	  && { echo "idle_spare: the check passed"; exit 1; } || true
	grep "^FAIL spare ties: .*listed as used but not connected: spare_band_0_0_nand2_0" $(FAULTS_DIR)/idle_spare.txt
	tail -1 $(FAULTS_DIR)/idle_spare.txt

# picture of the spare islands with the metal change's gates and nets over them
runs/compact_spares.png: $(METAL_LAYOUT)/11_metal.odb flow/image_spares.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$(METAL_LAYOUT)/11_metal.def LAYOUT_IMAGE=$@ \
	  LAYOUT_IMAGE_CHANGE=$(METAL_LAYOUT)/11_metal_cells.txt openroad -no_init -exit flow/image_spares.tcl \
	  > $(METAL_LAYOUT)/image_spares.log 2>&1
